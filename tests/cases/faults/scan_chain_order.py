# deliberate test bug: restitches the scan chains of a netlist so that every chain still shifts, but
# ten flops move from one chain to another (--mode balance), or the first chain's last flop feeds the
# second chain's first flop, which joins the two (--mode count). The scan shift check must fail on the
# chain balance or on the chain count.
import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\S+) (\S+)\s+\((.*?)\);$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
MOVED = 10

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--mode", choices=["balance", "count"], default="balance")
arguments = parser.parse_args()
with open(arguments.source) as netlist:
    text = netlist.read()

# CHAINS
# Buffers on the scan path are followed back to the flop that drives them.
flops = {}
buffered = {}
for match in INSTANCE.finditer(text):
    pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
    if match.group(1).startswith("SDFH"):
        flops[match.group(2)] = {"match": match, "pins": pins}
    elif re.match(r"(BUFx|HB\dx)", match.group(1)) and "A" in pins and "Y" in pins:
        buffered[pins["Y"]] = pins["A"]
by_output = {flop["pins"]["QN"]: name for name, flop in flops.items()}


def source(net):
    while net not in by_output and net in buffered:
        net = buffered[net]
    return by_output.get(net)


after = {}
for name, flop in flops.items():
    before = source(flop["pins"]["SI"])
    if before is not None:
        after[before] = name
heads = sorted(name for name, flop in flops.items() if source(flop["pins"]["SI"]) is None)
chains = []
for head in heads:
    chain = [head]
    while chain[-1] in after and len(chain) <= len(flops):
        chain.append(after[chain[-1]])
    chains.append(chain)
chains.sort(key=lambda chain: flops[chain[0]]["pins"]["SI"])
if len(chains) < 2 or min(len(chain) for chain in chains) < 3 * MOVED:
    sys.exit(f"{len(chains)} chains found, too few or too short")

# NEW SCAN INPUTS
new_inputs = {}
first, second = chains[0], chains[1]
if arguments.mode == "balance":
    start = len(first) // 2
    run = first[start:start + MOVED]
    new_inputs[first[start + MOVED]] = flops[first[start - 1]]["pins"]["QN"]
    middle = len(second) // 2
    new_inputs[run[0]] = flops[second[middle - 1]]["pins"]["QN"]
    new_inputs[second[middle]] = flops[run[-1]]["pins"]["QN"]
    summary = f"{MOVED} flops from {run[0]} on moved to the chain of {second[0]}"
else:
    new_inputs[second[0]] = flops[first[-1]]["pins"]["QN"]
    summary = f"{second[0]} takes its scan input from {first[-1]}, the end of the chain of {first[0]}"

# REWRITE
pieces = []
last = 0
for name, flop in sorted(flops.items(), key=lambda item: item[1]["match"].start()):
    if name not in new_inputs:
        continue
    match = flop["match"]
    block = match.group(0).replace(f".SI({flop['pins']['SI']}", f".SI({new_inputs[name]} ", 1)
    pieces += [text[last:match.start()], block]
    last = match.end()
pieces.append(text[last:])
with open(arguments.target, "w") as netlist:
    netlist.write("".join(pieces))
print(summary)
