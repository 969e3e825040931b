#!/usr/bin/env python3
# Changed-logic cone of an ECO

import argparse
import json
import re
import sys

SEQUENTIAL = re.compile(r"^(sg13g2_s?df|sg13g2_dl|sg13g2_s?lgcp|RM_IHPSG13_)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="flattened patched netlist, Yosys JSON")
    parser.add_argument("--top", default="witham_bts")
    parser.add_argument("--changed", nargs="+", required=True,
                        help="instances whose modules the patch changes")
    parser.add_argument("--endpoint", action="append", required=True,
                        help="register whose data input the patch changes, REGISTER[HIGH:LOW]")
    parser.add_argument("--prefix", default="level_mask")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.netlist))["modules"][args.top]
    cells = design["cells"]

    # Index drivers and public names of every bit
    driver = {}
    for name, cell in cells.items():
        for pin, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][pin]:
                    driver[bit] = (name, pin)
    for port, item in design["ports"].items():
        if item["direction"] == "input":
            for index, bit in enumerate(item["bits"]):
                driver[bit] = ("port", f"{port}[{index}]" if len(item["bits"]) > 1 else port)
    public = {}
    for name, item in design["netnames"].items():
        if item["hide_name"]:
            continue
        bits = item["bits"]
        for index, bit in enumerate(bits):
            label = f"{name}[{index + item.get('offset', 0)}]" if len(bits) > 1 else name
            if bit not in public or label.count("/") < public[bit].count("/"):
                public[bit] = label

    # Expand the endpoint registers
    endpoints = []
    for text in args.endpoint:
        match = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", text)
        if not match:
            sys.exit(f"cone: cannot read endpoint {text}")
        base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        for index in range(low, high + 1):
            register = f"{base}[{index}]"
            found = [name for name in cells if name.split("$")[0] == register]
            if len(found) != 1:
                sys.exit(f"cone: register {register} matches {len(found)} cells")
            endpoints.append((register, found[0]))

    def changed(name):
        if "/" not in name:
            return True
        return any(name.startswith(instance + "/") for instance in args.changed)

    # Walk each data input back to registers, ports and unchanged modules
    copied = {}
    new_nets = {}
    leaves = {}
    order = []

    def reference(bit):
        if bit in ("0", "1"):
            sys.exit("cone: a constant reaches the cone; tie cells expected")
        if bit in new_nets:
            return new_nets[bit]
        source, pin = driver.get(bit, (None, None))
        if source is None:
            sys.exit(f"cone: bit {bit} ({public.get(bit)}) has no driver")
        if source == "port":
            leaves[bit] = f"port {pin}"
            return leaves[bit]
        cell = cells[source]
        if SEQUENTIAL.match(cell["type"]):
            leaves[bit] = f"register {source.split('$')[0]} {pin}"
            return leaves[bit]
        if not changed(source):
            if bit not in public:
                sys.exit(f"cone: unnamed net from unchanged cell {source}")
            leaves[bit] = f"net {public[bit]}"
            return leaves[bit]
        # Take synthesis buffers as wires, as the floorplan step does
        if cell["type"].startswith("sg13g2_buf_"):
            return reference(cell["connections"]["A"][0])
        copy(source)
        return new_nets[bit]

    def copy(source):
        if source in copied:
            return
        cell = cells[source]
        index = len(copied)
        hierarchy = source.rsplit("/", 1)[0] + "/" if "/" in source else ""
        copied[source] = f"{hierarchy}{args.prefix}_{index}"
        for pin, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][pin]:
                    new_nets[bit] = f"new {hierarchy}{args.prefix}_net_{len(new_nets)}"
        pins = {}
        for pin, direction in sorted(cell["port_directions"].items()):
            if direction == "input":
                pins[pin] = reference(cell["connections"][pin][0])
        for pin, direction in cell["port_directions"].items():
            if direction == "output":
                pins[pin] = new_nets[cell["connections"][pin][0]]
        order.append((copied[source], cell["type"], source, pins))

    roots = []
    for register, name in endpoints:
        roots.append((register, reference(cells[name]["connections"]["D"][0])))

    # Write the patch, one Tcl list a line
    with open(args.out, "w") as channel:
        channel.write(f"# Generated by eco/cone.py from {args.netlist}\n")
        for instance, master, source, pins in order:
            channel.write("cell {%s} %s {%s} {%s}\n" % (
                instance, master, source,
                " ".join("%s {%s}" % (pin, net) for pin, net in sorted(pins.items()))))
        for register, net in roots:
            channel.write("endpoint {%s} D {%s}\n" % (register, net))
    print(f"cone: {len(endpoints)} endpoints, {len(order)} cells copied, "
          f"{len(set(leaves.values()))} leaf nets")
    kinds = {}
    for leaf in set(leaves.values()):
        kinds.setdefault(leaf.split()[0], []).append(leaf.split()[1])
    for kind, names in sorted(kinds.items()):
        print(f"cone: {len(names)} {kind} leaves, such as {sorted(names)[0]}")


if __name__ == "__main__":
    main()
