import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import common
from common import WAY_INSTANCES, records

PERIOD = 1111.0
SETUP_UNCERTAINTY = 33.0
HOLD_UNCERTAINTY = 8.0
SKEW_ALLOWANCE = 70.0  # between the spine's flops and a copy's mean once the top is rebuilt
HOLD_ALLOWANCE = 35.0  # half of it for hold, which is repaired with buffers inside the copy
SEARCHED_PINS = 8  # output pins per group and copy whose capture register is searched for
NUMBER = r"(-?[\d.]+)"

# PORT GROUPS
# As constraints/gather_way.sdc sets them
GROUPS = [
    ("spine_inputs", "input", "frag_* beat_credit cfg_* frst_n"),
    ("token_inputs", "input", "tok_in_*"),
    ("spine_outputs", "output", "frag_credit stat_*"),
    ("beat_control", "output", "beat_valid beat_source* beat_seq* beat_last beat_error"),
    ("token_outputs", "output", "tok_out_*"),
    ("beat_data", "output", "beat_data*"),
    ("axi_inputs", "input", "m_axi_*"),
    ("axi_outputs", "output", "m_axi_*"),
]
DIRECTION = {name: direction for name, direction, _ in GROUPS}

# Setup at SS, hold at SS and FF
CHECKS = {"slow": ["max", "min"], "fast": ["min"]}


def session(args, corner):
    settings = common.flat_settings(args, corner, "func")
    settings.update(budget_checks=CHECKS[corner], setup_uncertainty=SETUP_UNCERTAINTY,
                    hold_uncertainty=HOLD_UNCERTAINTY, searched_pins=SEARCHED_PINS,
                    budget_groups=[word for name, direction, patterns in GROUPS
                                   for word in (name, direction, patterns.split())])
    return common.sta_session(args.folder, f"func_{corner}", settings, ["flat_load.tcl", "flat_budgets.tcl"],
                              args.timeout)


