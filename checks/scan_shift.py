#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(REPO, "build", "flow", "results", "asap7")
WAY_NETLIST = os.path.join(RESULTS, "gather_way", "base", "6_final.v")
TOP_NETLIST = os.path.join(RESULTS, "gather_splitter", "base", "6_final.v")
SRAM_MODELS = [os.path.join(REPO, "tb", "models", name) for name in ("fakeram_256x128.sv", "fakeram7_64x28.sv")]
LIBRARY_GROUPS = ["AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz",
                  "OA_{vt}_TT_nldm_211120.lib.gz", "SEQ_{vt}_TT_nldm_220123.lib",
                  "SIMPLE_{vt}_TT_nldm_211120.lib.gz"]

SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")

PARTITION = "gather_way"
TOP = "gather_splitter"
INSTANCES = ["u_way0", "u_way1", "u_way2", "u_way3"]
LEVEL_CHAINS = 8
TOP_CHAINS = LEVEL_CHAINS * (1 + len(INSTANCES))
MARGIN_CYCLES = 64
CHAIN_SPREAD = 2  # flops between the longest and the shortest chain of a level, as the flow stitches them
TOOL_TIMEOUT_S = 1800
SIMULATION_TIMEOUT_S = 3600


class CheckFailed(Exception):
    pass


