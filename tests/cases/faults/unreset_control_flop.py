# deliberate test bug: the flop behind one control output of gather_way (beat_valid by default) takes
# its D input from its own output through an added inverter, so it holds its power-up value and no
# reset reaches it, and the four-state check must fail on that output.
import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\S+) (\S+)\s+\((.*?)\);$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--output", default="beat_valid")
arguments = parser.parse_args()
with open(arguments.source) as netlist:
    text = netlist.read()

drivers = {}
for match in INSTANCE.finditer(text):
    pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
    for pin in ("Y", "QN"):
        if pin in pins:
            drivers[pins[pin]] = (match, pins)

# Back from the port through buffers and inverters to the flop
net = arguments.output
while net in drivers and not drivers[net][0].group(1).startswith("SDFH"):
    match, pins = drivers[net]
    if not re.match(r"(BUF|INV|HB)", match.group(1)):
        sys.exit(f"{arguments.output} comes from {match.group(1)} {match.group(2)}, not a flop")
    net = pins["A"]
if net not in drivers:
    sys.exit(f"no flop drives {arguments.output}")
match, pins = drivers[net]

block = match.group(0).replace(f".D({pins['D']}", ".D(fault_hold ", 1)
hold = f" INVx1_ASAP7_75t_R fault_hold_inverter (.A({pins['QN']} ),\n    .Y(fault_hold));\n"
text = text[:match.start()] + block + "\n" + hold + text[match.end() + 1:]
header_end = text.index(");\n") + 3
text = text[:header_end] + " wire fault_hold;\n" + text[header_end:]
with open(arguments.target, "w") as netlist:
    netlist.write(text)
print(f"{match.group(2)} behind {arguments.output}: D moved from {pins['D']} to its own inverted QN")
