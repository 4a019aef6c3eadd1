#!/usr/bin/env python3
"""List the hand-off views with their size, checksum and the commit that built them."""
import argparse
import hashlib
import json
import sys
from pathlib import Path


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", type=Path, required=True, help="the hand-off folder")
    parser.add_argument("--commit", required=True, help="the commit of the checkout that built the databases")
    parser.add_argument("--signoff", type=Path, action="append", default=[],
                        help="a level's sign-off run folder whose parasitics and constraints are handed off")
    parser.add_argument("--database", type=Path, action="append", default=[],
                        help="a final database that the sign-off runs must have read")
    args = parser.parse_args()

    # The sign-off runs whose SPEF and SDC are handed off must have read the same final databases.
    for folder, database in zip(args.signoff, args.database):
        report = folder / "report.json"
        if not report.is_file():
            sys.exit(f"no sign-off report at {report}")
        inputs = json.loads(report.read_text()).get("inputs", {})
        read = [digest for name, digest in inputs.items() if name.endswith(database.name)
                and Path(name).parent.parent.name == database.parent.parent.name]
        if read != [checksum(database)]:
            sys.exit(f"{folder} did not read {database}")

    views = sorted(path for path in args.folder.rglob("*") if path.is_file() and path.name != "views.txt")
    if not views:
        sys.exit(f"no views in {args.folder}")
    lines = ["# view size_bytes sha256 commit"]
    for path in views:
        lines.append(f"{path.relative_to(args.folder)} {path.stat().st_size} {checksum(path)} {args.commit}")
    (args.folder / "views.txt").write_text("\n".join(lines) + "\n")
    print(f"listed {len(views)} views in {args.folder / 'views.txt'}")


if __name__ == "__main__":
    main()