def run(command, log, timeout=TOOL_TIMEOUT_S):
    with open(log, "a") as output:
        output.write("$ " + " ".join(command) + "\n")
        output.flush()
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise CheckFailed(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise CheckFailed(f"{command[0]} ran past {timeout} s")
    if result.returncode != 0:
        raise CheckFailed(f"{command[0]} stopped with code {result.returncode}, see {log}")


def need_tools(*tools):
    for tool in tools:
        if shutil.which(tool) is None:
            raise CheckFailed(f"{tool} is not installed")


def need_files(*paths):
    for path in paths:
        if not os.path.isfile(path):
            raise CheckFailed(f"missing file {path}")


# KIT MODELS
def liberty_files(flow_home):
    if not flow_home:
        raise CheckFailed("FLOW_HOME is not set")
    library_dir = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    libraries = [os.path.join(library_dir, "asap7sc7p5t_" + group.format(vt=vt))
                 for vt in ("RVT", "LVT", "SLVT") for group in LIBRARY_GROUPS]
    need_files(*libraries)
    return libraries


# Yosys leaves the integrated clock gates out of its Liberty models, so their latch is written here.
CLOCK_GATE_MODEL = """
module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def build_cell_models(flow_home, out_dir, log):
    libraries = liberty_files(flow_home)
    models = os.path.join(out_dir, "cells.v")
    script = "".join(f"read_liberty -ignore_miss_func -overwrite {library}; " for library in libraries)
    run(["yosys", "-q", "-p", f"{script}opt_clean; write_verilog -noattr {models}"], log)
    gates = set()
    for library in libraries:
        if library.endswith(".lib"):
            with open(library) as text:
                gates.update(re.findall(r"cell\s*\(\s*\"?(ICGx\w+?)\"?\s*\)", text.read()))
    if not gates:
        raise CheckFailed("no clock gate cell found in the kit's Liberty")
    with open(models, "a") as output:
        for gate in sorted(gates):
            output.write(CLOCK_GATE_MODEL.format(name=gate))
    return models


# NETLIST
class Netlist:
    """One module of the design as Yosys reads it, with its loads and output ports by net bit."""

    def __init__(self, module):
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.loads = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "input":
                    for index, bit in enumerate(bits):
                        self.loads.setdefault(bit, []).append((name, pin, index))
        self.outputs = {}
        for port, entry in self.ports.items():
            if entry["direction"] == "output":
                for index, bit in enumerate(entry["bits"]):
                    self.outputs.setdefault(bit, []).append((port, index))

    def width(self, port):
        return len(self.ports[port]["bits"]) if port in self.ports else 0

    def scan_flops(self):
        return [name for name, cell in self.cells.items() if SCAN_FLOP.match(cell["type"])]


def read_design(top, netlists, flow_home, out_dir, log):
    need_files(*netlists, *SRAM_MODELS)
    script = "".join(f"read_liberty -lib {library}; " for library in liberty_files(flow_home))
    script += f"read_verilog -sv -lib {' '.join(SRAM_MODELS)}; read_verilog {' '.join(netlists)}; "
    design = os.path.join(out_dir, f"{top}.json")
    run(["yosys", "-q", "-p", f"{script}hierarchy -check -top {top}; write_json {design}"], log)
    with open(design) as text:
        modules = json.load(text)["modules"]
    return {name: Netlist(modules[name]) for name in (PARTITION, TOP) if name in modules}


# CHAIN TRACE
def scan_stops(netlist, bit):
    """Scan inputs, partition scan inputs and scan_out bits reached from a net through buffers and inverters."""
    stops = []
    pending = [(bit, 0)]
    while pending:
        bit, inversion = pending.pop()
        for port, index in netlist.outputs.get(bit, []):
            if port == "scan_out":
                stops.append(("port", (port, index), inversion))
        for name, pin, index in netlist.loads.get(bit, []):
            cell = netlist.cells[name]
            if pin == "A" and (BUFFER.match(cell["type"]) or INVERTER.match(cell["type"])):
                pending.append((cell["connections"]["Y"][0], inversion ^ bool(INVERTER.match(cell["type"]))))
            elif pin == "SI" and SCAN_FLOP.match(cell["type"]):
                stops.append(("flop", name, inversion))
            elif pin == "scan_in" and cell["type"] == PARTITION:
                stops.append(("partition", (name, index), inversion))
    return stops


def trace_chains(netlist, chain_count, inner_chains, problems):
    """Each chain as a dict of members, flop count and inverters on its scan path, or None."""
    chains = []
    owner = {}
    for chain in range(chain_count):
        bit = netlist.ports["scan_in"]["bits"][chain]
        members, length, inverters = [], 0, 0
        where = f"scan_in[{chain}]"
        found = None
        while True:
            stops = scan_stops(netlist, bit)
            if len(stops) != 1:
                reached = ", ".join(describe(stop) for stop in stops) or "nothing"
                problems.append(f"chain {chain}: the scan path from {where} reaches {reached}")
                break
            kind, stop, inversion = stops[0]
            inverters += inversion
            if kind == "port":
                if stop != ("scan_out", chain):
                    problems.append(f"chain {chain} ends at {stop[0]}[{stop[1]}]")
                else:
                    found = {"members": members, "length": length, "inverters": inverters}
                break
            if kind == "flop":
                if stop in owner:
                    problems.append(f"chain {chain}: {stop} is already on chain {owner[stop]}")
                    break
                owner[stop] = chain
                members.append(stop)
                length += 1
                bit = netlist.cells[stop]["connections"]["QN"][0]
                where = stop
                continue
            instance, index = stop
            if stop in owner:
                problems.append(f"chain {chain}: {instance} chain {index} is already on chain {owner[stop]}")
                break
            owner[stop] = chain
            inner = inner_chains[index] if inner_chains else None
            if inner is None:
                problems.append(f"chain {chain} runs into {instance} chain {index}, which did not trace")
                break
            members.append((instance, index))
            length += inner["length"]
            inverters += inner["inverters"]
            bit = netlist.cells[instance]["connections"]["scan_out"][index]
            where = f"{instance} scan_out[{index}]"
        chains.append(found)
    passes = [stop for stop in owner if isinstance(stop, tuple)]
    if inner_chains is not None:
        partitions = [name for name, cell in netlist.cells.items() if cell["type"] == PARTITION]
        unused = [f"{name} chain {index}" for name in sorted(partitions) for index in range(len(inner_chains))
                  if (name, index) not in passes]
        if unused:
            problems.append(f"{len(unused)} partition chains are on no chain of the level, first {unused[0]}")
    outside = [name for name in netlist.scan_flops() if name not in owner]
    if outside:
        problems.append(f"{len(outside)} scan flops are on no chain, first {outside[0]}")
    return chains


def describe(stop):
    kind, where, _ = stop
    if kind == "flop":
        return where
    return f"{where[0]}[{where[1]}]" if kind == "port" else f"{where[0]} scan_in[{where[1]}]"


def reset_first_stages(netlist):
    """Scan flops whose D input is frst_n through buffers and inverters alone."""
    stages = set()
    pending = list(netlist.ports["frst_n"]["bits"])
    seen = set()
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for name, pin, _ in netlist.loads.get(bit, []):
            cell = netlist.cells[name]
            if pin == "A" and (BUFFER.match(cell["type"]) or INVERTER.match(cell["type"])):
                pending.append(cell["connections"]["Y"][0])
            elif pin == "D" and SCAN_FLOP.match(cell["type"]):
                stages.add(name)
    return stages


def structure(level, netlist, chain_count, inner_chains, report):
    problems = []
    for port in ("scan_in", "scan_out"):
        if netlist.width(port) != chain_count:
            problems.append(f"{port} has {netlist.width(port)} bits for {chain_count} chains")
    if problems or "frst_n" not in netlist.ports:
        for problem in problems or ["has no frst_n port"]:
            report("FAIL", f"{level} {problem}")
        return [None] * chain_count
    chains = trace_chains(netlist, chain_count, inner_chains, problems)

    # Partition chains at the top
    # Chains 8 + 8N to 15 + 8N run through chains 0 to 7 of u_wayN alone, and chains 0 to 7 hold spine
    # flops alone.
    if level == TOP:
        for chain, found in enumerate(chains):
            if found is None:
                continue
            passes = [member for member in found["members"] if isinstance(member, tuple)]
            if chain < LEVEL_CHAINS:
                expected = []
            else:
                expected = [(INSTANCES[chain // LEVEL_CHAINS - 1], chain % LEVEL_CHAINS)]
            if passes != expected or (expected and len(found["members"]) != 1):
                through = ", ".join(f"{name} chain {index}" for name, index in passes) or "no partition"
                problems.append(f"chain {chain} runs through {through} and "
                                f"{len(found['members']) - len(passes)} spine flops")

    # Inversion
    # Every flop inverts, because the kit's scan flop has only QN, and nothing else on the path may.
    for chain, found in enumerate(chains):
        if found and found["inverters"] % 2:
            polarity = "inverting" if found["length"] % 2 else "non-inverting"
            problems.append(f"chain {chain} has an odd number of inverters on its scan path, "
                            f"so it is not {polarity} as {found['length']} flops make it")

    # Count and balance
    # The level's own chains (all of the partition's, the spine's eight at the top) differ by at most
    # CHAIN_SPREAD flops.
    own = [found["length"] for chain, found in enumerate(chains)
           if found and (level == PARTITION or chain < LEVEL_CHAINS)]
    traced = sum(1 for found in chains if found)
    if traced != chain_count:
        problems.append(f"{traced} of {chain_count} chains traced from scan_in to scan_out")
    if own and max(own) - min(own) > CHAIN_SPREAD:
        problems.append(f"chains of {min(own)} to {max(own)} flops differ by more than {CHAIN_SPREAD}")

    # Reset stages
    # A chain end drives the scan-out path as a second load, which a synchronizer's first stage must not have.
    first_stages = reset_first_stages(netlist)
    if not first_stages:
        problems.append("no flop captures frst_n")
    for chain, found in enumerate(chains):
        if found and found["members"] and found["members"][-1] in first_stages:
            problems.append(f"chain {chain} ends on {found['members'][-1]}, the first stage of frst_n")

    for problem in problems:
        report("FAIL", f"{level} {problem}")
    return chains


# SHIFT SIMULATION
def write_testbench(path, level, netlist, patterns, trace_file):
    chain_count = len(patterns)
    cycles = len(patterns[0])
    declarations = []
    connections = []
    for port, entry in netlist.ports.items():
        bits = len(entry["bits"])
        if port in ("fclk", "scan_en", "scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif entry["direction"] == "input":
            connections.append(f"    .{port}({bits}'b0)")
        else:
            declarations.append(f"  wire [{bits - 1}:0] {port};")
            connections.append(f"    .{port}({port})")
    rows = "\n".join(f"    pattern[{cycle}] = {chain_count}'b"
                     + "".join(patterns[chain][cycle] for chain in reversed(range(chain_count))) + ";"
                     for cycle in range(cycles))
    text = f"""`timescale 1ns / 1ps
module scan_shift_tb;
  reg fclk;
  reg scan_en;
  reg [{chain_count - 1}:0] scan_in;
  wire [{chain_count - 1}:0] scan_out;
  reg [{chain_count - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer trace;
{chr(10).join(declarations)}

  {level} dut (
{("," + chr(10)).join(connections)}
  );

  // A bit is applied after a rising edge and scan_out is sampled before the next one, so a chain
  // of N flops shows the bit of cycle t in cycle t + N.
  initial begin
{rows}
    fclk = 1'b0;
    scan_en = 1'b1;
    trace = $fopen("{trace_file}", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #4 $fdisplay(trace, "%b", scan_out);
      #1 fclk = 1'b1;
      #5 fclk = 1'b0;
    end
    $fclose(trace);
    $finish;
  end
endmodule
"""
    with open(path, "w") as output:
        output.write(text)


def explain(observed, patterns, lags):
    """The chain, delay and polarity whose pattern gives the observed bits, if any."""
    flipped = {"0": "1", "1": "0"}
    for source, bits in enumerate(patterns):
        inverse = "".join(flipped[bit] for bit in bits)
        for lag in range(lags):
            for polarity, reference in ((0, bits), (1, inverse)):
                if observed[lag:] == reference[:len(bits) - lag]:
                    return f"chain {source}'s bits after {lag} cycles, {'inverted' if polarity else 'true'}"
    return "no chain's bits at any delay"


def simulate(level, netlists, netlist, chains, models, out_dir, log, report):
    started = time.time()
    chain_count = len(chains)
    cycles = max([found["length"] for found in chains if found], default=0) + MARGIN_CYCLES
    generator = random.Random(7)
    patterns = ["".join(generator.choice("01") for _ in range(cycles)) for _ in range(chain_count)]
    testbench = os.path.join(out_dir, f"{level}_tb.v")
    trace_file = os.path.join(out_dir, f"{level}_scan_out.txt")
    if os.path.exists(trace_file):
        os.remove(trace_file)
    write_testbench(testbench, level, netlist, patterns, trace_file)
    image = os.path.join(out_dir, f"{level}.vvp")
    run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", testbench, models] + SRAM_MODELS + netlists,
        log)
    run(["vvp", "-n", image], log, timeout=SIMULATION_TIMEOUT_S)
    need_files(trace_file)
    with open(trace_file) as text:
        rows = [line.strip() for line in text if line.strip()]
    if len(rows) != cycles or any(len(row) != chain_count for row in rows):
        raise CheckFailed(f"{level}: the scan_out trace has {len(rows)} rows for {cycles} cycles")
    print(f"{level}: {cycles} shift cycles simulated in {time.time() - started:.0f} s")
    lags = cycles - MARGIN_CYCLES // 2

    for chain, found in enumerate(chains):
        observed = "".join(row[chain_count - 1 - chain] for row in rows)
        label = f"{level} chain {chain} (scan_in[{chain}] to scan_out[{chain}])"
        if found is None:
            report("FAIL", f"{label} did not trace, and shifts out {explain(observed, patterns, lags)}")
            continue
        length = found["length"]
        polarity = "inverted" if length % 2 else "true"
        expected = patterns[chain][:cycles - length]
        if length % 2:
            expected = expected.translate(str.maketrans("01", "10"))
        shifted = observed[length:]
        unknown = [cycle for cycle, bit in enumerate(shifted, start=length) if bit not in "01"]
        if unknown:
            report("FAIL", f"{label}: {shifted[unknown[0] - length]} at scan_out from cycle {unknown[0]}"
                           f" ({len(unknown)} cycles), expected {length} flops {polarity}")
        elif shifted != expected:
            report("FAIL", f"{label}: expected its bits after {length} cycles {polarity}, "
                           f"it shifts out {explain(observed, patterns, lags)}")
        else:
            report("PASS", f"{label}: {length} flops, {polarity}")


def check_level(level, netlists, chain_count, arguments, results, inner_chains=None):
    def report(verdict, text):
        results.append(verdict)
        print(f"{verdict} {text}", flush=True)

    out_dir = os.path.join(arguments.out, level)
    os.makedirs(out_dir, exist_ok=True)
    log = os.path.join(out_dir, "tools.log")
    open(log, "w").close()
    print(f"{level}: {' '.join(netlists)}")
    try:
        design = read_design(level, netlists, arguments.flow_home, out_dir, log)
        if level not in design or (level == TOP and PARTITION not in design):
            raise CheckFailed(f"{' '.join(netlists)} lack module {level} or {PARTITION}")
        if level == TOP:
            inner_chains = structure(PARTITION, design[PARTITION], LEVEL_CHAINS, None, lambda *_: None)
        chains = structure(level, design[level], chain_count, inner_chains, report)
        lengths = [found["length"] for found in chains if found]
        spine = [found["length"] for found in chains[:LEVEL_CHAINS] if found]
        print(f"{level}: {len(lengths)} of {chain_count} chains traced, "
              f"{min(lengths, default=0)} to {max(lengths, default=0)} flops, "
              f"{min(spine, default=0)} to {max(spine, default=0)} in chains 0 to 7, "
              f"{len(design[level].scan_flops())} scan flops in {level} itself")
        models = build_cell_models(arguments.flow_home, out_dir, log)
        simulate(level, netlists, design[level], chains, models, out_dir, log, report)
    except CheckFailed as error:
        report("FAIL", f"{level}: {error}")
    except Exception as error:
        report("FAIL", f"{level}: cannot run: {type(error).__name__}: {error}")


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain in the final netlists.")
    parser.add_argument("--way", default=WAY_NETLIST, help="gather_way netlist")
    parser.add_argument("--top", default=TOP_NETLIST, help="gather_splitter netlist, read with the gather_way one")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME"))
    parser.add_argument("--level", choices=[PARTITION, TOP], action="append",
                        help="check this level only (default: both)")
    parser.add_argument("--out", default=os.path.join(REPO, "build", "scan"))
    arguments = parser.parse_args()
    started = time.time()
    results = []
    try:
        need_tools("yosys", "iverilog", "vvp")
        levels = arguments.level or [PARTITION, TOP]
        if PARTITION in levels:
            check_level(PARTITION, [arguments.way], LEVEL_CHAINS, arguments, results)
        if TOP in levels:
            check_level(TOP, [arguments.way, arguments.top], TOP_CHAINS, arguments, results)
    except CheckFailed as error:
        results.append("FAIL")
        print(f"FAIL {error}")
    failures = results.count("FAIL")
    print(f"scan shift: {len(results) - failures} passed, {failures} failed, {time.time() - started:.0f} s")
    sys.exit(1 if failures or not results else 0)


if __name__ == "__main__":
    main()
