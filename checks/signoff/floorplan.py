#!/usr/bin/env python3
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import common  # noqa: E402
from common import RESULTS, ROOT, TOP, WAY, CannotRun  # noqa: E402

NAME = "floorplan"
HERE = Path(__file__).resolve().parent
UTILIZATION_PCT = 54.0
# Utilization is judged where the plan defines it, on the partition's floorplan database: the scan
# netlist, taps and macros over the core. The outline is whole rows and half track pitches, so the
# figure must round to the target.
UTILIZATION_ROUNDING_PCT = 0.5
CHANNEL_UM = 12.0
# Each origin is snapped to the track and site grids, which moves it by less than 0.5 um.
ALIGNMENT_UM = 0.5
PLACEMENT = {  # instance: (side, orientation)
    "u_way0": ("north-west", "R0"),
    "u_way1": ("north-east", "MY"),
    "u_way2": ("south-west", "MX"),
    "u_way3": ("south-east", "R180"),
}
NUMBER = r"(-?[0-9.]+)"
BOX = " ".join([NUMBER] * 4)


def arguments(parser):
    parser.add_argument("--way-odb", type=Path, default=RESULTS / WAY / "base" / "6_final.odb")
    parser.add_argument("--way-floorplan-odb", type=Path, default=RESULTS / WAY / "base" / "2_floorplan.odb",
                        help="the partition's floorplan database of the same run, where utilization is judged")
    parser.add_argument("--top-odb", type=Path, default=RESULTS / TOP / "base" / "6_final.odb")
    parser.add_argument("--timeout", type=int, default=900, help="seconds per session")


def openroad(args, name, settings):
    lines = [f"set {key} {{{value}}}" for key, value in settings.items()]
    lines += [f"if {{[catch {{source {{{HERE / 'floorplan.tcl'}}}}} message]}} {{", '  puts "ERROR $message"', "  exit 1", "}",
              'puts "END"']
    session = args.folder / f"{name}.tcl"
    session.write_text("\n".join(lines) + "\n")
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(session)]
    return common.run_tool(command, args.folder / f"{name}.log", args.timeout)


def survey(args, level, odb):
    text = openroad(args, f"{level}_survey", {"odb": common.existing(odb, f"database of {level}")})
    return {
        "die": [float(value) for value in common.records(text, "DIE", f"DIE {BOX}")[0]],
        "core": [float(value) for value in common.records(text, "CORE", f"CORE {BOX}")[0]],
        "classes": {kind: (int(count), float(area)) for kind, count, area in
                    common.records(text, "CLASS", rf"CLASS (\S+) (\d+) {NUMBER}")},
        "late": float(common.records(text, "LATE", f"LATE {NUMBER}")[0][0]),
        "blocks": {name: (master, orient, status, [float(value) for value in box]) for name, master, orient, status, *box in
                   common.records(text, "BLOCK", rf"BLOCK (\S+) (\S+) (\S+) (\S+) {BOX}", least=0)},
        "outlines": {master: (float(width), float(height)) for master, width, height in
                     common.records(text, "OUTLINE", rf"OUTLINE (\S+) {NUMBER} {NUMBER}", least=0)},
    }


def judged(verdict, key, value, low, high, unit, digits=3):
    verdict.figure(key, f"{value:.{digits}f}", unit)
    if not low <= value <= high:
        verdict.fail(f"{key} {value:.{digits}f} {unit} outside {low:g} to {high:g} {unit}")


def standard_cells(level, figures):
    """Area of the standard cells and macros of a database. Fill and decap (CORE_SPACER) are left out."""
    unknown = [kind for kind in figures["classes"] if not kind.startswith("CORE") and kind != "BLOCK"]
    if unknown:
        raise CannotRun(f"{level} has masters of class {', '.join(unknown)}, which the utilization does not know")
    cells = sum(area for kind, (_, area) in figures["classes"].items() if kind.startswith("CORE") and kind != "CORE_SPACER")
    macros = figures["classes"].get("BLOCK", (0, 0.0))[1]
    if not cells or not macros:
        raise CannotRun(f"{level} lacks standard cells or macros ({cells:.1f} and {macros:.1f} um2)")
    return cells, macros


def core_area(level, figures):
    core = figures["core"]
    area = (core[2] - core[0]) * (core[3] - core[1])
    if area <= 0:
        raise CannotRun(f"{level} has no core area")
    return area


