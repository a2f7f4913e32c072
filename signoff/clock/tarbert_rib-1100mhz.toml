# tarbert_rib at the 1.1 GHz grade: clk_core at 909 ps (constraints/tarbert_rib/func-1100mhz.sdc)

# memory power scales with the core clock: 1.32 mW for an active FIFO, which overstates its write side on clk_ingest;
# every FIFO is active in full-rate replay
[power]
macro_mw.fakeregfile_128x64 = 1.32

# the grade's clock: the locked period is the longest, and this is the grade's own target
[[goal]]
figure = "period_clk_core_ns"
max = 0.909
