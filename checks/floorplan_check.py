#!/usr/bin/env python3
# Run as: openroad -python -exit checks/floorplan_check.py --odb PLACED.odb [--config flow/gather_way/config.mk]
#   [--pins RESULTS/DESIGN_pins.txt]
import argparse
import os
import re
import sys

import odb

# TARGETS
UTILIZATION_PCT = 54.0
# The outline is rounded to whole micrometres and the rows to 0.27 um (about 0.5 points), and
# placement adds port buffers and repair buffers to the synthesised cells (about 1.5 points).
UTILIZATION_TOLERANCE_PCT = 2.0
CHAIN_SPREAD = 2  # flops between the longest and the shortest chain
TOP_ROUTING_LAYER = "M6"
ROB_MACRO = "fakeram_256x128"
TABLE_MACRO = "fakeram7_64x28"
WEST_PORTS = ["m_axi_*"]
SPINE_PORTS = ["frag_*", "tok_in_*", "tok_out_*", "beat_*", "cfg_*", "stat_*", "frst_n", "scan_*"]
CLOCK_PORT = "fclk"
CLOCK_CORNER_UM = 2.0
SETTINGS = ["MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER",
            "SCAN_CHAINS", "SCAN_IN_PORTS", "SCAN_OUT_PORTS", "SCAN_RESET_PORT", "SCAN_ENABLE_PORT"]
BUFFER_MASTER = re.compile(r"^(BUF|INV|HB)")

results = []
listed = {}
open_items = []


# A failing item whose name is a row of the pending list is printed as OPEN with the row's reason and
# leaves the exit status alone, as signoff treats its own pending rows.
def check(name, passed, detail):
    if not passed and name in listed:
        open_items.append(name)
        print(f"OPEN {name}: {detail} (pending: {listed[name]})")
        return
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def read_pending(path):
    rows = {}
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, reason = line.partition(" ")
            if ":" not in key:
                rows[key] = reason.strip()
    return rows


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def matches(name, patterns):
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) for pattern in patterns)


