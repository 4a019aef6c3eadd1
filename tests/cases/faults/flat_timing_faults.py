# deliberate test bug: damaged netlists and parasitics that the flat timing, clock and model checks must fail on
import argparse
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
RESULTS = ROOT / "build" / "flow" / "results" / "asap7"
DELAY_CELL = "HB4xp67_ASAP7_75t_R"


def spef_nets(text):
    """Start and end offsets of each D_NET in a SPEF."""
    return [(match.start(), text.index("*END", match.start()) + 4) for match in re.finditer(r"^\*D_NET ", text, re.M)]


def verilog_name(spef_name):
    return re.sub(r"\\(.)", r"\1", spef_name)


def name_map(text):
    """The SPEF's *NAME_MAP as index to name and name to index, both empty when it has none."""
    found = re.search(r"^\*NAME_MAP\n(.*?)\n(?=\*[A-Z])", text, re.M | re.S)
    indices = {}
    if found:
        for line in found.group(1).splitlines():
            parts = line.split(None, 1)
            if len(parts) == 2:
                indices[parts[0]] = parts[1].strip()
    return indices, {name: index for index, name in indices.items()}


def spef_reference(text, name):
    """How the SPEF writes an instance or net: its *NAME_MAP index where it has one."""
    return name_map(text)[1].get(name, name)


