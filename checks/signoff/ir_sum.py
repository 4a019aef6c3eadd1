#!/usr/bin/env python3
import csv
import math
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import common  # noqa: E402
from common import RESULTS, ROOT, TOP, WAY, WAY_INSTANCES, CannotRun  # noqa: E402

NAME = "ir_sum"
HERE = Path(__file__).resolve().parent
SUM_PCT = 3.0
SUPPLY_V = 0.7  # typical corner, where sign-off reads the drop
SOURCE_STEP_UM = 4.0  # spacing of a bump's points along its strap
POWER_LAYER_OHMS = {"M8": 8.4, "M9": 8.9}  # per um of width, as the flow sets them
NETS = ["VDD", "VSS"]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SIGNOFF_RUNS = ROOT / "build" / "signoff"


def arguments(parser):
    parser.add_argument("--way-odb", type=Path, default=RESULTS / WAY / "base" / "6_final.odb")
    parser.add_argument("--top-odb", type=Path, default=RESULTS / TOP / "base" / "6_final.odb")
    parser.add_argument("--way-power", type=Path, default=SIGNOFF_RUNS / WAY / "power" / "instances.tsv",
                        help="signoff's power of each instance of the partition")
    parser.add_argument("--top-power", type=Path, default=SIGNOFF_RUNS / TOP / "power" / "instances.tsv",
                        help="signoff's power of each instance of the top, from the same workload")
    parser.add_argument("--sources", type=Path, default=ROOT / "signoff" / "gather_splitter_bumps.toml",
                        help="the bump points that feed the top, as the top's flow wrote them")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per session")


# CONFIGURATION
def configuration(level):
    """A level's sign-off settings with its included files."""
    path = common.existing(ROOT / "signoff" / f"{level}.toml", f"sign-off configuration of {level}")
    settings = tomllib.loads(path.read_text())
    include = settings.get("include", [])
    for name in [include] if isinstance(include, str) else include:
        added = tomllib.loads(common.existing(ROOT / name, f"file included by {level}").read_text())
        for key, value in added.items():
            if isinstance(value, dict) and isinstance(settings.get(key), dict):
                settings[key] = {**value, **settings[key]}
            else:
                settings.setdefault(key, value)
    return settings


def share(settings, level):
    value = settings.get("limits", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)) or value <= 0:
        raise CannotRun(f"the limits of {level} give no ir_drop_pct")
    return float(value)


# POWER
def power_table(path, level, macro_mw):
    """Watts of each instance, with the configuration's figure added to each copy of an estimated macro."""
    path = common.existing(path, f"power table of {level}")
    with open(path, newline="") as table:
        rows = list(csv.reader(table, delimiter="\t"))
    if not rows or rows[0] != HEADER:
        raise CannotRun(f"{path} does not start with the columns {' '.join(HEADER)}")
    watts, cells = {}, {}
    for row in rows[1:]:
        if len(row) != len(HEADER):
            raise CannotRun(f"unparsed line in {path}: {chr(9).join(row)[:200]}")
        try:
            value = float(row[5])
        except ValueError:
            raise CannotRun(f"unparsed power in {path}: {row[5]}")
        if not math.isfinite(value) or value < 0:
            raise CannotRun(f"{row[0]} has a power of {value} W in {path}")
        watts[row[0]] = value + macro_mw.get(row[1], 0.0) / 1e3
        cells[row[0]] = row[1]
    missing = sorted(set(macro_mw) - set(cells.values()))
    if missing:
        raise CannotRun(f"{level} has no instance of {', '.join(missing)}, which its configuration gives a power")
    return watts, cells


def write_table(path, watts):
    path.write_text("".join(f"{name}\t{value:.9e}\n" for name, value in watts.items()))
    return path


def bump_points(path):
    found = tomllib.loads(common.existing(path, "bump points").read_text()).get("power", {}).get("sources", {})
    points = {}
    for net in NETS:
        entries = found.get(net)
        if not entries or any(len(entry) != 3 or not isinstance(entry[0], str) for entry in entries):
            raise CannotRun(f"{path} gives no points for {net}")
        points[net] = [f"{layer} {x} {y}" for layer, x, y in entries]
    return points


# ANALYSIS
def openroad(args, name, settings):
    lines = []
    for key, value in settings.items():
        text = " ".join("{" + str(item) + "}" for item in value) if isinstance(value, list) else "{" + str(value) + "}"
        lines.append(f"set {key} [list {text}]" if isinstance(value, list) else f"set {key} {text}")
    lines += [f"if {{[catch {{source {{{HERE / 'ir_sum.tcl'}}}}} message]}} {{", '  puts "ERROR $message"', "  exit 1", "}",
              'puts "END"']
    session = args.folder / f"{name}.tcl"
    session.write_text("\n".join(lines) + "\n")
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(session)]
    return common.run_tool(command, args.folder / f"{name}.log", args.timeout)


