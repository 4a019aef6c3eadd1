#!/usr/bin/env python3
import argparse
import fnmatch
import os
import sys
import time

from scan_shift import (INSTANCES, PARTITION, REPO, SRAM_MODELS, TOP, TOP_NETLIST, WAY_NETLIST, CheckFailed,
                        build_cell_models, need_files, need_tools, read_design, run)

RESET_CYCLES = 8  # the specification's minimum assertion
IDLE_CYCLES = 100

# PAYLOAD OUTPUTS
# Every output is a control output and is judged, except these fields, which a valid qualifies in the
# same cycle and which come from datapath registers without reset, and scan_out, which shows the last
# flop of each chain.
PARTITION_PAYLOAD = {
    "m_axi_arid": "AR payload, qualified by m_axi_arvalid",
    "m_axi_araddr": "AR payload, qualified by m_axi_arvalid",
    "m_axi_arlen": "AR payload, qualified by m_axi_arvalid",
    "m_axi_arsize": "AR payload, qualified by m_axi_arvalid",
    "m_axi_arburst": "AR payload, qualified by m_axi_arvalid",
    "m_axi_arcache": "AR payload, qualified by m_axi_arvalid",
    "m_axi_arprot": "AR payload, qualified by m_axi_arvalid",
    "tok_out_source": "qualified by tok_out_valid",
    "tok_out_way": "qualified by tok_out_valid, and void while tok_out_park is high",
    "beat_source": "qualified by beat_valid",
    "beat_seq": "qualified by beat_valid",
    "beat_data": "qualified by beat_valid",
    "scan_out": "last flop of each scan chain",
}
TOP_PAYLOAD = {
    "ret_data": "qualified by ret_valid",
    "ret_source": "qualified by ret_valid",
    "m?_axi_arid": "AR payload, qualified by mN_axi_arvalid",
    "m?_axi_araddr": "AR payload, qualified by mN_axi_arvalid",
    "m?_axi_arlen": "AR payload, qualified by mN_axi_arvalid",
    "m?_axi_arsize": "AR payload, qualified by mN_axi_arvalid",
    "m?_axi_arburst": "AR payload, qualified by mN_axi_arvalid",
    "m?_axi_arcache": "AR payload, qualified by mN_axi_arvalid",
    "m?_axi_arprot": "AR payload, qualified by mN_axi_arvalid",
    "scan_out": "last flop of each scan chain",
}

# Assertion cycle from which a top port is quiet, from the reset table of the interface specification
# (ahb_hrdata is 0 while the register port is in reset). Every other output is judged from release
# cycle 0.
QUIET_FROM = {"cmd_ready": 2, "ret_valid": 2, "ahb_hreadyout": 2, "ahb_hresp": 2, "ahb_hrdata": 2,
              "m?_axi_arvalid": 5, "m?_axi_rready": 5}

# IDLE INPUTS
# Every input not listed is held at 0.
IDLE_HIGH = ["ret_ready", "m_axi_arready", "m?_axi_arready", "ahb_hready"]


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def outputs(netlist, payload, module):
    """Control and payload outputs of a module. A payload pattern that matches no output stops the check."""
    names = [port for port, entry in netlist.ports.items() if entry["direction"] == "output"]
    stale = [pattern for pattern in payload if not any(fnmatch.fnmatchcase(name, pattern) for name in names)]
    if stale:
        raise CheckFailed(f"{module} has no output like {', '.join(stale)}")
    control = [name for name in names if not matches(name, payload)]
    return control, [name for name in names if matches(name, payload)]


def watched_signals(level, design):
    """Each watched signal, with the trace row from which it must be known and whether it is payload."""
    inner_control, inner_payload = outputs(design[PARTITION], PARTITION_PAYLOAD, PARTITION)
    if level == PARTITION:
        return ([(port, RESET_CYCLES, False) for port in inner_control]
                + [(port, RESET_CYCLES, True) for port in inner_payload])
    control, payload = outputs(design[TOP], TOP_PAYLOAD, TOP)
    signals = []
    for port in control:
        quiet = [cycle for pattern, cycle in QUIET_FROM.items() if fnmatch.fnmatchcase(port, pattern)]
        signals.append((port, quiet[0] if quiet else RESET_CYCLES, False))
    signals += [(port, RESET_CYCLES, True) for port in payload]
    instances = [name for name, cell in design[TOP].cells.items() if cell["type"] == PARTITION]
    if sorted(instances) != INSTANCES:
        raise CheckFailed(f"{TOP} holds {', '.join(sorted(instances)) or 'no'} {PARTITION} instances")
    for instance in INSTANCES:
        signals += [(f"{instance}.{port}", RESET_CYCLES, False) for port in inner_control]
    return signals