def verilog_token(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def insert_chain(netlist, spef, module, instance, pin, count, prefix):
    """Put count delay cells between the net that reaches instance/pin and that pin.

    instance and pin are as the SPEF names them. The netlist gets the cells and the SPEF gets small
    nets for them, so that the damage is in the timing and not in the annotation.
    """
    netlist_text = netlist.read_text()
    spef_text = spef.read_text()

    # NETLIST
    name = verilog_name(instance)
    token = verilog_token(name)
    found = re.search(rf"^ \S+ {re.escape(token)} \(", netlist_text, re.M)
    if not found:
        raise SystemExit(f"no instance {name} in {netlist}")
    start = found.start()
    end = netlist_text.index(";", start)
    block = netlist_text[start:end]
    connection = re.search(rf"\.{re.escape(pin)}\(([^()]*?)\s*\)", block)
    if not connection:
        raise SystemExit(f"{name} has no pin {pin} in {netlist}")
    nets = [f"{prefix}_net_{index}" for index in range(count)]
    block = block[:connection.start(1)] + nets[-1] + block[connection.end(1):]
    cells = [f"wire {net};" for net in nets]
    source = connection.group(1).strip()
    for index, net in enumerate(nets):
        # An escaped net name ends at white space, so one is kept before the parenthesis.
        cells.append(f" {DELAY_CELL} {prefix}_cell_{index} (.A({source} ), .Y({net}));")
        source = net
    text = netlist_text[:start] + block + netlist_text[end:]
    closing = re.search(rf"^module {module}\b.*?^endmodule", text, re.M | re.S)
    text = text[:closing.end() - len("endmodule")] + "\n".join(cells) + "\nendmodule" + text[closing.end():]
    netlist.write_text(text)

    # PARASITICS
    node = f"{spef_reference(spef_text, instance)}:{pin}"
    for net_start, net_end in spef_nets(spef_text):
        body = spef_text[net_start:net_end]
        if re.search(rf"^\*I {re.escape(node)} ", body, re.M):
            break
    else:
        raise SystemExit(f"no net reaches {node} in {spef}")
    changed = re.sub(rf"^\*I {re.escape(node)} I.*$", f"*I {prefix}_cell_0:A I *D {DELAY_CELL}", body, flags=re.M)
    changed = re.sub(rf"(?<=\s){re.escape(node)}(?=\s)", f"{prefix}_cell_0:A", changed)
    # Half a femtofarad on each new net, in the SPEF's own capacitance unit
    unit = re.search(r"^\*C_UNIT (\S+) (PF|FF)", spef_text, re.M)
    femtofarad = 1.0 if unit is None else (1e-3 if unit.group(2) == "PF" else 1.0) / float(unit.group(1))
    cap = f"{0.5 * femtofarad:g}"
    added = []
    for index, net in enumerate(nets):
        load = f"{prefix}_cell_{index + 1}:A" if index + 1 < count else node
        cell = DELAY_CELL if index + 1 < count else re.search(rf"^\*I {re.escape(node)} I.*\*D (\S+)", body, re.M).group(1)
        added.append("\n".join([
            f"*D_NET {net} {cap}", "*CONN", f"*I {prefix}_cell_{index}:Y O *D {DELAY_CELL}", f"*I {load} I *D {cell}",
            "*CAP", f"1 {net}:1 {cap}", "*RES", f"1 {prefix}_cell_{index}:Y {net}:1 0.01", f"2 {net}:1 {load} 0.01",
            "*END", ""]))
    spef.write_text(spef_text[:net_start] + changed + "\n\n" + "\n".join(added) + spef_text[net_end:])


def drop_boundary(spef, instance, damaged):
    """The top's SPEF without the nets that reach one partition copy, as if its pins had not been extracted."""
    text = spef.read_text()
    reference = spef_reference(text, instance)
    kept = []
    last = 0
    dropped = 0
    for start, end in spef_nets(text):
        kept.append(text[last:start])
        if re.search(rf"^\*I {re.escape(reference)}:", text[start:end], re.M):
            dropped += 1
        else:
            kept.append(text[start:end])
        last = end
    kept.append(text[last:])
    damaged.write_text("".join(kept))
    return dropped


def first_pin(spef, pattern):
    text = spef.read_text()
    found = re.search(pattern, text, re.M)
    if not found:
        raise SystemExit(f"no pin like {pattern} in {spef}")
    return name_map(text)[0].get(found.group(1), found.group(1)), found.group(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["boundary-spef", "data-delay", "clock-delay", "sram-clock-delay"])
    parser.add_argument("--top-netlist", type=Path, default=RESULTS / "gather_splitter" / "base" / "6_final.v")
    parser.add_argument("--way-netlist", type=Path, default=RESULTS / "gather_way" / "base" / "6_final.v")
    parser.add_argument("--top-spef", type=Path, default=RESULTS / "gather_splitter" / "base" / "6_final.spef")
    parser.add_argument("--way-spef", type=Path, default=RESULTS / "gather_way" / "base" / "6_final.spef")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    files = {"top_netlist": args.top_netlist, "way_netlist": args.way_netlist,
             "top_spef": args.top_spef, "way_spef": args.way_spef}

    if args.fault == "boundary-spef":
        # u_way2's boundary nets are missing from the top's parasitics
        files["top_spef"] = args.out / "gather_splitter.spef"
        print(f"dropped {drop_boundary(args.top_spef, 'u_way2', files['top_spef'])} nets")
    elif args.fault == "data-delay":
        # Twenty delay cells in front of u_way0's frag_valid pin, a spine to partition path
        files["top_netlist"] = args.out / "gather_splitter.v"
        files["top_spef"] = args.out / "gather_splitter.spef"
        files["top_netlist"].write_text(args.top_netlist.read_text())
        files["top_spef"].write_text(args.top_spef.read_text())
        insert_chain(files["top_netlist"], files["top_spef"], "gather_splitter", "u_way0", "frag_valid", 20, "fault")
    elif args.fault == "clock-delay":
        # Four delay cells in the top's clock branch to u_way1
        files["top_netlist"] = args.out / "gather_splitter.v"
        files["top_spef"] = args.out / "gather_splitter.spef"
        files["top_netlist"].write_text(args.top_netlist.read_text())
        files["top_spef"].write_text(args.top_spef.read_text())
        insert_chain(files["top_netlist"], files["top_spef"], "gather_splitter", "u_way1", "fclk", 4, "fault")
    else:
        # Three delay cells in front of one reorder buffer SRAM's clock pin, inside the partition
        files["way_netlist"] = args.out / "gather_way.v"
        files["way_spef"] = args.out / "gather_way.spef"
        files["way_netlist"].write_text(args.way_netlist.read_text())
        files["way_spef"].write_text(args.way_spef.read_text())
        instance, pin = first_pin(args.way_spef, r"^\*I (\S+):(clk) I.*\*D fakeram_256x128")
        insert_chain(files["way_netlist"], files["way_spef"], "gather_way", instance, pin, 3, "fault")

    print(" ".join(f"--{key.replace('_', '-')} {path}" for key, path in files.items()))


if __name__ == "__main__":
    main()