def analyse(args, level, odb, watts, points):
    output = args.folder / level
    settings = {
        "odb": common.existing(odb, f"final database of {level}"),
        "power_table": write_table(args.folder / f"{level}.power.tsv", watts),
        "volts": SUPPLY_V,
        "source_step": SOURCE_STEP_UM,
        "output": output,
    }
    for net in NETS:
        settings[f"sources_{net}"] = points.get(net, [])
        (args.folder / f"{level}.{net}.csv").unlink(missing_ok=True)
    text = openroad(args, f"{level}_ir", settings)

    # SESSION RECORDS
    layers, widths = {}, {}
    for name, ohms, width in common.records(text, "LAYER", r"LAYER (\S+) ([0-9.eE+-]+) ([0-9.]+)"):
        layers[name], widths[name] = float(ohms), float(width)
    unpowered = [name for (name,) in common.records(text, "UNPOWERED", r"UNPOWERED (\S+) \S+", least=0)]
    _, missing, total = common.records(text, "POWER", r"POWER (\d+) (\d+) ([0-9.eE+-]+)")[0]
    if int(missing):
        raise CannotRun(f"{missing} instances of {level} have no power, such as {', '.join(unpowered)}")
    loose = int(common.records(text, "LOOSE_COUNT", r"LOOSE_COUNT (\d+)")[0][0])
    if loose:
        names = [name for (name,) in common.records(text, "LOOSE", r"LOOSE (\S+)")]
        raise CannotRun(f"{loose} instances of {level} have a supply pin on no net, such as {', '.join(names)}")
    if not math.isclose(float(total), sum(watts.values()), rel_tol=1e-6):
        raise CannotRun(f"{level} was given {float(total)} W of {sum(watts.values())} W")
    pins = common.records(text, "PIN", r"PIN (\S+) (\S+) ([0-9.-]+) ([0-9.-]+)")
    # A block is fed over its pins on one layer, its top supply layer.
    if not points and len({layer for _, layer, _, _ in pins}) != 1:
        raise CannotRun(f"the supply pins of {level} lie on {sorted({layer for _, layer, _, _ in pins})}, not one layer")
    for layer, ohms in POWER_LAYER_OHMS.items():
        if layer not in layers or not math.isclose(layers[layer], ohms * widths[layer], rel_tol=0.01):
            raise CannotRun(f"{layer} has {layers.get(layer)} ohm a square in the session of {level}, "
                            f"not {ohms * widths.get(layer, 0):.3f}")

    # SOLVER REPORTS
    for warning in ("Using all nodes on", "Unconnected node", "Unconnected shape", "Unconnected instance"):
        line = next((line for line in text.splitlines() if warning in line), None)
        if line:
            raise CannotRun(f"{level}: {line.strip()}")
    reports = {}
    for block in re.findall(r"#+ IR report #+\n(.*?)\n#+", text, re.S):
        fields = {}
        for line in block.splitlines():
            match = re.fullmatch(r"(.+?)\s*:\s*(.*)", line)
            if not match:
                raise CannotRun(f"unparsed line in the IR report of {level}: {line}")
            fields[match.group(1)] = match.group(2)
        reports[fields.get("Net")] = fields
    result = {"layers": layers, "power_w": float(total), "pins": {}, "nets": {}}
    for net in NETS:
        if f"All shapes on net {net} are connected." not in text:
            raise CannotRun(f"the solver did not find every shape of {net} of {level} connected")
        if net not in reports:
            raise CannotRun(f"no IR report for {net} of {level}")
        report = reports[net]
        solved = float(report["Total power"].split()[0])
        if not math.isclose(solved, float(total), rel_tol=0.01):
            raise CannotRun(f"the solver counted {solved} W for {net} of {level}, not {float(total)} W")
        result["pins"][net] = sum(1 for pin in pins if pin[0] == net)
        if not result["pins"][net]:
            raise CannotRun(f"{net} of {level} has no source")
        # The report rounds to three digits, and the voltage file has only the cells' pins.
        drops = instance_drops(output.parent / f"{output.name}.{net}.csv", net)
        worst = max(float(report["Worstcase IR drop"].split()[0]), max(drops.values()))
        result["nets"][net] = {"worst": worst, "instances": drops}
    return result


