#!/usr/bin/env python3
# ============================================================================
# eco_cones.py: fan-in cones of changed registers for a layout ECO
# ============================================================================
"""Write the logic that feeds the D pins of the named registers in a new
netlist as a Tcl list, for the layout's ECO stage to copy into a routed
database.

A cone ends at register, latch, clock gate and macro outputs and at input
ports, which keep their names between the two netlists. Every gate inside it
becomes a new cell named PREFIX<number>, and every net inside it a new net.

    eco_cones.py --netlist synth.v --lef cells.lef ... --register RTL_NAME ...
                 --prefix eco_f2_ --out cones.tcl [--report cones.rpt]
"""

import argparse
import collections
import re
import sys

# cells whose outputs end a cone
BOUNDARY = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fake)")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", re.M)


def fail(message):
    print(f"eco_cones: {message}", file=sys.stderr)
    sys.exit(1)


def read_lef_directions(paths):
    """MACRO -> {PIN: DIRECTION}."""
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


def bare(name):
    """Escaped Verilog identifier without its backslash."""
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    module = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, re.S)
    if not module:
        fail(f"{path}: no module")
    body = module.group(1)

    inputs = set()
    for kind, _, msb, lsb, names in PORT.findall(body):
        for name in (word.strip() for word in names.split(",")):
            if not name or kind != "input":
                continue
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    inputs.add(f"{name}[{bit}]")
            else:
                inputs.add(name)

    instances = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        connections = {}
        for pin, net in PIN.findall(pins):
            if net.startswith("{"):
                # a bus, most significant bit first
                bits = [" ".join(bit.split()) for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            elif net:
                connections[pin] = " ".join(net.split())
        instances[bare(name)] = (master, connections)
    if not instances:
        fail(f"{path}: no instances")
    return inputs, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--register", action="append", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    inputs, instances = read_netlist(args.netlist)

    # driver of every net
    driver = {}
    for name, (master, connections) in instances.items():
        if master not in directions:
            fail(f"{name}: cell {master} is in no LEF")
        for pin, net in connections.items():
            direction = directions[master].get(pin)
            if direction is None:
                fail(f"{name}: {master} has no pin {pin}")
            if direction == "OUTPUT":
                if net in driver:
                    fail(f"net {net} has two drivers")
                driver[net] = (name, pin)

    # walk back from each D pin
    cone = []
    in_cone = set()
    leaves = {}
    targets = []
    for rtl_name in args.register:
        # synthesis names a register after the RTL, with a suffix after '$'
        found = [name for name in instances if name == rtl_name or name.startswith(rtl_name + "$")]
        if len(found) != 1:
            fail(f"register {rtl_name} matches {len(found)} instances of {args.netlist}")
        register = found[0]
        master, connections = instances[register]
        if not BOUNDARY.match(master) or "D" not in connections:
            fail(f"{register} ({master}) is not a register with a D pin")
        targets.append((register, connections["D"]))
        stack = [connections["D"]]
        while stack:
            net = stack.pop()
            if net in leaves or net in in_cone:
                continue
            if net in inputs:
                leaves[net] = ("port", net)
                continue
            if net not in driver:
                fail(f"net {net} has no driver")
            name, pin = driver[net]
            master, connections = instances[name]
            if BOUNDARY.match(master):
                leaves[net] = ("pin", name, pin)
                continue
            in_cone.add(net)
            if name in (entry[0] for entry in cone):
                continue
            cone.append((name, master, connections))
            for pin_name, pin_net in connections.items():
                if directions[master][pin_name] == "INPUT":
                    stack.append(pin_net)

    # new names, in the order of the netlist
    order = {name: index for index, name in enumerate(instances)}
    cone.sort(key=lambda entry: order[entry[0]])
    new_cell = {name: f"{args.prefix}{index}" for index, (name, _, _) in enumerate(cone)}
    new_net = {}
    for name, master, connections in cone:
        for pin, net in connections.items():
            if net in in_cone and net not in new_net:
                new_net[net] = f"{args.prefix}net_{len(new_net)}"

    def endpoint(net):
        if net in new_net:
            return f"{{new {new_net[net]}}}"
        leaf = leaves[net]
        if leaf[0] == "port":
            return f"{{port {{{leaf[1]}}}}}"
        return f"{{pin {{{leaf[1]}}} {leaf[2]}}}"

    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/eco_cones.py from {args.netlist}; do not edit.\n")
        out.write("# cells: {name master {pin endpoint ...}}; endpoint: {new NET} {pin INST PIN} {port NAME}\n")
        out.write("set eco_cells {\n")
        for name, master, connections in cone:
            pins = " ".join(f"{pin} {endpoint(net)}" for pin, net in sorted(connections.items()))
            out.write(f"  {{{new_cell[name]} {master} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for register, net in targets:
            out.write(f"  {{{{{register}}} D {endpoint(net)}}}\n")
        out.write("}\n")

    counts = collections.Counter(master for _, master, _ in cone)
    lines = [f"registers   {len(targets)}", f"cells       {len(cone)}", f"new nets    {len(new_net)}",
             f"leaf nets   {len(leaves)} ({sum(1 for leaf in leaves.values() if leaf[0] == 'port')} ports)"]
    lines += [f"  {master:28s} {count}" for master, count in sorted(counts.items())]
    report = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as out:
            out.write(report)
    sys.stdout.write(report)


if __name__ == "__main__":
    main()
