# Jericho-SCL eight-bank derivative: the specification's limits for the flat block (top module jericho_scl)
# at NUM_BANKS 8, with eight line banks and the coefficient macro

kind = "block"
kit = "asap7"

# about 62,000 cells planned at NUM_BANKS 8; this is the ceiling, twice the estimate
cells = 124000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR-drop assumption for the macros, in mW for each instance
[power]
macro_mw.fakeram_256x128 = 1.2
macro_mw.fakeregfile_128x64 = 0.5

# functional mode: core clock 1.0 GHz, APB clock 200 MHz, asynchronous to each other
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# layer streams and their line requests, from and to the fetch units
[[timing.port]]
name = ["layer*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# blended output stream to post-processing
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

# frame and line sync from the timing generator
[[timing.port]]
name = ["sync_*"]
modes = ["func"]
input_ns = [0.0, 0.550]

# APB4 completer and its interrupt, on pclk
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "pstrb", "prdata", "pready", "pslverr", "irq"]
modes = ["func"]
input_ns = [0.0, 2.500]
output_ns = [0.0, 2.500]

# drive and load at every port, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# throughput: cycles per blended pixel in the sustained workload run
[[goal]]
figure = "bench_cycles_per_pixel"
max = 4.0
