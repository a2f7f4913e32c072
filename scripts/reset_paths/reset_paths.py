#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

# One register that takes an asynchronously asserted reset copy as data, and that this reset does not
# clear, can load part of a cycle's update when the reset falls between two of its input paths. The
# check walks the gate-level netlist forward from the named registers' outputs through combinational
# cells, stops at every register, clock gate, macro and output port, and fails on any that the allowed
# patterns leave out.

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


def read_lef(paths):
    """pin directions of every cell, and the cells that are macros or clocked"""
    directions = {}
    stops = set()
    for path in paths:
        cell = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = words[1]
                    directions[cell] = {}
                elif cell and words[0] == "CLASS" and words[1] in ("BLOCK", "RING", "PAD"):
                    stops.add(cell)
                elif cell and words[0] == "PIN":
                    pin = words[1]
                    if pin in ("CLK", "GCLK"):
                        stops.add(cell)
                elif cell and pin and words[0] == "DIRECTION":
                    directions[cell][pin] = words[1]
                elif cell and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif cell and words[0] == "END" and len(words) > 1 and words[1] == cell:
                    cell = None
    return directions, stops


def net_names(expression):
    """bits named by a connection: a net, a bit, or a concatenation of them"""
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        expression = expression[1:-1]
    names = []
    for part in re.findall(r"\\\S+\s*(?:\[\d+\])?|[A-Za-z_][A-Za-z0-9_$]*\s*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ]+", expression):
        if "'" in part:
            continue
        names.append(re.sub(r"\s+", "", part))
    return names


def read_netlist(path, top):
    """instances of the top module as (cell, name, {pin: [nets]}), its output ports and its assigns"""
    text = open(path).read()
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        sys.exit(f"reset paths: no module {top} in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    outputs = set()
    for declaration in re.finditer(r"\boutput\s+(?:\[[^\]]*\]\s*)?([^;]+);", body):
        for name in declaration.group(1).split(","):
            outputs.add(name.strip())
    aliases = []
    for assign in re.finditer(r"\bassign\s+(" + IDENTIFIER + r"(?:\s*\[\d+\])?)\s*=\s*([^;]+);", body):
        aliases.append((re.sub(r"\s+", "", assign.group(1)), net_names(assign.group(2))))
    instances = []
    pattern = re.compile(r"(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((\s*\..*?)\);", re.S)
    for match in pattern.finditer(body):
        cell, name, connections = match.group(1), match.group(2), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for connection in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            pins[connection.group(1)] = net_names(connection.group(2))
        instances.append((cell, name.lstrip("\\"), pins))
    return instances, outputs, aliases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--from", dest="sources", nargs="+", required=True,
                        help="instances whose outputs are the reset copies")
    parser.add_argument("--allow", nargs="*", default=[],
                        help="endpoints (instance/pin or output port) that the copies may reach")
    arguments = parser.parse_args()

    directions, stops = read_lef(arguments.lef)
    instances, outputs, aliases = read_netlist(arguments.netlist, arguments.top)

    loads = {}
    drivers = {}
    for cell, name, pins in instances:
        if cell not in directions:
            sys.exit(f"reset paths: cell {cell} of {name} is in no LEF")
        for pin, nets in pins.items():
            direction = directions[cell].get(pin)
            if direction is None:
                bits = [value for bit, value in directions[cell].items() if bit.startswith(pin + "[")]
                direction = bits[0] if bits else None
            if direction is None:
                sys.exit(f"reset paths: pin {pin} of {cell} is in no LEF")
            for net in nets:
                if direction == "INPUT":
                    loads.setdefault(net, []).append((cell, name, pin))
                else:
                    drivers.setdefault(name, []).append(net)
    for target, sources in aliases:
        for source in sources:
            loads.setdefault(source, []).append(("assign", target, ""))

    # the layout names a tie cell after the register whose pin it holds, so only clocked cells count
    source_names = [name for cell, name, pins in instances
                    if cell in stops and any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.sources)]
    if not source_names:
        sys.exit("reset paths: no register matches " + " ".join(arguments.sources))

    endpoints = set()
    seen_nets = set()
    pending = [net for name in source_names for net in drivers.get(name, [])]
    while pending:
        net = pending.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        if net.split("[")[0] in outputs:
            endpoints.add(net)
        for cell, name, pin in loads.get(net, []):
            if cell == "assign":
                pending.append(name)
            elif cell in stops:
                endpoints.add(f"{name}/{pin}")
            else:
                pending.extend(drivers.get(name, []))

    allowed = [endpoint for endpoint in endpoints
               if any(fnmatch.fnmatchcase(endpoint, pattern) for pattern in arguments.allow)]
    others = sorted(endpoints - set(allowed))
    print(f"sources: {', '.join(sorted(source_names))}")
    print(f"{len(seen_nets)} nets walked, {len(endpoints)} endpoints, {len(allowed)} allowed")
    for endpoint in sorted(allowed):
        print(f"  allowed {endpoint}")
    for endpoint in others:
        print(f"  reached {endpoint}")
    if not endpoints:
        print("RESET PATHS FAIL: the copies reach no endpoint, so the walk found nothing to judge")
        return 1
    if others:
        print(f"RESET PATHS FAIL: {len(others)} endpoints outside the allowed ones")
        return 1
    print("RESET PATHS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
