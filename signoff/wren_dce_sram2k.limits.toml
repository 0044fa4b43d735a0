kind = "block"
kit = "sky130hd"
# Derivative of the base revision with each branch's alignment buffer in two 2-kilobyte macros
# (512 x 32) in place of three 1024 x 8: the same function, clocks, ports and bench targets, four
# macros, and the outline that 46% utilization then gives.
cells = 74000                      # ceiling, twice the planned 37,000

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"
[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"
[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3.0

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0 }

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[timing]
max_delay_ns = 13.3                # one core period

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]
[[timing.clock]]
name = ["pclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.75]

# PORTS
[[timing.port]]
name = ["rx0_*", "rx1_*"]
modes = ["func"]
input_ns = [0.0, 5.3]
[[timing.port]]
name = ["sym_*"]
modes = ["func"]
output_ns = [0.0, 6.0]
[[timing.port]]
name = ["sym_*"]
load_ff = 30
[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# BENCH FIGURES
[[goal]]
figure = "bench_cycles_per_symbol"
max = 6.0
[[goal]]
figure = "bench_max_latency_cycles"
max = 15
[[goal]]
figure = "bench_recovery_symbols"
max = 8000
[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# Outline. The base's first full pass at 46% utilization gave 3.81 mm2 with six 1 KB macros
# (1.22 mm2). Four 2 KB macros cover 1.14 mm2, so the same utilization gives about 3.63 to 3.67 mm2;
# the bound leaves about one percent for the snap to whole strap pitches.
[[goal]]
figure = "die_area_um2"
max = 3700000
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.5
max = 1.7
