#!/usr/bin/env python3
import argparse
import re
import sys

# The kit's sequential primitives as clocked processes. A flop takes its input at the edge and shows
# the new value only after every flop on that edge has sampled, so a flop behind a clock gate, whose
# clock comes a few evaluations later, still takes the old value of the flop in front of it. The
# models are two-state, like the simulator, and the *_err primitives only flag an unknown clock.
PRIMITIVES = """
module altos_dff (output reg q, input v, clk, d, xcr);
  always @(posedge clk) q <= d;
endmodule

module altos_dff_r (output reg q, input v, clk, d, r, xcr);
  always @(posedge clk or posedge r) q <= r ? 1'b0 : d;
endmodule

module altos_dff_s (output reg q, input v, clk, d, s, xcr);
  always @(posedge clk or posedge s) q <= s ? 1'b1 : d;
endmodule

module altos_dff_sr_0 (output reg q, input v, clk, d, s, r, xcr);
  always @(posedge clk or posedge s or posedge r) q <= r ? 1'b0 : s ? 1'b1 : d;
endmodule

module altos_dff_sr_1 (output reg q, input v, clk, d, s, r, xcr);
  always @(posedge clk or posedge s or posedge r) q <= s ? 1'b1 : r ? 1'b0 : d;
endmodule

module altos_dff_err (output q, input clk, d);
  assign q = 1'b0;
endmodule

module altos_dff_r_err (output q, input clk, d, r);
  assign q = 1'b0;
endmodule

module altos_dff_s_err (output q, input clk, d, s);
  assign q = 1'b0;
endmodule

module altos_dff_sr_err (output q, input clk, d, s, r);
  assign q = 1'b0;
endmodule

module altos_latch (output reg q, input v, clk, d);
  always_latch if (clk) q = d;
endmodule

module altos_latch_r (output reg q, input v, clk, d, r);
  always_latch if (r) q = 1'b0; else if (clk) q = d;
endmodule

module altos_latch_s (output reg q, input v, clk, d, s);
  always_latch if (s) q = 1'b1; else if (clk) q = d;
endmodule

module altos_latch_sr_0 (output reg q, input v, clk, d, s, r);
  always_latch if (r) q = 1'b0; else if (s) q = 1'b1; else if (clk) q = d;
endmodule

module altos_latch_sr_1 (output reg q, input v, clk, d, s, r);
  always_latch if (s) q = 1'b1; else if (r) q = 1'b0; else if (clk) q = d;
endmodule
"""


def function_part(text):
    """Each cell keeps its ports and function; the timing part after the '// Timing' label goes."""
    text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
    modules = []
    for match in re.finditer(r"^module\b.*?^endmodule\b", text, flags=re.S | re.M):
        module = match.group(0)
        cut = module.find("// Timing")
        if cut >= 0:
            module = module[:cut] + "endmodule"
        if "specify" in module:
            raise ValueError(f"timing left in {module.split('(')[0]}")
        # the delayed_ copies are written by the timing checks only
        module = re.sub(r"\bdelayed_(\w+)", r"\1", module)
        module = re.sub(r"^\s*wire [^;]*;\n", lambda line: declared(line.group(0), module), module, flags=re.M)
        module = re.sub(r"^(\s*)(altos_\w+) \(", r"\1\2 u_\2 (", module, flags=re.M)
        modules.append(module)
    return modules


def declared(line, module):
    """Drop from a wire declaration the names that are ports, which the renaming above made of the
    delayed_ copies."""
    header = module.split(";", 1)[0]
    ports = set(re.findall(r"\w+", header.split("(", 1)[1]))
    names = [name for name in re.findall(r"\w+", line)[1:] if name not in ports]
    if not names:
        return ""
    indent = re.match(r"\s*", line).group(0)
    return f"{indent}wire {', '.join(names)};\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("models", nargs="+")
    arguments = parser.parse_args()

    modules = []
    for path in arguments.models:
        with open(path) as handle:
            modules += function_part(handle.read())
    if not modules:
        print("cell models: no module read", file=sys.stderr)
        return 1

    # the kit models RVT cells only; LVT and SLVT cells behave the same
    with open(arguments.output, "w") as handle:
        handle.write("// written by scripts/scan_shift/cell_models.py from the ASAP7 cell models\n")
        handle.write("`timescale 1ns / 1ps\n")
        for threshold in ("R", "L", "SL"):
            for module in modules:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", module) + "\n\n")
        handle.write(PRIMITIVES)
    print(f"{len(modules)} cells in three thresholds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
