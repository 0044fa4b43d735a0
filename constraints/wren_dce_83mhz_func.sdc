source /opt/signoff/sdc.tcl

# CORE CLOCK
create_clock -name clk -period 12.0 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB CLOCK
create_clock -name pclk -period 25.0 [get_ports pclk]
set_clock_uncertainty -setup 0.75 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# MODE
# Functional mode: scan shift is off and the reset synchronizers are in the path.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test_mode low keeps the reset bypass closed.
set_case_analysis 0 [get_ports test_mode]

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

# BRANCH SAMPLES
set core_clock [at_mean_arrival clk]
set sample_inputs [get_ports {rx0_* rx1_*}]
set_input_delay {*}$core_clock -max 5.3 $sample_inputs
set_input_delay {*}$core_clock -min 0.0 $sample_inputs

# SOFT SYMBOLS
set symbol_outputs [get_ports sym_*]
set_output_delay {*}$core_clock -max 6.0 $symbol_outputs
set_output_delay {*}$core_clock -min 0.0 $symbol_outputs

# APB
set apb_clock [at_mean_arrival pclk]
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb_clock -max 12.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 12.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# SCAN PORTS
# Scan ports carry no data in functional mode. Chains 0 to 6 take the sample and symbol budgets of
# the core clock and chain 7 the APB budget, so that every port stays timed.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 5.3 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 6.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$apb_clock -max 12.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clock -max 12.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[7]}]

# RESETS
# Both resets assert asynchronously and are released through a reset synchronizer in each domain
# that reads them. The input delay only gives each reset a launching clock, and the bound below
# keeps the assertion within one core period.
set_input_delay {*}$core_clock 0.0 [get_ports rst_n]
set_input_delay {*}$apb_clock 0.0 [get_ports presetn]
set_max_delay 12.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The synchronizers own the release, so no hold relation to the tester exists.
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS
# Every path between clk and pclk passes a two-flop synchronizer or holds data that a synchronized
# handshake qualifies. The bound keeps each such path within one core period.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Same reason, from the APB side into the core.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The two clocks have no phase relation, so a hold check across them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Same reason, from the APB side into the core.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# SRAM READ CAPTURE
# A macro drives dout0 after the falling edge of clk0 and drops it shortly after the next rising
# edge. The hold check that STA derives from the falling-edge launch therefore shows half a period
# of margin that does not exist. Each capture register must see its clock edge no later than the
# clk0 pin of the macro that feeds it, which a data check between the two clock pins holds at every
# corner, with the hold uncertainty and derates.
foreach sram [get_cells -hierarchical -filter "ref_name == sky130_sram_1kbyte_1rw1r_8x1024_8"] {
    set sram_clock [get_pins -of_objects $sram -filter "lib_pin_name == clk0"]
    set read_data [get_pins -of_objects $sram -filter "lib_pin_name =~ dout0*"]
    foreach capture [get_fanout -from $read_data -endpoints_only -only_cells] {
        set capture_clock [get_pins -quiet -of_objects $capture -filter "lib_pin_name == CLK"]
        if {[llength $capture_clock]} {
            set_data_check -rise_from $capture_clock -rise_to $sram_clock -hold 0.0
        }
    }
    # A data check takes its hold against the previous edge, which would leave a whole period of
    # margin. This multicycle moves the reference to the same rising edge, so it adds a requirement
    # and relaxes none.
    set_multicycle_path -hold -1 -to $sram_clock
}
