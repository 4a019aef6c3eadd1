import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
RESULTS = ROOT / "build" / "flow" / "results" / "asap7"
WORK = ROOT / "build" / "own_signoff" / "timing"
NLDM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"

WAY = "gather_way"
TOP = "gather_splitter"
WAY_INSTANCES = ["u_way0", "u_way1", "u_way2", "u_way3"]

# Tool sessions at a time and threads in each, set from the command line
SESSIONS = 2
SESSION_THREADS = 2

# LIBERTY
# The platform's lists for ASAP7_USE_VT = LVT RVT SLVT (WC and BC), and the flow's macro views
CELL_FILES = [("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
              ("SEQ", "220123.lib"), ("SIMPLE", "211120.lib.gz")]
FLAVOURS = ["LVT", "RVT", "SLVT"]
CORNER_CODES = {"slow": "SS", "fast": "FF"}
CORNERS = ["slow", "fast"]
MACRO_LIBS = ["fakeram_256x128.lib", "fakeram7_64x28.lib"]

# MODES
# The top's mode lists in its sign-off configuration
MODES = {
    "func": ["constraints/gather_splitter.sdc", "constraints/gather_splitter_scan.sdc",
             "constraints/gather_splitter_func_mode.sdc"],
    "shift": ["constraints/gather_splitter_shift.sdc"],
}


class CannotRun(Exception):
    pass


class Verdict:
    def __init__(self, name):
        self.name = name
        self.failures = []

    def figure(self, key, value, unit=""):
        text = f"{value:.1f}" if isinstance(value, float) else str(value)
        print(f"  {key:<48} {text} {unit}".rstrip())

    def at_most(self, key, value, limit, unit=""):
        self.figure(key, value, unit)
        if value > limit:
            self.failures.append(f"{key} {value:.1f} {unit} over {limit:g} {unit}".replace("  ", " "))

    def at_least(self, key, value, limit, unit=""):
        self.figure(key, value, unit)
        if value < limit:
            self.failures.append(f"{key} {value:.1f} {unit} under {limit:g} {unit}".replace("  ", " "))

    def fail(self, text):
        self.failures.append(text)


def main(name, describe, body):
    """Parse the arguments, run the check and print its verdict. Anything that stops it is a FAIL."""
    parser = argparse.ArgumentParser(description=describe)
    body.arguments(parser)
    parser.add_argument("--work", type=Path, default=WORK,
                        help="build folder; this check writes to WORK/%s (default: %%(default)s)" % name)
    parser.add_argument("--sessions", type=int, default=SESSIONS, help="tool sessions at a time")
    parser.add_argument("--threads", type=int, default=SESSION_THREADS, help="threads in each session")
    args = parser.parse_args()
    set_threads(args.sessions, args.threads)
    args.work = args.work.resolve()
    args.folder = args.work / name
    verdict = Verdict(name)
    print(f"{name}:")
    try:
        args.folder.mkdir(parents=True, exist_ok=True)
        body.run(verdict, args)
    except CannotRun as error:
        verdict.fail(f"cannot run: {error}")
    except Exception as error:
        traceback.print_exc()
        verdict.fail(f"cannot run: {type(error).__name__}: {error}")
    if verdict.failures:
        for failure in verdict.failures:
            print(f"  failed: {failure}")
        print(f"FAIL {name}")
        sys.exit(1)
    print(f"PASS {name}")


def set_threads(sessions, threads):
    global SESSIONS, SESSION_THREADS
    if sessions < 1 or threads < 1:
        raise SystemExit("--sessions and --threads must be at least 1")
    SESSIONS, SESSION_THREADS = sessions, threads


# INPUT FILES
def existing(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CannotRun(f"no {what} at {path}")
    return path.resolve()


def liberty(corner, work):
    """The corner's cell and macro Liberty files, with the clock gates' arc condition mended."""
    code = CORNER_CODES[corner]
    files = [existing(NLDM / f"asap7sc7p5t_{group}_{flavour}_{code}_nldm_{release}", f"{corner} Liberty")
             for flavour in FLAVOURS for group, release in CELL_FILES]
    files += [existing(NLDM / name, "macro Liberty") for name in MACRO_LIBS]

    # OpenSTA reads the condition on the ICG's falling arc as disabling its default arc, so a gate
    # that scan_en holds open passes no rising edge and its registers go untimed. The condition is
    # removed in a copy.
    mended = []
    folder = work / "liberty"
    folder.mkdir(parents=True, exist_ok=True)
    for path in files:
        if not path.name.startswith("asap7sc7p5t_SEQ_"):
            mended.append(path)
            continue
        copy = folder / path.name
        if not copy.is_file() or copy.stat().st_mtime < path.stat().st_mtime:
            text, count = re.subn(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1",
                                  path.read_text())
            if not count:
                raise CannotRun(f"{path.name} has no ICG arc condition to mend")
            partial = copy.with_suffix(".partial")
            partial.write_text(text)
            partial.replace(copy)
        mended.append(copy)
    return mended


# TOOL SESSIONS
def run_tool(command, log, timeout):
    """Run a tool to its end. A time-out, a crash, an error line or a missing END line stops the check."""
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise CannotRun(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} timed out after {timeout} s; see {log}")
    text = Path(log).read_text(errors="replace")
    errors = [line for line in text.splitlines() if line.startswith(("Error", "ERROR", "[ERROR"))]
    if result.returncode != 0 or errors or not re.search(r"^END$", text, re.M):
        reason = errors[0] if errors else f"exit code {result.returncode}, no END line"
        raise CannotRun(f"{command[0]} stopped ({reason}); see {log}")
    return text


def tcl_word(value):
    if isinstance(value, (list, tuple)):
        return "[list " + " ".join(tcl_word(item) for item in value) + "]"
    return "{" + str(value) + "}"


def sta_session(folder, name, settings, scripts, timeout):
    """Write a session of settings and sourced scripts, run it in sta and return the log's text."""
    lines = [f"set {key} {tcl_word(value)}" for key, value in settings.items()]
    lines.append(f"cd {{{ROOT}}}")
    lines.append("if {[catch {")
    lines += [f"  source {{{HERE / script}}}" for script in scripts]
    lines.append("} message]} {")
    lines.append('  puts "ERROR $message"')
    lines.append("  exit 1")
    lines.append("}")
    lines.append('puts "END"')
    session = folder / f"{name}.tcl"
    session.write_text("\n".join(lines) + "\n")
    command = ["sta", "-no_init", "-no_splash", "-threads", str(SESSION_THREADS), "-exit", str(session)]
    return run_tool(command, folder / f"{name}.log", timeout)


def in_parallel(jobs):
    """Run (function, arguments) pairs, SESSIONS at a time. Every job ends before the first failure is raised."""
    with concurrent.futures.ThreadPoolExecutor(max_workers=SESSIONS) as pool:
        futures = [pool.submit(function, *arguments) for function, arguments in jobs]
        concurrent.futures.wait(futures)
        return [future.result() for future in futures]


def records(text, tag, pattern, least=1):
    """The groups of every line that starts with tag. A line with the tag that doesn't match stops the check."""
    found = []
    for line in text.splitlines():
        if line.startswith(tag + " ") or line == tag:
            match = re.fullmatch(pattern, line)
            if not match:
                raise CannotRun(f"unparsed line: {line[:200]}")
            found.append(match.groups())
    if len(found) < least:
        raise CannotRun(f"no {tag} line in the session's output")
    return found


# FLAT SESSIONS
def flat_arguments(parser):
    way = RESULTS / WAY / "base"
    top = RESULTS / TOP / "base"
    parser.add_argument("--top-netlist", type=Path, default=top / "6_final.v")
    parser.add_argument("--way-netlist", type=Path, default=way / "6_final.v")
    parser.add_argument("--top-spef", type=Path, default=top / "6_final.spef",
                        help="the top's extracted SPEF; ASAP7 has one RC set, so it serves both corners")
    parser.add_argument("--way-spef", type=Path, default=way / "6_final.spef",
                        help="the partition's extracted SPEF, read once for each instance")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")


def file_stamp(paths):
    return [[str(path), Path(path).stat().st_size, Path(path).stat().st_mtime] for path in paths]


def flat_inputs(args):
    """Check the flat inputs before any session starts, and join the boundary nets' parasitics."""
    args.top_netlist = existing(args.top_netlist, "top netlist")
    args.way_netlist = existing(args.way_netlist, "partition netlist")
    args.top_spef = existing(args.top_spef, "top SPEF")
    args.way_spef = existing(args.way_spef, "partition SPEF")
    for corner in CORNERS:
        liberty(corner, args.work)

    import flat_parasitics
    folder = args.work / "parasitics"
    stamp = folder / "stitched.json"
    wanted = file_stamp([args.top_spef, args.way_spef, HERE / "flat_parasitics.py"])
    outputs = [folder / name for name in flat_parasitics.OUTPUTS]
    if not (stamp.is_file() and json.loads(stamp.read_text()) == wanted and all(path.is_file() for path in outputs)):
        stamp.unlink(missing_ok=True)
        outputs, crossing = flat_parasitics.stitch(args.top_spef, args.way_spef, WAY_INSTANCES, folder)
        print(f"  joined {crossing} boundary nets of {args.top_spef} and {args.way_spef}")
        stamp.write_text(json.dumps(wanted))
    args.top_spef_read, args.way_spef_read, args.boundary_spef_read = outputs


def flat_settings(args, corner, mode):
    return {
        "libraries": liberty(corner, args.work),
        "top_netlist": args.top_netlist,
        "way_netlist": args.way_netlist,
        "top_spef": args.top_spef_read,
        "way_spef": args.way_spef_read,
        "boundary_spef": args.boundary_spef_read,
        "way_instances": WAY_INSTANCES,
        "sdc_files": [ROOT / sdc for sdc in MODES[mode]],
    }


def load_summary(verdict, text, corner, mode):
    """Judge what flat_load.tcl printed: the annotation and the registers without a clock."""
    (cells,), = records(text, "LOADED", r"LOADED (\d+)")
    unannotated = records(text, "UNANNOTATED", r"UNANNOTATED (none|partial) (\S+)", least=0)
    (count, partial), = records(text, "ANNOTATION", r"ANNOTATION (\d+) (\d+)")
    (unclocked,), = records(text, "UNCLOCKED", r"UNCLOCKED (\d+)")
    if int(cells) == 0:
        raise CannotRun(f"{mode} {corner}: the flat design has no cells")
    if int(count) or int(partial):
        names = ", ".join(name for _, name in unannotated)
        verdict.fail(f"{mode} {corner}: {count} loaded nets without parasitics and {partial} with loads "
                     f"missing from them" + (f" (first drivers: {names})" if names else ""))
    if int(unclocked):
        verdict.fail(f"{mode} {corner}: {unclocked} register clock pins reached by no clock")
    return int(cells)


# CLOCK ARRIVALS
def arrival_stamp(args, corner):
    """What the arrivals of a corner depend on: the inputs' and scripts' names, sizes and times."""
    paths = [args.top_netlist, args.way_netlist, args.top_spef, args.way_spef, HERE / "flat_parasitics.py"]
    paths += liberty(corner, args.work)
    paths += [ROOT / sdc for sdc in MODES["func"]]
    paths += [HERE / "flat_load.tcl", HERE / "flat_arrivals.tcl"]
    return file_stamp(paths)


def arrival_file(args, corner):
    return args.work / "arrivals" / f"{corner}.txt"


def cached_arrivals(args, corner):
    """The arrival file of a corner if it was written from the same inputs, else None."""
    target = arrival_file(args, corner)
    stamp = target.with_suffix(".json")
    if target.is_file() and stamp.is_file() and json.loads(stamp.read_text()) == arrival_stamp(args, corner):
        return target.read_text()
    return None


def arrival_settings(args, corner):
    """Settings that make a functional session write the arrivals; the old stamp goes first."""
    target = arrival_file(args, corner)
    target.parent.mkdir(parents=True, exist_ok=True)
    target.with_suffix(".json").unlink(missing_ok=True)
    return {"arrival_file": target}


def arrivals_written(args, corner):
    target = arrival_file(args, corner)
    if not target.is_file():
        raise CannotRun(f"the {corner} session wrote no {target}")
    target.with_suffix(".json").write_text(json.dumps(arrival_stamp(args, corner)))
    return target.read_text()


def clock_arrivals(args, corner):
    """Arrivals at every register clock pin of the flat design in functional mode, from a session of
    their own unless a file of the same inputs is there."""
    text = cached_arrivals(args, corner)
    if text is not None:
        return text
    settings = flat_settings(args, corner, "func")
    settings.update(arrival_settings(args, corner))
    log = sta_session(arrival_file(args, corner).parent, f"arrivals_{corner}", settings,
                      ["flat_load.tcl", "flat_arrivals.tcl"], args.timeout)
    return arrivals_written(args, corner)


def parse_arrivals(text, corner):
    """(port arrival, partition pin arrivals, register clock pins) in ps from an arrival file."""
    port = records(text, "PORT", r"PORT (\S+) (-?[\d.]+) (-?[\d.]+)")
    partitions = records(text, "PARTITION", r"PARTITION (\S+) (\d+) (-?[\d.]+) (-?[\d.]+)", least=len(WAY_INSTANCES))
    pins = records(text, "PIN", r"PIN (flop|sram|other) (\S+) (\S+) (-?[\d.]+) (-?[\d.]+)")
    (count,), = records(text, "PINS", r"PINS (\d+)")
    if len(port) != 1:
        raise CannotRun(f"{corner}: expected one clock port, found {len(port)}")
    if int(count) != len(pins):
        raise CannotRun(f"{corner}: the arrival file lists {len(pins)} pins of {count}")
    partition_pins = {name: (int(loads), float(late), float(early)) for name, loads, late, early in partitions}
    missing = [name for name in WAY_INSTANCES if name not in partition_pins]
    if missing:
        raise CannotRun(f"{corner}: no clock arrival at the partition pin of {', '.join(missing)}")
    registers = [(kind, level, pin, float(late), float(early)) for kind, level, pin, late, early in pins]
    return (float(port[0][1]), float(port[0][2])), partition_pins, registers