def utilization(verdict, floorplan, way):
    if floorplan["core"] != way["core"]:
        raise CannotRun(f"the floorplan's core {floorplan['core']} is not the final database's {way['core']}")
    core = floorplan["core"]
    area = core_area(WAY, floorplan)
    cells, macros = standard_cells(f"{WAY} floorplan", floorplan)
    verdict.figure(f"{WAY} core", f"{core[2] - core[0]:.3f} x {core[3] - core[1]:.3f}", "um")
    verdict.figure(f"{WAY} cells and taps at the floorplan", f"{cells:.1f}", "um2")
    verdict.figure(f"{WAY} macros", f"{macros:.1f}", "um2")
    judged(verdict, f"{WAY} utilization at the floorplan", 100.0 * (cells + macros) / area,
           UTILIZATION_PCT - UTILIZATION_ROUNDING_PCT, UTILIZATION_PCT + UTILIZATION_ROUNDING_PCT, "%", 2)

    # Placement, the tree and repair add cells after the outline is fixed, so the final figure is
    # given and not judged.
    final_cells, final_macros = standard_cells(WAY, way)
    verdict.figure(f"{WAY} cells and taps, final", f"{final_cells:.1f}", "um2")
    verdict.figure(f"{WAY} tree and hold buffers, final", f"{way['late']:.1f}", "um2")
    verdict.figure(f"{WAY} utilization, final", f"{100.0 * (final_cells + final_macros) / area:.2f}", "%")


def channels(verdict, way, top):
    # PARTITIONS
    die = top["die"]
    blocks = top["blocks"]
    if sorted(blocks) != sorted(PLACEMENT) or any(master != WAY for master, *_ in blocks.values()):
        raise CannotRun(f"the top's blocks are {sorted(blocks)}, not the four copies of {WAY}")
    width, height = way["die"][2] - way["die"][0], way["die"][3] - way["die"][1]
    outline = top["outlines"][WAY]
    if abs(outline[0] - width) > 0.001 or abs(outline[1] - height) > 0.001:
        verdict.fail(f"the top's {WAY} outline {outline[0]} x {outline[1]} um is not the partition's die "
                     f"{width:.3f} x {height:.3f} um")
    box = {}
    for name, (side, orient) in PLACEMENT.items():
        _, placed_orient, status, box[name] = blocks[name]
        if placed_orient != orient:
            verdict.fail(f"{name} is {placed_orient}, not {orient}")
        if status not in ("FIRM", "LOCKED", "COVER"):
            verdict.fail(f"{name} is {status}, not fixed")
        x1, y1, x2, y2 = box[name]
        if x1 < die[0] or y1 < die[1] or x2 > die[2] or y2 > die[3]:
            verdict.fail(f"{name} at ({x1}, {y1}) to ({x2}, {y2}) is not inside the die")
    west_north, east_north, west_south, east_south = (box[name] for name in PLACEMENT)
    if not (west_north[2] <= east_north[0] and west_south[2] <= east_south[0]
            and west_south[3] <= west_north[1] and east_south[3] <= east_north[1]):
        verdict.fail("the partitions are not at the sides that the plan gives them")
    for name, other in (("u_way0", "u_way1"), ("u_way0", "u_way2"), ("u_way0", "u_way3"),
                        ("u_way1", "u_way2"), ("u_way1", "u_way3"), ("u_way2", "u_way3")):
        a, b = box[name], box[other]
        if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
            verdict.fail(f"{name} overlaps {other}")

    # MIRRORED PAIRS
    for label, offset in (("west pair west edges", west_north[0] - west_south[0]),
                          ("east pair east edges", east_north[2] - east_south[2]),
                          ("north pair bottom edges", west_north[1] - east_north[1]),
                          ("south pair bottom edges", west_south[1] - east_south[1])):
        if abs(offset) > ALIGNMENT_UM:
            verdict.fail(f"{label} are {abs(offset):.3f} um apart, over {ALIGNMENT_UM} um")

    # CHANNELS AND MARGINS
    judged(verdict, "channel west pair", west_north[1] - west_south[3], 0, CHANNEL_UM, "um")
    judged(verdict, "channel east pair", east_north[1] - east_south[3], 0, CHANNEL_UM, "um")
    for label, margin in (("margin west", min(west_north[0], west_south[0]) - die[0]),
                          ("margin east", die[2] - max(east_north[2], east_south[2])),
                          ("margin north", die[3] - max(west_north[3], east_north[3])),
                          ("margin south", min(west_south[1], east_south[1]) - die[1])):
        judged(verdict, label, margin, 0, CHANNEL_UM, "um")
    verdict.figure("spine north", f"{east_north[0] - west_north[2]:.3f}", "um")
    verdict.figure("spine south", f"{east_south[0] - west_south[2]:.3f}", "um")
    verdict.figure("die", f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f}", "um")


def run(verdict, args):
    floorplan, way, top = common.in_parallel([(survey, (args, f"{WAY}_floorplan", args.way_floorplan_odb)),
                                              (survey, (args, WAY, args.way_odb)),
                                              (survey, (args, TOP, args.top_odb))])
    utilization(verdict, floorplan, way)
    channels(verdict, way, top)


if __name__ == "__main__":
    sys.argv[1:1] = ["--work", str(ROOT / "build" / "own_signoff" / "physical")]
    common.main(NAME, "Partition utilization, and the channels and margins around the partitions in the top.",
                sys.modules[__name__])
