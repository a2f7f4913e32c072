#!/usr/bin/env python3
import argparse
import re
import sys

import chains as chain_walk

CASES = ("good", "missing", "cut", "extra", "clock")
LATCH = "DLLx1_ASAP7_75t_R"

# cells in front of and behind some latches, as placement may add them: (chain, latch): (in, out)
AROUND = {(0, 0): ("BUFx2_ASAP7_75t_R", "BUFx2_ASAP7_75t_R"), (2, 1): ("INVx1_ASAP7_75t_R", None)}


def verilog_name(name):
    return name + " " if name.startswith("\\") else name


class Netlist:
    """The netlist text cut at semicolons, with the statement of each instance found by its name."""

    def __init__(self, text):
        self.statements = text.split(";")
        self.index = {}
        for position, statement in enumerate(self.statements):
            match = re.match(r"\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
            if match:
                self.index[match.group(1)] = position

    def set_pin(self, instance, pin, net):
        position = self.index[instance]
        statement, count = re.subn(r"\." + pin + r"\((\\\S+ |[^)\s]+)\)", lambda _: f".{pin}({verilog_name(net)})",
                                   self.statements[position])
        if count != 1:
            raise ValueError(f"{instance} has {count} {pin} pins")
        self.statements[position] = statement

    def text(self):
        return ";".join(self.statements)


def tree_order(stages):
    """The flops of each tree kept together: a chain that starts and ends on the same tree holds the
    other tree in its middle, so it crosses twice; one that ends on the other tree crosses once."""
    first, last = stages[0]["clock"], stages[-1]["clock"]
    home = [stage for stage in stages if stage["clock"] == first]
    other = [stage for stage in stages if stage["clock"] != first]
    if not other:
        return stages
    if last == first:
        half = len(home) // 2
        return home[:half] + other + home[half:]
    return home + other


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", choices=CASES, required=True)
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--output", required=True)
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        netlist = Netlist(handle.read())
    modules = chain_walk.parse([arguments.netlist])
    top = modules["tarbert_rib"]
    chain_walk.index_drivers(top, modules)

    wires = []
    cells = []

    def add(master, name, pins):
        connections = ",\n    ".join(f".{pin}({verilog_name(net)})" for pin, net in pins.items())
        cells.append(f" {master} {name} ({connections});")

    changed = []
    for chain in range(arguments.chains):
        walked = chain_walk.walk(top, modules, chain)
        if walked["lockups"]:
            raise ValueError(f"chain {chain} already holds lockup latches")
        order = tree_order(walked["stages"])
        if order[0] is not walked["stages"][0] or order[-1] is not walked["stages"][-1]:
            raise ValueError(f"chain {chain} would change its first or last flop")
        count = 0
        for before, after in zip(order, order[1:]):
            _, pins_before = top.instances[before["path"][0]]
            source = pins_before["QN"][0]
            crossing = before["clock"] != after["clock"]
            if crossing or (arguments.case == "extra" and chain == 0 and count == 0 and before is order[0]):
                name = f"scan_lockup_{chain}_{count}"
                first = count == 0
                if not (arguments.case == "missing" and chain == 1 and crossing):
                    clock = pins_before["CLK"][0]
                    if arguments.case == "clock" and chain == 2 and crossing and first:
                        _, pins_after = top.instances[after["path"][0]]
                        clock = pins_after["CLK"][0]
                    front, back = AROUND.get((chain, count), (None, None))
                    if front:
                        wires.append(f"{name}_d")
                        add(front, f"{name}_front", {"A": source, "Y": f"{name}_d"})
                        source = f"{name}_d"
                    wires.append(f"{name}_q")
                    add(LATCH, name, {"CLK": clock, "D": source, "Q": f"{name}_q"})
                    source = f"{name}_q"
                    if back:
                        wires.append(f"{name}_si")
                        add(back, f"{name}_back", {"A": source, "Y": f"{name}_si"})
                        source = f"{name}_si"
                    count += 1
                if arguments.case == "cut" and chain == 2 and crossing and first:
                    source = "scan_cut"
                    wires.append(source)
            netlist.set_pin(after["path"][0], "SI", source)
            changed.append(after["path"][0])
        print(f"chain {chain}: {len(order)} flops, {count} lockup latches")

    # new wires after the ports, latches at the end of the module
    text = netlist.text()
    header_end = re.search(r"^\s*wire\s", text[text.index("module tarbert_rib"):], flags=re.M)
    if not header_end:
        raise ValueError("no wire declaration in tarbert_rib")
    position = text.index("module tarbert_rib") + header_end.start()
    text = text[:position] + "".join(f" wire {wire};\n" for wire in wires) + text[position:]
    end = text.index("endmodule", text.index("module tarbert_rib"))
    text = text[:end] + "\n".join(cells) + "\n" + text[end:]

    with open(arguments.output, "w") as handle:
        handle.write(f"// written by scripts/scan_shift/lockup_cases.py, case {arguments.case}, from "
                     f"{arguments.netlist}\n")
        handle.write(text)
    latches = sum(cell.startswith(f" {LATCH} ") for cell in cells)
    print(f"case {arguments.case}: {latches} lockup latches, {len(cells) - latches} other cells, "
          f"{len(changed)} scan inputs rewired")
    return 0


if __name__ == "__main__":
    sys.exit(main())
