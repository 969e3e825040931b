# Scan chain netlist editor

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("action", choices=["swap", "bypass"])
parser.add_argument("--chains", type=int, nargs="+", required=True)
parser.add_argument("--position", type=int, required=True)
arguments = parser.parse_args()

with open(arguments.netlist) as channel:
    text = channel.read()

# Find every instance with its pin connections and their places in the text
instance_pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
flops = {}
buffers = {}
for instance in instance_pattern.finditer(text):
    cell, name = instance.group(1), instance.group(2)
    pins = {}
    for pin in pin_pattern.finditer(instance.group(3)):
        pins[pin.group(1)] = (pin.group(2), instance.start(3) + pin.start(2), instance.start(3) + pin.end(2))
    if cell.startswith("sg13g2_sdf"):
        flops[name] = pins
    elif re.match(r"sg13g2_(buf|dlygate)", cell):
        buffers[name] = pins
print(f"scan chain edit: {len(flops)} scan flops, {len(buffers)} buffers in {arguments.netlist}")

# Index scan data inputs and buffer inputs by net
scan_loads = {}
for name, pins in flops.items():
    if "SCD" in pins:
        scan_loads.setdefault(pins["SCD"][0], []).append(name)
buffer_loads = {}
for name, pins in buffers.items():
    if "A" in pins and "X" in pins:
        buffer_loads.setdefault(pins["A"][0], []).append(pins["X"][0])


# Find the flops whose scan input a net reaches through buffers
def next_flops(net):
    found = []
    nets = [net]
    while nets:
        current = nets.pop()
        found += scan_loads.get(current, [])
        nets += buffer_loads.get(current, [])
    return found


# Trace a chain from its scan_in port
def trace(chain):
    order = []
    net = f"scan_in[{chain}]"
    while len(order) <= len(flops):
        following = next_flops(net)
        if not following:
            return order
        if len(following) > 1:
            sys.exit(f"scan chain edit: chain {chain} forks after {len(order)} flops")
        order.append(following[0])
        net = flops[following[0]]["Q"][0]
    sys.exit(f"scan chain edit: chain {chain} loops")


# Collect the edits as text replacements
edits = []
position = arguments.position
chosen = []
for chain in arguments.chains:
    order = trace(chain)
    print(f"scan chain edit: chain {chain} traced, {len(order)} flops")
    if position + 1 >= len(order):
        sys.exit(f"scan chain edit: chain {chain} has no flop at position {position + 1}")
    chosen.append(order)
if arguments.action == "swap":
    if len(chosen) != 2:
        sys.exit("scan chain edit: swap takes two chains")
    first, second = (flops[order[position]]["SCD"] for order in chosen)
    edits = [(first[1], first[2], second[0]), (second[1], second[2], first[0])]
    print(f"scan chain edit: swapped the scan inputs of {chosen[0][position]} and {chosen[1][position]}")
else:
    for order in chosen:
        skipped = flops[order[position]]["SCD"]
        following = flops[order[position + 1]]["SCD"]
        edits.append((following[1], following[2], skipped[0]))
        print(f"scan chain edit: bypassed {order[position]}")

# Write the edited netlist, ending each escaped name with its space
for start, end, net in sorted(edits, reverse=True):
    if net.startswith("\\"):
        net += " "
    text = text[:start] + net + text[end:]
with open(arguments.output, "w") as channel:
    channel.write(text)
