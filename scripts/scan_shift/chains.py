#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.assigns = {}
        self.drivers = {}


def bits(tokens, widths):
    """Expand one connection expression into a list of bit nets, most significant first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        result = []
        depth = 0
        part = []
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                result += bits(part, widths)
                part = []
                continue
            depth += token == "{"
            depth -= token == "}"
            part.append(token)
        return result + bits(part, widths)
    if "'" in tokens[0]:
        size, value = tokens[0].split("'")
        base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
        number = int(value[1:].replace("_", ""), base)
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
    name = tokens[0]
    if len(tokens) == 4 and tokens[1] == "[":
        return [f"{name}[{tokens[2]}]"]
    if len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":":
        high, low = int(tokens[2]), int(tokens[4])
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    if len(tokens) == 1:
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]
    raise NetlistError(f"connection not understood: {' '.join(tokens)}")


def parse(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
        module = None
        widths = {}
        for statement in text.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            if tokens[0] == "endmodule":
                module = None
                tokens = tokens[1:]
                if not tokens:
                    continue
            if tokens[0] == "module":
                module = Module(tokens[1])
                modules[module.name] = module
                widths = {}
                continue
            if module is None:
                raise NetlistError(f"{path}: statement outside a module: {' '.join(tokens[:6])}")
            if tokens[0] in ("input", "output", "inout", "wire"):
                rest = tokens[1:]
                width = None
                if rest[0] == "[":
                    width = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for name in [token for token in rest if token != ","]:
                    if width:
                        widths[name] = width
                    if tokens[0] != "wire":
                        module.ports[name] = tokens[0]
                continue
            if tokens[0] == "assign":
                equal = tokens.index("=")
                left = bits(tokens[1:equal], widths)
                right = bits(tokens[equal + 1:], widths)
                if len(left) != len(right):
                    raise NetlistError(f"assign of unequal widths: {' '.join(tokens)}")
                for target, source in zip(left, right):
                    module.assigns[target] = source
                continue
            master, name = tokens[0], tokens[1]
            if tokens[2] != "(" or tokens[-1] != ")":
                raise NetlistError(f"{path}: statement not understood: {' '.join(tokens[:6])}")
            pins = {}
            position = 3
            while position < len(tokens) - 1:
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != "." or tokens[position + 2] != "(":
                    raise NetlistError(f"{path}: pin list of {name} not understood")
                pin = tokens[position + 1]
                depth = 1
                end = position + 3
                while depth:
                    depth += tokens[end] == "("
                    depth -= tokens[end] == ")"
                    end += 1
                pins[pin] = bits(tokens[position + 3:end - 1], widths)
                position = end
            module.instances[name] = (master, pins)
    return modules


def strip(name):
    return name[1:] if name.startswith("\\") else name


def cell_kind(master, modules):
    if master in modules:
        return "block"
    for pattern, kind in (
        (r"^(BUF|HB)", "buffer"),
        (r"^INV", "inverter"),
        (r"^SDF[HL]", "scan"),
        (r"^DFF[HL]QN", "plain"),
        (r"^ICG", "gate"),
        (r"^DLL", "lockup"),
    ):
        if re.match(pattern, master):
            return kind
    return "other"


OUTPUTS = {"buffer": "Y", "inverter": "Y", "scan": "QN", "plain": "QN", "gate": "GCLK", "lockup": "Q"}


def index_drivers(module, modules):
    for name, (master, pins) in module.instances.items():
        kind = cell_kind(master, modules)
        if kind == "block":
            block = modules[master]
            for pin, nets in pins.items():
                if block.ports.get(pin) == "output":
                    for bit, net in zip(reversed(range(len(nets))), nets):
                        module.drivers[net] = (name, f"{pin}[{bit}]" if len(nets) > 1 else pin)
            continue
        output = OUTPUTS.get(kind)
        for pin, nets in pins.items():
            if pin == output or (kind == "other" and pin in ("Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK")):
                for net in nets:
                    module.drivers[net] = (name, pin)


def pin_net(module, instance, pin):
    master, pins = module.instances[instance]
    match = re.match(r"^(.*)\[(\d+)\]$", pin)
    if pin in pins:
        return pins[pin][0]
    if match and match.group(1) in pins:
        nets = pins[match.group(1)]
        return nets[len(nets) - 1 - int(match.group(2))]
    raise NetlistError(f"{strip(instance)} has no pin {pin}")


def trace_clock(module, modules, net, prefix):
    """Clock gates between a flop's clock pin and the module's clock port."""
    gates = []
    inverted = 0
    for _ in range(1000):
        while net in module.assigns:
            net = module.assigns[net]
        if module.ports.get(net.split("[")[0]) == "input":
            return net, gates, inverted
        if net not in module.drivers:
            raise NetlistError(f"clock net {net} has no driver")
        instance, pin = module.drivers[net]
        master, _ = module.instances[instance]
        kind = cell_kind(master, modules)
        if kind == "gate":
            gates.append(prefix + [instance])
            net = pin_net(module, instance, "CLK")
        elif kind in ("buffer", "inverter"):
            inverted ^= kind == "inverter"
            net = pin_net(module, instance, "A")
        else:
            return f"{strip(instance)}/{pin}", gates, inverted
    raise NetlistError(f"clock path of {net} does not end")


def trace_chain(module, modules, net, prefix, elements):
    """Walk back from a scan output to a scan input port; elements gather from the output end."""
    for _ in range(1_000_000):
        while net in module.assigns:
            net = module.assigns[net]
        if module.ports.get(net.split("[")[0]) == "input":
            return net
        if net not in module.drivers:
            raise NetlistError(f"chain net {net} in {module.name} has no driver")
        instance, pin = module.drivers[net]
        master, _ = module.instances[instance]
        kind = cell_kind(master, modules)
        if kind in ("buffer", "inverter"):
            if kind == "inverter":
                elements.append("inverter")
            net = pin_net(module, instance, "A")
        elif kind in ("scan", "plain"):
            clock, gates, clock_inverted = trace_clock(module, modules, pin_net(module, instance, "CLK"), prefix)
            elements.append({
                "path": prefix + [instance], "kind": "scan" if kind == "scan" else "retime",
                "clock": prefix_name(prefix) + clock, "gates": gates,
                "falling": master.startswith(("SDFL", "DFFL")) != bool(clock_inverted),
                "clock_inverted": bool(clock_inverted),
            })
            elements.append("inverter")
            net = pin_net(module, instance, "SI" if kind == "scan" else "D")
        elif kind == "lockup":
            clock, gates, clock_inverted = trace_clock(module, modules, pin_net(module, instance, "CLK"), prefix)
            elements.append({
                "path": prefix + [instance], "kind": "lockup", "clock": prefix_name(prefix) + clock,
                "gates": gates, "clock_inverted": bool(clock_inverted),
            })
            net = pin_net(module, instance, "D")
        elif kind == "block":
            block = modules[master]
            inner = trace_chain(block, modules, pin, prefix + [instance], elements)
            net = pin_net(module, instance, inner)
        else:
            raise NetlistError(f"chain passes {master} {strip(instance)}, which is not a buffer, inverter, "
                               "flop or lockup latch")
    raise NetlistError("chain does not end")


def prefix_name(prefix):
    return "".join(strip(name) + "/" for name in prefix)


def walk(top, modules, chain):
    output = f"test_scan_out[{chain}]"
    elements = []
    try:
        source = trace_chain(top, modules, output, [], elements)
    except NetlistError as error:
        raise NetlistError(f"chain {chain}: {error}") from None
    if source != f"test_scan_in[{chain}]":
        raise NetlistError(f"{output} leads back to {source}")

    # from the input: inversions before each stage's data pin, and after the last stage; a lockup
    # latch is no stage and does not invert, and "after" is the count of stages in front of it
    stages = []
    lockups = []
    inverted = 0
    for element in reversed(elements):
        if element == "inverter":
            inverted ^= 1
        elif element["kind"] == "lockup":
            element["after"] = len(stages)
            lockups.append(element)
        else:
            element["invert_in"] = inverted
            stages.append(element)
            inverted = 0
    # invert_in counts the inverters in front of a stage and the stage's own, since it keeps QN
    return {"chain": chain, "stages": stages, "lockups": lockups, "invert_out": inverted}


def check(top, modules, chains):
    seen = set()
    for chain in chains:
        for stage in chain["stages"]:
            key = tuple(stage["path"])
            if key in seen:
                raise NetlistError(f"{'/'.join(map(strip, key))} is in two chains")
            if stage["falling"]:
                raise NetlistError(f"{'/'.join(map(strip, key))} takes the falling edge, which the testbenches do not model")
            seen.add(key)

    # every chain keeps to one block or to the top, and the chains of one level are balanced
    levels = {}
    for chain in chains:
        domains = {domain(stage) for stage in chain["stages"] if stage["kind"] == "scan"}
        if len(domains) != 1:
            raise NetlistError(f"chain {chain['chain']} has scan flops in {len(domains)} levels or blocks")
        level = domains.pop()
        count = sum(stage["kind"] == "scan" for stage in chain["stages"])
        levels.setdefault(level > 0, []).append(count)
    for counts in levels.values():
        if max(counts) - min(counts) > 1:
            raise NetlistError(f"chains of one level are not balanced: {sorted(set(counts))} flops")

    for chain in chains:
        check_lockups(chain)

    flops = set()

    def collect(module, prefix):
        for name, (master, _) in module.instances.items():
            kind = cell_kind(master, modules)
            if kind == "scan":
                flops.add(tuple(prefix + [name]))
            elif kind == "block":
                collect(modules[master], prefix + [name])

    collect(top, [])
    missing = flops - seen
    if missing:
        example = "/".join(map(strip, sorted(missing)[0]))
        raise NetlistError(f"{len(missing)} scan flops are in no chain, {example} among them")


def check_lockups(chain):
    """A top-level chain crosses between clock trees at most twice, through one lockup latch at each
    crossing that is clocked like the flop in front of it; no other link holds a latch."""
    number = chain["chain"]
    stages = chain["stages"]
    links = {}
    for lockup in chain["lockups"]:
        links.setdefault(lockup["after"], []).append(lockup)

    crossings = 0
    for position in range(len(stages) + 1):
        latches = links.get(position, [])
        before = stages[position - 1] if position > 0 else None
        after = stages[position] if position < len(stages) else None
        if before is None or after is None:
            if latches:
                end = "input" if before is None else "output"
                raise NetlistError(f"chain {number} has lockup latch {name(latches[0]['path'])} at its scan {end}")
            continue
        crossing = domain(before) == 0 and domain(after) == 0 and before["clock"] != after["clock"]
        if crossing:
            crossings += 1
            if not latches:
                raise NetlistError(f"chain {number} goes from clock tree {before['clock']} to {after['clock']} "
                                   f"between {name(before['path'])} and {name(after['path'])} without a lockup latch")
        elif latches:
            raise NetlistError(f"chain {number} has lockup latch {name(latches[0]['path'])} between "
                               f"{name(before['path'])} and {name(after['path'])}, which do not change clock tree")
        if len(latches) > 1:
            raise NetlistError(f"chain {number} has {len(latches)} lockup latches between {name(before['path'])} "
                               f"and {name(after['path'])}")
        for latch in latches:
            if latch["clock"] != before["clock"] or latch["clock_inverted"] != before["clock_inverted"]:
                raise NetlistError(f"lockup latch {name(latch['path'])} of chain {number} is clocked from "
                                   f"{latch['clock']}, not like {name(before['path'])} on {before['clock']}")
    if crossings > 2:
        raise NetlistError(f"chain {number} changes clock tree {crossings} times, more than twice")
    chain["crossings"] = crossings


def name(path):
    return "/".join(map(strip, path))


def phase(chain):
    """Shift phase of a chain: that of its scan flops, partition p on phase p, the top on phase 0."""
    blocks = {domain(stage) for stage in chain["stages"] if stage["kind"] == "scan"}
    block = blocks.pop()
    return 0 if block == 0 else block - 1


def write_report(path, top, chains):
    rows = []
    for chain in chains:
        scan = [stage for stage in chain["stages"] if stage["kind"] == "scan"]
        block = domain(scan[0])
        rows.append([str(chain["chain"]), top if block == 0 else strip(scan[0]["path"][0]), str(len(scan)),
                     str(len(chain["stages"])), str(phase(chain)), str(len(chain["lockups"])),
                     name(scan[0]["path"]), name(scan[-1]["path"])])
    heads = ["chain", "block", "flops", "shifts", "phase", "lockups", "first flop", "last flop"]
    widths = [max(len(row[column]) for row in rows + [heads]) for column in range(len(heads))]

    def line(cells):
        return "  ".join(cell.rjust(width) if cell.isdigit() else cell.ljust(width)
                         for cell, width in zip(cells, widths)).rstrip()

    lines = [f"scan chains of {top}", "", line(heads)] + [line(row) for row in rows]
    lines += ["", "lockup latches", ""]
    latches = [[str(chain["chain"]), str(lockup["after"]), name(lockup["path"]),
                chain["stages"][lockup["after"] - 1]["clock"], chain["stages"][lockup["after"]]["clock"]]
               for chain in chains for lockup in chain["lockups"]]
    heads = ["chain", "after", "latch", "from tree", "to tree"]
    widths = [max(len(row[column]) for row in latches + [heads]) for column in range(len(heads))]
    lines += [line(heads)] + [line(row) for row in latches] if latches else ["none"]
    stages = sum(len(chain["stages"]) for chain in chains)
    lines += ["", f"{len(chains)} chains, {stages} shift stages, {len(latches)} lockup latches"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def reference(instance, path, pin):
    return ".".join([instance] + [name + " " if name.startswith("\\") else name for name in path]) + "." + pin


def domain(stage):
    if len(stage["path"]) == 1:
        return 0
    match = re.search(r"(\d+)$", strip(stage["path"][0]))
    if not match:
        raise NetlistError(f"block instance {strip(stage['path'][0])} has no index")
    return int(match.group(1)) + 1


def write_include(params, probes, memory, instance, chains):
    limit = max(len(chain["stages"]) for chain in chains)
    lengths = ", ".join(str(len(chain["stages"])) for chain in chains)
    inverts = ", ".join(str(chain["invert_out"]) for chain in chains)
    lines = [
        f"localparam int CHAIN_COUNT = {len(chains)};",
        f"localparam int STAGE_LIMIT = {limit};",
        f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};",
        f"localparam bit CHAIN_INVERT_OUT [CHAIN_COUNT] = '{{{inverts}}};",
    ]
    assigns = []
    words = []
    for chain in chains:
        c = chain["chain"]
        for i, stage in enumerate(chain["stages"]):
            words.append(stage["invert_in"] | (stage["kind"] == "scan") << 1 | domain(stage) << 2)
            assigns.append(f"assign probe_qn[{c}][{i}] = {reference(instance, stage['path'], 'QN')};")
            assigns.append(f"assign probe_d[{c}][{i}] = {reference(instance, stage['path'], 'D')};")
            enables = [f"({reference(instance, gate, 'ENA')} | {reference(instance, gate, 'SE')})"
                       for gate in stage["gates"]]
            enable = " & ".join(enables) or "1'b1"
            assigns.append(f"assign probe_enable[{c}][{i}] = {enable};")
        words += [0] * (limit - len(chain["stages"]))
    with open(params, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(probes, "w") as handle:
        handle.write("\n".join(assigns) + "\n")
    with open(memory, "w") as handle:
        handle.write("\n".join(f"{word:02x}" for word in words) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--params", required=True)
    parser.add_argument("--probes", required=True)
    parser.add_argument("--memory", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--instance", default="dut")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    for path in (arguments.report, arguments.json, arguments.params, arguments.probes, arguments.memory):
        if os.path.exists(path):
            os.remove(path)

    try:
        modules = parse(arguments.netlists)
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top}")
        for module in modules.values():
            index_drivers(module, modules)
        top = modules[arguments.top]
        chains = [walk(top, modules, chain) for chain in range(arguments.chains)]
        check(top, modules, chains)
    except NetlistError as error:
        print(f"scan chain error: {error}", file=sys.stderr)
        return 1

    with open(arguments.json, "w") as handle:
        json.dump({"top": arguments.top, "chains": chains}, handle, indent=1)
    write_include(arguments.params, arguments.probes, arguments.memory, arguments.instance, chains)
    write_report(arguments.report, arguments.top, chains)
    lengths = [len(chain["stages"]) for chain in chains]
    print(f"{len(chains)} chains, stages {' '.join(map(str, lengths))}")
    lockups = [len(chain["lockups"]) for chain in chains]
    print(f"{sum(lockups)} lockup latches, per chain {' '.join(map(str, lockups))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
