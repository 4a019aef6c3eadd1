#!/usr/bin/env python3
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import common  # noqa: E402
from common import RESULTS, ROOT, TOP, WAY, WAY_INSTANCES, CannotRun  # noqa: E402

NAME = "area_share"
HERE = Path(__file__).resolve().parent
HOLD_SHARE_PCT = 10.0
SLVT_SHARE_PCT = 25.0
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
# Fill and decap (CORE SPACER) and well taps are left out of the cell count and area.
PHYSICAL_ONLY = {"CORE_SPACER", "CORE_WELLTAP"}


def arguments(parser):
    parser.add_argument("--way-odb", type=Path, default=RESULTS / WAY / "base" / "6_final.odb")
    parser.add_argument("--top-odb", type=Path, default=RESULTS / TOP / "base" / "6_final.odb")
    parser.add_argument("--timeout", type=int, default=900, help="seconds per session")


class Tally:
    def __init__(self):
        self.cells = 0
        self.area = 0.0
        self.slvt = 0
        self.hold_cells = 0
        self.hold_area = 0.0
        self.hold_masters = {}
        self.blocks = {}

    def add(self, other, copies=1):
        self.cells += copies * other.cells
        self.area += copies * other.area
        self.slvt += copies * other.slvt
        self.hold_cells += copies * other.hold_cells
        self.hold_area += copies * other.hold_area


def openroad(args, name, settings):
    lines = [f"set {key} {{{value}}}" for key, value in settings.items()]
    lines += [f"if {{[catch {{source {{{HERE / 'area_share.tcl'}}}}} message]}} {{", '  puts "ERROR $message"', "  exit 1", "}",
              'puts "END"']
    session = args.folder / f"{name}.tcl"
    session.write_text("\n".join(lines) + "\n")
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(session)]
    return common.run_tool(command, args.folder / f"{name}.log", args.timeout)


def census(args, level, odb):
    text = openroad(args, f"{level}_cells", {"odb": common.existing(odb, f"final database of {level}")})
    tally = Tally()
    for master, kind, count, area, holds in common.records(
            text, "MASTER", r"MASTER (\S+) (\S+) (\d+) ([0-9.]+) (\d+)"):
        count, area, holds = int(count), float(area), int(holds)
        if kind == "BLOCK":
            tally.blocks[master] = count
            if holds:
                raise CannotRun(f"{level} has block instances named as hold buffers ({master})")
            continue
        if not kind.startswith("CORE"):
            raise CannotRun(f"{level} has cells of class {kind} ({master}) that the count does not know")
        if kind in PHYSICAL_ONLY:
            continue
        flavour = FLAVOUR.search(master)
        if not flavour:
            raise CannotRun(f"{level}: no threshold flavour in the cell name {master}")
        tally.cells += count
        tally.area += count * area
        if flavour.group(1) == "SL":
            tally.slvt += count
        if holds:
            tally.hold_cells += holds
            tally.hold_area += holds * area
            tally.hold_masters[master] = holds
    if not tally.cells:
        raise CannotRun(f"{level} has no standard cells in {odb}")
    return tally


def report(verdict, label, tally):
    verdict.figure(f"{label} cells", tally.cells)
    verdict.figure(f"{label} cell area", round(tally.area, 1), "um2")
    verdict.figure(f"{label} hold buffers", tally.hold_cells)
    verdict.figure(f"{label} hold buffer area", round(tally.hold_area, 1), "um2")


def run(verdict, args):
    way, top = common.in_parallel([(census, (args, WAY, args.way_odb)), (census, (args, TOP, args.top_odb))])

    # ASSEMBLY
    copies = top.blocks.get(WAY, 0)
    if copies != len(WAY_INSTANCES):
        raise CannotRun(f"the top holds {copies} copies of {WAY}, not {len(WAY_INSTANCES)}")
    flat = Tally()
    flat.add(way, copies)
    flat.add(top)

    # SLVT
    for label, tally in ((WAY, way), (TOP, top), ("flat", flat)):
        verdict.at_most(f"{label} SLVT share", round(100.0 * tally.slvt / tally.cells, 2), SLVT_SHARE_PCT, "%")

    # HOLD BUFFERS
    for label, tally in ((WAY, way), (TOP, top), ("flat", flat)):
        report(verdict, label, tally)
    for label, tally in ((WAY, way), (TOP, top)):
        masters = sorted(tally.hold_masters.items(), key=lambda item: -item[1])
        if masters:
            verdict.figure(f"{label} hold buffer masters", ", ".join(f"{name} {count}" for name, count in masters[:4]))
    verdict.figure(f"{WAY} hold share", round(100.0 * way.hold_area / way.area, 2), "%")
    verdict.figure(f"{TOP} hold share", round(100.0 * top.hold_area / top.area, 2), "%")
    # The flow repairs hold at both levels, so a design without a single holdN instance means that the
    # naming has changed, not that no buffer was needed.
    if not flat.hold_cells:
        raise CannotRun("no instance named holdN at either level, so the hold buffers cannot be told apart")
    verdict.at_most("flat hold share", round(100.0 * flat.hold_area / flat.area, 2), HOLD_SHARE_PCT, "%")


if __name__ == "__main__":
    sys.argv[1:1] = ["--work", str(ROOT / "build" / "own_signoff" / "physical")]
    common.main(NAME, "Hold-buffer share of the standard-cell area, flat, and SLVT share of the cells at each level and flat.",
                sys.modules[__name__])