def instance_drops(path, net):
    path = common.existing(path, f"voltages of {net}")
    drops = {}
    with open(path, newline="") as table:
        for row in csv.DictReader(table):
            try:
                volts = float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                raise CannotRun(f"unparsed line in {path}: {row}")
            drop = SUPPLY_V - volts if net == "VDD" else volts
            name = row["Instance"].replace("\\", "")
            drops[name] = max(drop, drops.get(name, -1.0))
    if not drops:
        raise CannotRun(f"{path} holds no voltages")
    return drops


def percent(volts):
    return 100.0 * volts / SUPPLY_V


def run(verdict, args):
    # SPLIT
    way_settings, top_settings = configuration(WAY), configuration(TOP)
    way_share, top_share = share(way_settings, WAY), share(top_settings, TOP)
    verdict.figure("share of the partition", way_share, "%")
    verdict.figure("share of the top", top_share, "%")
    if way_share + top_share > SUM_PCT + 1e-9:
        verdict.fail(f"the levels' shares add up to {way_share + top_share:g} %, over {SUM_PCT:g} %")

    # POWER
    way_watts, _ = power_table(args.way_power, WAY, way_settings.get("power", {}).get("macro_mw", {}))
    top_watts, top_cells = power_table(args.top_power, TOP, top_settings.get("power", {}).get("macro_mw", {}))
    copies = sorted(name for name, cell in top_cells.items() if cell == WAY)
    if copies != sorted(WAY_INSTANCES):
        raise CannotRun(f"the top's power table has the copies {copies}, not {WAY_INSTANCES}")
    partition_w = sum(way_watts.values())
    if partition_w <= 0:
        raise CannotRun(f"{args.way_power} gives {WAY} no power")
    for name in copies:
        top_watts[name] += partition_w
    verdict.figure("power of a partition", f"{partition_w * 1e3:.2f}", "mW")
    verdict.figure("power of the top with its partitions", f"{sum(top_watts.values()) * 1e3:.2f}", "mW")

    # ANALYSIS
    way, top = common.in_parallel([(analyse, (args, WAY, args.way_odb, way_watts, {})),
                                   (analyse, (args, TOP, args.top_odb, top_watts, bump_points(args.sources)))])
    verdict.figure("resistance M8 and M9", f"{top['layers']['M8']:.3f} and {top['layers']['M9']:.3f}", "ohm/sq")
    for net in NETS:
        verdict.figure(f"{net} sources", f"{way['pins'][net]} partition pins, {top['pins'][net]} bump points")

    # SUM PER RAIL
    # The plan's split adds each level's worst drop. The drop at the partitions' own supply pins is
    # given as well, since the top's worst may lie in the spine.
    for net in NETS:
        way_worst = way["nets"][net]["worst"]
        top_worst = top["nets"][net]["worst"]
        drops = top["nets"][net]["instances"]
        missing = [name for name in WAY_INSTANCES if name not in drops]
        if missing:
            raise CannotRun(f"the top's voltages of {net} have no row for {', '.join(missing)}")
        at_pins = max(drops[name] for name in WAY_INSTANCES)
        spine = max((drop for name, drop in drops.items() if name not in WAY_INSTANCES), default=0.0)
        verdict.figure(f"{net} partition worst", f"{way_worst * 1e3:.2f} mV, {percent(way_worst):.3f}", "%")
        verdict.figure(f"{net} top worst", f"{top_worst * 1e3:.2f} mV, {percent(top_worst):.3f}", "%")
        verdict.figure(f"{net} top at the partitions' pins", f"{at_pins * 1e3:.2f} mV, {percent(at_pins):.3f}", "%")
        verdict.figure(f"{net} top at spine cells", f"{spine * 1e3:.2f} mV, {percent(spine):.3f}", "%")
        verdict.figure(f"{net} partition pins plus partition",
                       f"{(at_pins + way_worst) * 1e3:.2f} mV, {percent(at_pins + way_worst):.3f}", "%")
        total = percent(top_worst + way_worst)
        verdict.figure(f"{net} sum of the levels", f"{(top_worst + way_worst) * 1e3:.2f} mV, {total:.3f}", "%")
        if total > SUM_PCT:
            verdict.fail(f"{net} sum of the levels {total:.3f} % over {SUM_PCT:g} %")


if __name__ == "__main__":
    sys.argv[1:1] = ["--work", str(ROOT / "build" / "own_signoff" / "physical")]
    common.main(NAME, "Static IR drop of the partition and the top added together, for each rail.", sys.modules[__name__])
