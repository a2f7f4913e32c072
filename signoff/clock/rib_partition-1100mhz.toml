# rib_partition at the 1.1 GHz grade: clk_core at 909 ps (constraints/rib_partition/func-1100mhz.sdc)

# memory power scales with the core clock: 2.2 mW for an active 256x64 bank; the workload keeps every bank busy
[power]
macro_mw.fakeram_256x64 = 2.2

# the grade's clock: the locked period is the longest, and this is the grade's own target
[[goal]]
figure = "period_ns"
max = 0.909
