# Pune-LFE limits, from the specification
kind = "block"
kit = "sky130hd"
# ceiling on the planned size: twice the estimate of 38,000 cells
cells = 76000

[limits]
ir_drop_pct = 2.5

[routing]
# met5 carries power and the clock trunks, so clock nets may reach it
top_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.8
uncertainty_ns = [0.05, 0.4]

# APB clock, asynchronous to the core
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.4]

# scan shift drives both clock pins at 25 MHz
[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "pclk"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# descriptor link, west edge
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# result link, east edge
[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# APB, south edge
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# scan, south edge
[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# drivers and loads of every other port, clocks and resets too
[[timing.port]]
name = "*"
modes = ["func", "scan_shift"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# throughput and latency of the sustained workload
[[goal]]
figure = "bench_throughput_mpps"
min = 39.06

[[goal]]
figure = "bench_latency_cycles"
max = 9

# outline fixed at RTL freeze: 3,328.56 x 2,224.96 um, from 45% starting utilization at 1.5:1
[[goal]]
figure = "die_area_um2"
min = 7405000
max = 7406500
