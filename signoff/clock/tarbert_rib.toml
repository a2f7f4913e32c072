# tarbert_rib at the specification's 1.0 GHz

# an active FIFO at clk_core 1.0 GHz; every FIFO is active in full-rate replay
[power]
macro_mw.fakeregfile_128x64 = 1.2
