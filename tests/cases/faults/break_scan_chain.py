# deliberate test bug: one scan flop in the middle of a chain takes its scan input from its own D net
# (--mode break) or through an added inverter (--mode invert), so the scan shift check must fail on that chain.
import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\S+) (\S+)\s+\((.*?)\);$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--mode", choices=["break", "invert"], default="break")
arguments = parser.parse_args()
with open(arguments.source) as netlist:
    text = netlist.read()

flops = {}
for match in INSTANCE.finditer(text):
    if match.group(1).startswith("SDFH"):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        flops[match.group(2)] = (match, pins)
driven_by_flop = {pins["QN"] for _, pins in flops.values() if "QN" in pins}
linked = sorted(name for name, (_, pins) in flops.items() if pins.get("SI") in driven_by_flop)
if not linked:
    sys.exit("no scan flop takes its scan input straight from another")

name = linked[len(linked) // 2]
match, pins = flops[name]
if arguments.mode == "break":
    new_input = pins["D"]
    extra = ""
else:
    new_input = "fault_scan_inverted"
    extra = f" INVx1_ASAP7_75t_R fault_scan_inverter (.A({pins['SI']} ),\n    .Y(fault_scan_inverted));\n"
block = match.group(0).replace(f".SI({pins['SI']}", f".SI({new_input} ", 1)
text = text[:match.start()] + block + "\n" + extra + text[match.end() + 1:]
if extra:
    header_end = text.index(");\n") + 3
    text = text[:header_end] + " wire fault_scan_inverted;\n" + text[header_end:]
with open(arguments.target, "w") as netlist:
    netlist.write(text)
print(f"{name}: SI moved from {pins['SI']} to {new_input}")
