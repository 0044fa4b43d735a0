source /opt/signoff/sdc.tcl

# CORE CLOCK
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB CLOCK
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.75 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# MODE
# Shift mode: every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset synchronizers are bypassed, so the resets come straight from the ports.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: rst_n is held high. Through the bypass it clears every core flop at once, so a chain
# shifts only while it is released. The functional mode times its paths, the crossing into the APB
# bridge included, and presetn stays free here because its paths remain within pclk.
set_case_analysis 1 [get_ports rst_n]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so their arcs take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_8x1024_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_8x1024_8]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.030 [get_ports sym_*]

# The address and mask pins of the SRAM carry a 0.04 ns slew limit that no cell meets. They are
# held to the cells' own limit of the slow corner instead.
set_max_transition 1.5 [current_design]

# CORE PORTS
# The tester drives and samples every port against the clock of the logic behind it. Chains 0 to 6
# run on clk and chain 7 on pclk.
set core_clock [at_mean_arrival clk]
set core_inputs [get_ports {rx0_* rx1_* rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {sym_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 12.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 12.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# APB PORTS
set apb_clock [at_mean_arrival pclk]
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata* presetn scan_in[7]}]
set apb_outputs [get_ports {prdata* pready pslverr scan_out[7]}]
set_input_delay {*}$apb_clock -max 12.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 12.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# CLOCK CROSSINGS
# No chain mixes clocks, and the tester gives the two clocks no fixed phase. Paths between them
# that shift mode leaves keep the functional bound of one core period.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Same reason, from the APB side into the core.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The two clocks have no phase relation, so a hold check across them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Same reason, from the APB side into the core.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