def write_testbench(path, level, ports, signals, trace_file):
    declarations = []
    connections = []
    for port, entry in ports.items():
        bits = len(entry["bits"])
        if port in ("fclk", "frst_n"):
            connections.append(f"    .{port}({port})")
        elif entry["direction"] == "input":
            value = f"{{{bits}{{1'b1}}}}" if matches(port, IDLE_HIGH) else f"{bits}'b0"
            connections.append(f"    .{port}({value})")
        else:
            declarations.append(f"  wire [{bits - 1}:0] {port};")
            connections.append(f"    .{port}({port})")
    names = [signal if "." not in signal else f"dut.{signal}" for signal, _, _ in signals]
    text = f"""`timescale 1ns / 1ps
module four_state_tb;
  reg fclk;
  reg frst_n;
  integer cycle;
  integer trace;
{chr(10).join(declarations)}

  {level} dut (
{("," + chr(10)).join(connections)}
  );

  // frst_n changes after a rising edge and the outputs are sampled before the next one, so row N
  // holds cycle N of the assertion, and row {RESET_CYCLES} + N cycle N after release.
  initial begin
    fclk = 1'b0;
    trace = $fopen("{trace_file}", "w");
    for (cycle = 0; cycle < {RESET_CYCLES + IDLE_CYCLES}; cycle = cycle + 1) begin
      frst_n = cycle >= {RESET_CYCLES};
      #4 $fdisplay(trace, "%0d{' %b' * len(names)}", cycle,
        {("," + chr(10) + "        ").join(names)});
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


def phase(row):
    return f"assertion cycle {row}" if row < RESET_CYCLES else f"release cycle {row - RESET_CYCLES}"


def check_level(level, netlists, arguments, failures):
    started = time.time()
    out_dir = os.path.join(arguments.out, level)
    os.makedirs(out_dir, exist_ok=True)
    log = os.path.join(out_dir, "tools.log")
    open(log, "w").close()
    print(f"{level}: {' '.join(netlists)}")
    try:
        design = read_design(level, netlists, arguments.flow_home, out_dir, log)
        if level not in design or PARTITION not in design:
            raise CheckFailed(f"{' '.join(netlists)} lack module {level} or {PARTITION}")
        signals = watched_signals(level, design)
        if not any(not payload for _, _, payload in signals):
            raise CheckFailed(f"{level} has no control output")
        models = build_cell_models(arguments.flow_home, out_dir, log)
        testbench = os.path.join(out_dir, "four_state_tb.v")
        trace_file = os.path.join(out_dir, "trace.txt")
        if os.path.exists(trace_file):
            os.remove(trace_file)
        write_testbench(testbench, level, design[level].ports, signals, trace_file)
        image = os.path.join(out_dir, "four_state.vvp")
        run(["iverilog", "-g2012", "-o", image, "-s", "four_state_tb", testbench, models] + SRAM_MODELS + netlists,
            log)
        run(["vvp", "-n", image], log, timeout=3600)
        need_files(trace_file)
        with open(trace_file) as text:
            rows = [line.split() for line in text if line.strip()]
        if len(rows) != RESET_CYCLES + IDLE_CYCLES or any(len(row) != len(signals) + 1 for row in rows):
            raise CheckFailed(f"{level}: the trace has {len(rows)} rows for {RESET_CYCLES + IDLE_CYCLES} cycles")
        print(f"{level}: frst_n low for {RESET_CYCLES} cycles and high for {IDLE_CYCLES}, "
              f"{sum(1 for _, _, payload in signals if not payload)} control outputs, {time.time() - started:.0f} s")

        payload_unknown = []
        for column, (signal, checked_from, payload) in enumerate(signals, start=1):
            values = [row[column] for row in rows]
            unknown = [row for row in range(checked_from, len(rows)) if set(values[row]) - set("01")]
            if payload:
                if unknown:
                    payload_unknown.append(signal)
                continue
            if unknown:
                failures.append(f"{level} {signal} is {values[unknown[0]]} in {phase(unknown[0])}, unknown in "
                                f"{len(unknown)} of {len(rows) - checked_from} cycles from {phase(checked_from)}")
                print(f"FAIL {failures[-1]}")
            else:
                known = next(row for row in range(len(rows)) if not set(values[row]) - set("01")
                             and all(not set(value) - set("01") for value in values[row:]))
                print(f"PASS {level} {signal} known from {phase(known)}")
        payload_count = sum(1 for _, _, payload in signals if payload)
        print(f"{level}: {payload_count} payload outputs not judged, {len(payload_unknown)} of them unknown "
              f"after reset: {' '.join(payload_unknown) or 'none'}")
    except CheckFailed as error:
        failures.append(f"{level}: {error}")
        print(f"FAIL {failures[-1]}")


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the final netlists.")
    parser.add_argument("--way", default=WAY_NETLIST, help="gather_way netlist")
    parser.add_argument("--top", default=TOP_NETLIST, help="gather_splitter netlist, read with the gather_way one")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME"))
    parser.add_argument("--level", choices=[PARTITION, TOP], action="append",
                        help="check this level only (default: both)")
    parser.add_argument("--out", default=os.path.join(REPO, "build", "fourstate"))
    arguments = parser.parse_args()
    started = time.time()
    failures = []
    try:
        need_tools("yosys", "iverilog", "vvp")
        levels = arguments.level or [PARTITION, TOP]
        if PARTITION in levels:
            check_level(PARTITION, [arguments.way], arguments, failures)
        if TOP in levels:
            check_level(TOP, [arguments.way, arguments.top], arguments, failures)
    except CheckFailed as error:
        failures.append(str(error))
        print(f"FAIL {error}")
    print(f"four-state: {len(failures)} failed, {time.time() - started:.0f} s")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
