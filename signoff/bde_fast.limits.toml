# Limits of the bit-depth expansion engine, 100 MHz speed grade, from the specification.
kind = "block"
kit = "sky130hd"
cells = 74000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
# 5 mW for each SRAM at 80 MHz, scaled by the clock to 100 MHz
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.25

# clocks
[[timing.clock]]
name = ["clk_pix"]
modes = ["func"]
period_ns = 10.0

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.4]

# functional port budgets, external delay as a share of the port's clock
[[timing.port]]
name = ["vin_*"]
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = ["vout_*"]
modes = ["func"]
output_pct = [0, 48]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*"]
modes = ["func"]
input_pct = [0, 45]

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["func"]
output_pct = [0, 45]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 48]

# scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# drivers and loads
[[timing.port]]
name = ["clk_pix", "pclk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["vout_*"]
load_ff = 30

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# throughput and latency, from the bench
[[goal]]
figure = "bench_pixels_per_cycle"
min = 2.0

[[goal]]
figure = "bench_max_latency_over_two_lines"
max = 30

# outline fixed at RTL freeze: 46% starting utilization at 2.2 to 1
[[goal]]
figure = "die_area_um2"
max = 5574000