def measure(text, corner):
    """Per check, group and copy: pin count, worst raw figure, clock offset there, worst data part,
    the tightest budget the pins meet now, worst slack and the pins left out."""
    (period,), = records(text, "PERIOD", rf"PERIOD {NUMBER}")
    if abs(float(period) - PERIOD) > 0.01:
        raise common.CannotRun(f"{corner}: fclk period {period} ps, where {PERIOD:g} is expected")
    means = {instance: float(value) for instance, _, value in
             records(text, "MEAN", rf"MEAN (u_way\d) (\d+) {NUMBER}", len(WAY_INSTANCES))}
    groups = records(text, "GROUP", r"GROUP (max|min) (u_way\d) (\w+) (\d+)")
    ports = records(text, "PORT", rf"PORT (max|min) (u_way\d) (\w+) (\S+) {NUMBER} ({NUMBER[1:-1]}|-) "
                                  rf"{NUMBER} {NUMBER} (\S+)")
    captures = records(text, "CAPTURE", rf"CAPTURE (max|min) (u_way\d) (\w+) (\S+) {NUMBER} (\S+)", least=0)
    unmeasured = records(text, "UNMEASURED", r"UNMEASURED (max|min) (u_way\d) (\w+) (\S+) (constant|unloaded)",
                         least=0)
    if set(means) != set(WAY_INSTANCES):
        raise common.CannotRun(f"{corner}: mean clock arrival of {sorted(means)} only")

    table = {}
    for check, instance, group, count in groups:
        key = (check, group, instance)
        if key in table or group not in DIRECTION:
            raise common.CannotRun(f"{corner}: unexpected group line {check} {instance} {group}")
        table[key] = {"count": int(count), "pins": {}, "captures": {}, "skipped": []}
    expected = {(check, group, instance) for check in CHECKS[corner] for group, _, _ in GROUPS
                for instance in WAY_INSTANCES}
    if set(table) != expected:
        raise common.CannotRun(f"{corner}: groups missing from the session: {sorted(expected - set(table))[:3]}")
    for check, instance, group, pin, raw, offset, meets, slack, clock in ports:
        table[(check, group, instance)]["pins"][pin] = (float(raw), None if offset == "-" else float(offset),
                                                        float(meets), float(slack))
    for check, instance, group, pin, offset, clock in captures:
        table[(check, group, instance)]["captures"][pin] = (float(offset), clock)
    for check, instance, group, pin, reason in unmeasured:
        table[(check, group, instance)]["skipped"].append((pin, reason))

    results = {}
    for (check, group, instance), entry in table.items():
        pins = entry["pins"]
        if len(pins) + len(entry["skipped"]) != entry["count"]:
            raise common.CannotRun(f"{corner} {check} {instance} {group}: {entry['count']} pins, "
                                   f"{len(pins)} measured and {len(entry['skipped'])} left out")
        if not pins:
            raise common.CannotRun(f"{corner} {check} {instance} {group}: no pin measured")
        if DIRECTION[group] == "input":
            data = {pin: raw - offset for pin, (raw, offset, _, _) in pins.items()}
            offsets = {pin: value[1] for pin, value in pins.items()}
        else:
            wanted = min(SEARCHED_PINS, len(pins))
            if len(entry["captures"]) != wanted or not set(entry["captures"]) <= set(pins):
                raise common.CannotRun(f"{corner} {check} {instance} {group}: {len(entry['captures'])} capture "
                                       f"registers found for {wanted} pins")
            offsets = {pin: value[0] for pin, value in entry["captures"].items()}
            data = {pin: pins[pin][0] + offset for pin, offset in offsets.items()}
        raw_pin = (max if check == "max" else min)(pins, key=lambda pin: pins[pin][0])
        data_pin = (max if check == "max" else min)(data, key=lambda pin: data[pin])
        meets = [value[2] for value in pins.values()]
        results[(check, group, instance)] = {
            "pins": len(pins), "skipped": entry["skipped"], "raw": pins[raw_pin][0], "raw_pin": raw_pin,
            "offset": offsets.get(raw_pin), "data": data[data_pin], "data_pin": data_pin,
            "data_offset": offsets[data_pin], "meets": min(meets) if check == "max" else max(meets),
            "slack": min(value[3] for value in pins.values()),
            "by_pin": {pin: (value[2], data.get(pin)) for pin, value in pins.items()}}
    return means, results


def round_up(value):
    return math.ceil(value / 10.0 - 1e-9) * 10


def round_down(value):
    return math.floor(value / 10.0 + 1e-9) * 10