def layer_index(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


# Input loads of a net, seen through buffers and inverters.
def loads(net):
    found = []
    if net is None:
        return found
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if BUFFER_MASTER.match(inst.getMaster().getName()):
            for output in inst.getITerms():
                if output.isOutputSignal():
                    found += loads(output.getNet())
        else:
            found.append(iterm)
    return found


def output_ports(net):
    ports = []
    if net is None:
        return ports
    ports += [bterm.getName() for bterm in net.getBTerms()]
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and BUFFER_MASTER.match(inst.getMaster().getName()):
            for output in inst.getITerms():
                if output.isOutputSignal():
                    ports += output_ports(output.getNet())
    return ports


# The port that drives a net, seen back through buffers and inverters.
def source_port(net):
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not driver or not BUFFER_MASTER.match(driver[0].getInst().getMaster().getName()):
            return None
        inputs = [iterm for iterm in driver[0].getInst().getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return None


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


# PIN ORDER
# The placed design against the pin order that the pin script wrote: every signal pin on its edge, on
# its layer, and in its rank along the edge, or inside its range where the pin placer chose the place.
EDGES = ("left", "right", "bottom", "top")


def read_pin_order(path):
    order = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 5 or words[1] not in EDGES or words[0] in order:
                raise ValueError(f"line {number}: {line.strip()}")
            name, edge, layer, rank, place = words
            if layer == "*":
                low, high = (float(value) for value in place.split("-"))
                order[name] = (edge, None, None, (low, high))
            else:
                order[name] = (edge, layer, int(rank), float(place))
    if not order:
        raise ValueError("no pins listed")
    return order


def placed_pins(block, dbu):
    die = box_um(block.getDieArea(), dbu)
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            pins[bterm.getName()] = None
            continue
        box = box_um(boxes[0], dbu)
        edges = [edge for edge, touches in zip(EDGES, (box[0] <= die[0], box[2] >= die[2], box[1] <= die[1],
                                                        box[3] >= die[3])) if touches]
        along = (box[1] + box[3]) / 2 if edges[:1] in (["left"], ["right"]) else (box[0] + box[2]) / 2
        pins[bterm.getName()] = (edges, boxes[0].getTechLayer().getName(), along)
    return pins


def pin_order_checks(block, dbu, path):
    try:
        order = read_pin_order(path)
    except (OSError, ValueError) as error:
        check("pin order", False, f"cannot read {path}: {error}")
        return
    placed = placed_pins(block, dbu)
    unlisted = sorted(set(placed) - set(order))
    absent = sorted(set(order) - set(placed))
    check("pin order listing", not unlisted and not absent,
          f"{len(order)} pins listed in {path}, {len(unlisted)} placed pins not listed {unlisted[:3]}, "
          f"{len(absent)} listed pins not in the design {absent[:3]}")
    for edge in EDGES:
        listed = [(name, entry) for name, entry in order.items() if entry[0] == edge and name in placed]
        if not listed:
            continue
        wrong_edge = [name for name, _ in listed if placed[name] is None or edge not in placed[name][0]]
        check(f"pin edge {edge}", not wrong_edge,
              f"{len(listed)} pins, {len(wrong_edge)} off the edge {wrong_edge[:3]}")
        ranked = sorted(((entry[2], name, entry) for name, entry in listed
                         if entry[1] is not None and name not in wrong_edge))
        if ranked:
            wrong_layer = [name for _, name, entry in ranked if placed[name][1] != entry[1]]
            check(f"pin layer {edge}", not wrong_layer,
                  f"{len(ranked)} placed by the script, {len(wrong_layer)} off their layer {wrong_layer[:3]}")
            places = [placed[name][2] for _, name, _ in ranked]
            swapped = [(ranked[index][1], ranked[index + 1][1]) for index in range(len(ranked) - 1)
                       if places[index] >= places[index + 1]]
            check(f"pin rank {edge}", not swapped,
                  f"{len(ranked)} pins in rank order along the edge, {len(swapped)} out of order {swapped[:2]}")
        ranged = [(name, entry[3]) for name, entry in listed if entry[1] is None and name not in wrong_edge]
        outside = [name for name, (low, high) in ranged if not low <= placed[name][2] <= high]
        if ranged:
            check(f"pin range {edge}", not outside,
                  f"{len(ranged)} left to the pin placer, {len(outside)} outside their range {outside[:3]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", help="the partition's flow settings; the partition's floorplan targets are checked")
    parser.add_argument("--pins", help="the pin order that the pin script wrote; the placed pins are held to it")
    parser.add_argument("--pending", help="the pending list; its rows without a colon name the project's open items")
    args = parser.parse_args()
    if not args.config and not args.pins:
        parser.error("give --config, --pins or both")

    # INPUTS
    if args.pending:
        try:
            listed.update(read_pending(args.pending))
        except OSError as error:
            check("pending", False, f"cannot read {args.pending}: {error}")
            return 1
    settings = {}
    if args.config:
        try:
            settings = read_settings(args.config)
        except OSError as error:
            check("settings", False, f"cannot read {args.config}: {error}")
            return 1
        missing = [name for name in SETTINGS if not settings.get(name)]
        check("settings", not missing, f"missing {missing}" if missing else f"{len(SETTINGS)} read from {args.config}")
        if missing:
            return 1
    if not os.path.isfile(args.odb):
        check("database", False, f"{args.odb} does not exist")
        return 1
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, args.odb)
        block = db.getChip().getBlock()
    except Exception as error:
        check("database", False, f"cannot read {args.odb}: {error}")
        return 1
    check("database", True, args.odb)
    dbu = block.getDbUnitsPerMicron()
    if args.pins:
        pin_order_checks(block, dbu, args.pins)
    if args.config:
        partition_checks(db, block, dbu, settings)
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed, {len(open_items)} open in the pending list {open_items}")
    return 1 if failed else 0


def partition_checks(db, block, dbu, settings):
    die = box_um(block.getDieArea(), dbu)
    core = box_um(block.getCoreArea(), dbu)
    insts = block.getInsts()
    macros = [inst for inst in insts if inst.getMaster().isBlock()]

    # UTILIZATION
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts) / dbu**2
    utilization = 100.0 * cell_area / core_area
    check("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
          f"{utilization:.1f}% of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core "
          f"(target {UTILIZATION_PCT} +- {UTILIZATION_TOLERANCE_PCT})")

    # MACROS
    unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
    check("placed", not unplaced, f"{len(unplaced)} unplaced instances {unplaced[:5]}")
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    boxes = {inst.getName(): box_um(inst.getBBox(), dbu) for inst in macros}

    # Global placement leaves cells off the rows, some across a halo. The rows hold the keep-out, since
    # legalization puts every cell on a row, so cells in a halo count only in a legalized database,
    # taken as one with under 1% of its cells off the rows. There every cell must sit on a row.
    row_spans = {}
    for row in block.getRows():
        row_box = row.getBBox()
        row_spans.setdefault(row_box.yMin(), []).append((row_box.xMin(), row_box.xMax()))
    off_rows = 0
    for inst in insts:
        if inst.getMaster().isBlock():
            continue
        cell_box = inst.getBBox()
        spans = row_spans.get(cell_box.yMin(), [])
        if not any(low <= cell_box.xMin() and cell_box.xMax() <= high for low, high in spans):
            off_rows += 1
    cell_count = sum(1 for inst in insts if not inst.getMaster().isBlock())
    legal = off_rows < 0.01 * cell_count
    if legal:
        check("cells on rows", off_rows == 0, f"{off_rows} of {cell_count} cells off the rows")
    else:
        print(f"INFO {off_rows} of {cell_count} cells off the rows, not legalized: cells in the halos are not judged")
    for name, box in sorted(boxes.items()):
        inside = core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]
        clashes = [other for other, other_box in boxes.items() if other != name and overlaps(box, other_box)]
        check(f"macro {name} legal", inside and not clashes,
              f"inside the core: {inside}, overlaps {clashes}")
        keepout = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        cells = [inst.getName() for inst in insts
                 if not inst.getMaster().isBlock() and overlaps(keepout, box_um(inst.getBBox(), dbu))]
        rows = [row.getName() for row in block.getRows() if overlaps(keepout, box_um(row.getBBox(), dbu))]
        check(f"macro {name} keep-out", not rows and (not cells or not legal),
              f"{halo_x} x {halo_y} um halo holds {len(cells)} cells and {len(rows)} rows")

    # MACRO ORIENTATION
    # The reorder buffer macros stand back to back across the middle, pins turned outwards (R0 west,
    # MY east). The fragment table banks sit flush with the east core edge, pins turned west (R0).
    site_width = block.getRows()[0].getSite().getWidth() / dbu if block.getRows() else 0.1
    rob = sorted((inst for inst in macros if inst.getMaster().getName() == ROB_MACRO),
                 key=lambda inst: inst.getBBox().xMin())
    if len(rob) == 2:
        west, east = rob
        west_box, east_box = boxes[west.getName()], boxes[east.getName()]
        middle = (core[0] + core[2]) / 2
        orients = (west.getOrient(), east.getOrient())
        check("reorder buffer orientation", orients == ("R0", "MY"),
              f"{west.getName()} {orients[0]} (west), {east.getName()} {orients[1]} (east)")
        check("reorder buffer column", abs(west_box[2] - east_box[0]) < 0.01 and abs(west_box[2] - middle) <= 1.0
              and abs((west_box[1] + west_box[3]) / 2 - (core[1] + core[3]) / 2) <= 1.0,
              f"column from x {west_box[0]:.2f} to {east_box[2]:.2f}, core middle {middle:.2f}")
    else:
        check("reorder buffer orientation", False, f"{len(rob)} instances of {ROB_MACRO}, expected 2")
    tables = [inst for inst in macros if inst.getMaster().getName() == TABLE_MACRO]
    check("fragment table count", len(tables) == 2, f"{len(tables)} instances of {TABLE_MACRO}")
    for inst in tables:
        box = boxes[inst.getName()]
        check(f"fragment table {inst.getName()}", inst.getOrient() == "R0" and core[2] - box[2] < site_width,
              f"{inst.getOrient()}, {core[2] - box[2]:.3f} um from the east core edge")

    # PIN SIDES
    # The R0 copy has its spine pins in the south half of the east edge, nearest the die centre.
    centre_y = (die[1] + die[3]) / 2
    sides = {"west": [], "spine": [], "unplaced": [], "layer": []}
    edge_layers = {"west": set(), "east": set()}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not pins:
            sides["unplaced"].append(name)
            continue
        pin = box_um(pins[0], dbu)
        level = layer_index(pins[0].getTechLayer().getName())
        if pin[0] <= die[0]:
            edge_layers["west"].add(pins[0].getTechLayer().getName())
        if pin[2] >= die[2]:
            edge_layers["east"].add(pins[0].getTechLayer().getName())
        if level is None or level > layer_index(TOP_ROUTING_LAYER):
            sides["layer"].append(name)
        if matches(name, WEST_PORTS) and pin[0] > die[0]:
            sides["west"].append(name)
        if (matches(name, SPINE_PORTS) or name == CLOCK_PORT) and (pin[2] < die[2] or pin[3] > centre_y):
            sides["spine"].append(name)
        if name == CLOCK_PORT:
            check("clock pin", pin[2] >= die[2] and pin[1] - die[1] <= CLOCK_CORNER_UM,
                  f"{name} at ({pin[0]:.2f}, {pin[1]:.2f}), south-east corner within {CLOCK_CORNER_UM} um")
    check("pins placed", not sides["unplaced"], f"unplaced {sides['unplaced'][:5]}")
    check("pin layers", not sides["layer"], f"above {TOP_ROUTING_LAYER}: {sides['layer'][:5]}")
    for edge, layers in sorted(edge_layers.items()):
        check(f"pin layer {edge} edge", len(layers) == 1, f"{sorted(layers)}, one expected")

    # MIRRORED COPIES
    # A copy turned about the x axis stays on the top's tracks only if the pin layer's tracks lie as
    # far inside the top edge as inside the bottom edge.
    for layer_name in sorted(set().union(*edge_layers.values())):
        grid = block.findTrackGrid(db.getTech().findLayer(layer_name))
        pattern = grid.getGridPatternY(0) if grid else None
        if not pattern:
            check(f"track symmetry {layer_name}", False, "no horizontal track grid")
            continue
        origin, count, step = pattern
        below = origin / dbu - die[1]
        above = die[3] - (origin + (count - 1) * step) / dbu
        check(f"track symmetry {layer_name}", abs(below - above) < 0.0005,
              f"first track {below:.3f} um above the bottom edge, last {above:.3f} um below the top edge")
    check("memory port pins", not sides["west"], f"{len(sides['west'])} off the west edge {sides['west'][:5]}")
    check("spine pins", not sides["spine"],
          f"{len(sides['spine'])} off the south half of the east edge {sides['spine'][:5]}")

    # ROUTING LAYERS
    low = layer_index(settings["MIN_ROUTING_LAYER"])
    high = layer_index(settings["MAX_ROUTING_LAYER"])
    check("routing layers", low is not None and high == layer_index(TOP_ROUTING_LAYER) and 1 <= low <= high,
          f"{settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}, limit {TOP_ROUTING_LAYER}")
    grid_layers = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer() if not wire.isVia() else None
                if layer is not None:
                    grid_layers.add(layer.getName())
    above = sorted(name for name in grid_layers if (layer_index(name) or 99) > layer_index(TOP_ROUTING_LAYER))
    check("grid layers", not above and grid_layers, f"supply wires on {sorted(grid_layers)}")
    for name in ("VDD", "VSS"):
        bterm = block.findBTerm(name)
        layers = sorted({box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}) \
            if bterm else []
        check(f"supply pins {name}", layers == [TOP_ROUTING_LAYER], f"pins on {layers}")

    # SUPPLIES
    loose = []
    for inst in insts:
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind in ("POWER", "GROUND") and (iterm.getNet() is None or iterm.getNet().getSigType() != kind):
                loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    check("supply connections", not loose, f"{len(loose)} supply pins off VDD and VSS {loose[:3]}")

    # SCAN
    scan_enable = settings["SCAN_ENABLE_PORT"]
    gates = [inst for inst in insts if inst.getMaster().getName().startswith("ICG")]
    loose = [inst.getName() for inst in gates if source_port(inst.findITerm("SE").getNet()) != scan_enable]
    check("clock gate test pins", gates and not loose,
          f"{len(gates)} clock gates, {len(loose)} with SE off {scan_enable} {loose[:3]}")
    flops = {inst.getName() for inst in insts if is_scan_flop(inst)}
    plain = [inst.getName() for inst in insts
             if re.match(r"^(DFF|ASYNC|DHL|DLL)", inst.getMaster().getName())]
    check("scan flops", flops and not plain, f"{len(flops)} SDFH, {len(plain)} registers without scan {plain[:3]}")
    count = int(settings["SCAN_CHAINS"])
    lengths, seen, errors = [], set(), []
    for chain in range(count):
        scan_in = block.findBTerm(f"{settings['SCAN_IN_PORTS']}[{chain}]")
        scan_out_name = f"{settings['SCAN_OUT_PORTS']}[{chain}]"
        if scan_in is None or block.findBTerm(scan_out_name) is None:
            errors.append(f"chain {chain} has no ports")
            continue
        net, length, last = scan_in.getNet(), 0, None
        while True:
            if scan_out_name in output_ports(net):
                break
            following = [iterm.getInst() for iterm in loads(net)
                         if iterm.getMTerm().getName() == "SI" and is_scan_flop(iterm.getInst())]
            if len(following) != 1 or following[0].getName() in seen:
                errors.append(f"chain {chain} breaks after {length} flops")
                break
            last = following[0]
            seen.add(last.getName())
            length += 1
            net = last.findITerm("QN").getNet()
        lengths.append(length)
        if last is not None and source_port(last.findITerm("D").getNet()) == settings["SCAN_RESET_PORT"]:
            errors.append(f"chain {chain} ends on {last.getName()}, which captures {settings['SCAN_RESET_PORT']}")
    missed = len(flops - seen)
    check("scan chains", not errors and len(lengths) == count and missed == 0,
          f"{len(lengths)} of {count} chains traced, {missed} scan flops outside them {errors[:3]}")
    spread = max(lengths) - min(lengths) if lengths else None
    check("scan chain balance", spread is not None and spread <= CHAIN_SPREAD,
          f"lengths {lengths}, spread {spread} (at most {CHAIN_SPREAD})")


if __name__ == "__main__":
    sys.exit(main())
