#!/usr/bin/env python3
"""One SPEF of the four-copy assembly, from the parts that flat timing reads.

checks/signoff/flat_parasitics.py splits the two levels' SPEFs into the top's own nets, the
partition's own nets and the boundary nets joined at the partition pins. Here the partition's nets
are written once for each copy, under the copy's path, after the other two parts.
"""
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "checks" / "signoff"))
from flat_parasitics import OUTPUTS  # noqa: E402

INSTANCES = ["u_way0", "u_way1", "u_way2", "u_way3"]
# The partition's netlist is flat, and a name such as u_delivery/net6176 is one escaped name there.
# Under the copy's path its divider must be escaped, or the name is taken as a path inside the copy.
DIVIDER = re.compile(r"(?<!\\)/")


def head_and_nets(path):
    """The lines before the first net, and the file from the first net on."""
    with open(path) as spef:
        head = []
        for line in spef:
            if line.startswith("*D_NET"):
                break
            head.append(line)
        else:
            sys.exit(f"{path} holds no nets")
        return head, line, spef.read()


def partition_ports(head):
    ports = set()
    section = False
    for line in head:
        if line.startswith("*PORTS"):
            section = True
        elif line.startswith("*"):
            section = False
        elif section and line.split():
            ports.add(line.split()[0])
    return ports


def copy_nets(first, rest, instance, ports, output):
    """The partition's nets under the copy's path. A port node becomes the copy's hierarchical pin,
    as in the joined boundary nets, and the port's own connection line is left out."""
    def inside(token):
        return instance + "/" + DIVIDER.sub(r"\\/", token)

    def renamed(token):
        if ":" not in token and token in ports:
            return f"{instance}:{token}"
        return inside(token)

    section = None
    for line in [first] + rest.splitlines(keepends=True):
        words = line.split()
        if not words:
            output.write(line)
            continue
        head = words[0]
        if head == "*D_NET":
            output.write(f"*D_NET {inside(words[1])} {' '.join(words[2:])}\n")
        elif head in ("*CONN", "*CAP", "*RES", "*END"):
            section = head
            output.write(line)
        elif head == "*P":
            continue
        elif head in ("*I", "*N"):
            output.write(" ".join([head, renamed(words[1])] + words[2:]) + "\n")
        elif section == "*CAP":
            output.write(" ".join([words[0]] + [renamed(token) for token in words[1:-1]] + [words[-1]]) + "\n")
        elif section == "*RES":
            output.write(" ".join([words[0], renamed(words[1]), renamed(words[2])] + words[3:]) + "\n")
        else:
            sys.exit(f"unread line in the partition's nets: {line.strip()[:100]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--parts", type=Path, required=True, help="the folder that flat_parasitics.py wrote")
    parser.add_argument("--top-spef", type=Path, required=True, help="the top's SPEF that the parts must come from")
    parser.add_argument("--way-spef", type=Path, required=True, help="the partition's SPEF that the parts must come from")
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    # The parts must be the ones that flat timing stitched from these SPEFs, as they are now.
    stamp = json.loads((args.parts / "stitched.json").read_text())
    for path, (name, size, time) in zip((args.top_spef, args.way_spef), stamp[:2]):
        if Path(name) != path.resolve() or path.stat().st_size != size or path.stat().st_mtime != time:
            sys.exit(f"the parts in {args.parts} were not stitched from {path} as it is now")

    top, way, boundary = (args.parts / name for name in OUTPUTS)
    partial = args.output.with_suffix(".partial")
    with open(partial, "w") as output:
        head, first, rest = head_and_nets(top)
        output.writelines(head)
        output.write(first + rest)
        _, first, rest = head_and_nets(boundary)
        output.write(first + rest)
        head, first, rest = head_and_nets(way)
        ports = partition_ports(head)
        if not ports:
            sys.exit(f"{way} lists no ports")
        for instance in INSTANCES:
            copy_nets(first, rest, instance, ports, output)
    partial.replace(args.output)
    print(f"wrote {args.output}")


if __name__ == "__main__":
    main()