class FlatBudgets:
    @staticmethod
    def arguments(parser):
        common.flat_arguments(parser)

    @staticmethod
    def run(verdict, args):
        common.flat_inputs(args)
        corners = list(CHECKS)
        texts = common.in_parallel([(session, (args, corner)) for corner in corners])
        measured = {}
        for corner, text in zip(corners, texts):
            common.load_summary(verdict, text, corner, "func")
            means, results = measure(text, corner)
            print(f"  {corner}: mean flop clock arrival (midway between early and late, ps): "
                  + ", ".join(f"{instance} {means[instance]:.1f}" for instance in WAY_INSTANCES))
            for (check, group, instance), result in results.items():
                measured[(corner, check, group, instance)] = result

        # PER COPY
        # Raw is the delay that set_input_delay or set_output_delay would need against the copy's mean.
        # Offset is the launching or capturing register's clock against that mean, and data is raw
        # with the offset taken out. Meets is the largest max (least min) delay that every pin of the
        # partition meets now.
        for corner in corners:
            for check in CHECKS[corner]:
                print(f"  {check} at {corner} (ps)")
                print(f"    {'group':<14} {'copy':<7} {'pins':>5} {'raw':>8} {'offset':>8} {'data':>8} "
                      f"{'meets':>8} {'slack':>8}  worst raw pin / worst data pin")
                for group, direction, _ in GROUPS:
                    for instance in WAY_INSTANCES:
                        result = measured[(corner, check, group, instance)]
                        offset = "-" if result["offset"] is None else f"{result['offset']:.1f}"
                        print(f"    {group:<14} {instance:<7} {result['pins']:>5} {result['raw']:>8.1f} "
                              f"{offset:>8} {result['data']:>8.1f} {result['meets']:>8.1f} "
                              f"{result['slack']:>8.1f}  "
                              f"{result['raw_pin']} / {result['data_pin']} ({result['data_offset']:.1f})")
                    skipped = sorted({(pin, reason) for instance in WAY_INSTANCES
                                      for pin, reason in measured[(corner, check, group, instance)]["skipped"]})
                    if skipped:
                        names = sorted({pin.split("/", 1)[1] for pin, _ in skipped})
                        reasons = sorted({reason for _, reason in skipped})
                        print(f"    {'':<14} left out ({'/'.join(reasons)}): {' '.join(names)}")

        # PROPOSED SET
        # Max: the data part over all four copies plus the skew allowance, rounded up, but never more
        # than every pin of the partition meets now. Min: the data part at SS and FF less the hold
        # allowance, rounded down and never above 0. A pin that now meets only a larger min needs more
        # hold delay in the partition.
        print(f"  proposed set, {SKEW_ALLOWANCE:g} ps skew allowance, {HOLD_ALLOWANCE:g} ps for hold (ps)")
        print(f"    {'group':<14} {'data max':>9} {'rule':>6} {'meets':>7} {'max':>6} {'short':>6} "
              f"{'data min':>9} {'min':>6} {'to repair':>10}")
        for group, direction, _ in GROUPS:
            setup = [measured[("slow", "max", group, instance)] for instance in WAY_INSTANCES]
            hold = [measured[(corner, "min", group, instance)] for corner in corners for instance in WAY_INSTANCES]
            data_max = max(result["data"] for result in setup)
            data_min = min(result["data"] for result in hold)
            rule = round_up(data_max + SKEW_ALLOWANCE)
            meets, tightest = min((value[0], pin) for result in setup for pin, value in result["by_pin"].items())
            budget_max = min(rule, round_down(meets))
            budget_min = min(0, round_down(data_min - HOLD_ALLOWANCE))
            repair = sorted((value[0] - budget_min, pin) for result in hold
                            for pin, value in result["by_pin"].items() if value[0] > budget_min)
            short = f"{rule - budget_max}" if rule > budget_max else "-"
            worst_repair = f"{repair[-1][0]:.1f}" if repair else "-"
            print(f"    {group:<14} {data_max:>9.1f} {rule:>6} {meets:>7.1f} {budget_max:>6} {short:>6} "
                  f"{data_min:>9.1f} {budget_min:>6} {len(repair):>4} {worst_repair:>5}")
            if rule > budget_max:
                print(f"    {'':<14} capped by {tightest}; outside need {data_max + SKEW_ALLOWANCE:.1f} ps")
            if repair:
                print(f"    {'':<14} hold repair up to {repair[-1][0]:.1f} ps at {repair[-1][1]}")

        # BY PORT
        # The worst of each bus over the four copies, to show where a group's figure comes from
        print("  setup at slow by port, worst over the copies (ps)")
        print(f"    {'group':<14} {'port':<18} {'data':>8} {'meets':>8}")
        for group, direction, _ in GROUPS:
            ports = {}
            for instance in WAY_INSTANCES:
                for pin, (meets, data) in measured[("slow", "max", group, instance)]["by_pin"].items():
                    port = pin.split("/", 1)[1].split("[")[0]
                    worst_data, worst_meets = ports.get(port, (None, None))
                    if data is not None:
                        worst_data = data if worst_data is None else max(worst_data, data)
                    worst_meets = meets if worst_meets is None else min(worst_meets, meets)
                    ports[port] = (worst_data, worst_meets)
            for port, (data, meets) in sorted(ports.items(), key=lambda item: item[1][1]):
                shown = "-" if data is None else f"{data:.1f}"
                print(f"    {group:<14} {port:<18} {shown:>8} {meets:>8.1f}")
        print(f"  sessions: {args.folder}")


if __name__ == "__main__":
    common.main("budgets", "Partition port budgets measured on the flat four-copy assembly", FlatBudgets)
