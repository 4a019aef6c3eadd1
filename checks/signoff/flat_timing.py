import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import common
from common import CORNERS, MODES, WAY_INSTANCES, records

PATH_COUNT = 10
VIOLATION_CAP = 5000
NUMBER = r"(-?[\d.]+|-?inf|nan)"


def level(name):
    """Where a path point sits: a top port, the spine or a partition copy."""
    match = re.match(r"(u_way\d)/", name)
    if match:
        return match.group(1)
    return "port" if "/" not in name else "spine"


def session(args, corner, mode):
    settings = common.flat_settings(args, corner, mode)
    settings.update(path_count=PATH_COUNT, violation_cap=VIOLATION_CAP,
                    report_prefix=args.folder / f"{mode}_{corner}")
    scripts = ["flat_load.tcl", "flat_timing.tcl"]
    if mode == "func":
        settings.update(common.arrival_settings(args, corner))
        scripts.append("flat_arrivals.tcl")
    text = common.sta_session(args.folder, f"{mode}_{corner}", settings, scripts, args.timeout)
    if mode == "func":
        common.arrivals_written(args, corner)
    return text


class FlatTiming:
    @staticmethod
    def arguments(parser):
        common.flat_arguments(parser)

    @staticmethod
    def run(verdict, args):
        common.flat_inputs(args)
        cases = [(corner, mode) for corner in CORNERS for mode in MODES]
        logs = common.in_parallel([(session, (args, corner, mode)) for corner, mode in cases])

        # SLACK
        crossings = []
        print(f"  {'mode':<6} {'corner':<6} {'setup WNS':>10} {'TNS':>10} {'ends':>6} "
              f"{'hold WNS':>10} {'TNS':>10} {'ends':>6}  (ps)")
        for (corner, mode), text in zip(cases, logs):
            cells = common.load_summary(verdict, text, corner, mode)
            slack = {check: (float(worst), float(total))
                     for check, worst, total in records(text, "SLACK", rf"SLACK (setup|hold) {NUMBER} {NUMBER}", 2)}
            violations = {check: int(count)
                          for check, count in records(text, "VIOLATIONS", r"VIOLATIONS (setup|hold) (\d+)", 2)}
            paths = records(text, "PATH", rf"PATH (setup|hold) {NUMBER} (\S+) (\S+)", 2)
            found = records(text, "CROSSING", rf"CROSSING (u_way\d) (setup|hold) {NUMBER} (\S+) (\S+)",
                            2 * len(WAY_INSTANCES))
            if set(slack) != {"setup", "hold"} or set(violations) != {"setup", "hold"}:
                raise common.CannotRun(f"{mode} {corner}: setup or hold slack missing from the session")
            print(f"  {mode:<6} {corner:<6} {slack['setup'][0]:>10.1f} {slack['setup'][1]:>10.1f} "
                  f"{violations['setup']:>6} {slack['hold'][0]:>10.1f} {slack['hold'][1]:>10.1f} "
                  f"{violations['hold']:>6}")
            for check in ("setup", "hold"):
                worst, total = slack[check]
                if worst < 0 or violations[check]:
                    more = "+" if violations[check] >= VIOLATION_CAP else ""
                    verdict.fail(f"{mode} {corner}: {check} WNS {worst:.1f} ps, TNS {total:.1f} ps, "
                                 f"{violations[check]}{more} violating endpoints")
            worst_path = min(float(path[1]) for path in paths if path[0] == "setup")
            if abs(worst_path - slack["setup"][0]) > 0.05:
                raise common.CannotRun(f"{mode} {corner}: the worst setup path ({worst_path} ps) does not give the WNS")
            for instance, check, value, start, end in found:
                crossings.append((check, float(value), mode, corner, start, end))
            verdict.figure(f"cells {mode} {corner}", cells)

        # PARTITION CROSSINGS
        for check in ("setup", "hold"):
            chosen = sorted(set(item for item in crossings if item[0] == check), key=lambda item: item[1])
            by_route = {}
            for item in chosen:
                route = f"{level(item[4])} to {level(item[5])}"
                if route not in by_route or item[1] < by_route[route][1]:
                    by_route[route] = item
            print(f"  worst {check} slack across partition pins, by route (ps):")
            for route, item in sorted(by_route.items(), key=lambda pair: pair[1][1]):
                print(f"    {route:<22} {item[1]:>8.1f}  {item[2]} {item[3]}  {item[4]} -> {item[5]}")
            print(f"  worst {check} paths across partition pins (ps):")
            for item in chosen[:PATH_COUNT]:
                print(f"    {item[1]:>8.1f}  {item[2]} {item[3]}  {item[4]} -> {item[5]}")
        print(f"  reports: {args.folder}")


if __name__ == "__main__":
    common.main("flat_timing", "Flat setup and hold of the four-copy assembly, both modes and corners",
                FlatTiming)
