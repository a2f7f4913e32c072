# rib_partition at the specification's 1.0 GHz

# an active 256x64 bank at clk_core 1.0 GHz; the workload keeps every bank busy
[power]
macro_mw.fakeram_256x64 = 2.0
