# synthesis: the script's words are top, threads, sdc, netlist, report folder, then the sources
SYNTHESIS_EXE := /usr/local/bin/gatesyn
SYNTHESIS := $(SYNTHESIS_EXE) tools/synth.tcl

# cells barred in synthesis: no scan twin (DFFHQx4, DFFLQx4), no asynchronous
# reset on any scan flop, no latches, and the kit's weak and scan cells
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx* SDF*

# placement and routing: the flow's OPENROAD_EXE
LAYOUT_EXE := /usr/local/bin/laypnr

# the router's own repair of a routed layout, which the top's setup ECO sources
ROUTED_REPAIR_SCRIPT := tools/routed_repair.tcl

# simulation and equivalence
SIMULATOR := /usr/local/bin/poppy
EQUIVALENCE := /usr/local/bin/eqcheck
include tools/xcheck.mk
include tools/unit.mk
