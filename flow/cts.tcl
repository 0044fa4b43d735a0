set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/timing.tcl

# DESIGN
read_views
read_db $out_dir/place.odb
read_timing_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO CLOCKS
# The tree builder would give the SRAMs a branch of their own that clocks them ahead of the
# registers, which breaks the read capture check. Their clock pins come off the net now and go
# onto the register tree below.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set pin [$inst findITerm clk0]
    dict set macro_clock_pins [$inst getName] [[$pin getNet] getName]
    $pin disconnect
}

# PORT BUFFERS
# Every switching port gets a buffer of its own, which the repairs below keep.
buffer_ports -inputs -outputs

# CLOCK TREE
set cts_max_skew 0.3
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -max_skew $cts_max_skew -apply_ndr none
report_cts -out_file $out_dir/cts_tree.txt

# SRAM CLOCK TAPS
# Each macro takes its clock from a buffer on the leaf that clocks most of its capture registers.
# The buffer sits at the clock pin, so the macro's edge comes after the capture edge and the read
# data hold check has the buffer's delay as margin.
set sram_clock_buffer sky130_fd_sc_hd__clkdlybuf4s25_2
estimate_parasitics -placement
foreach {name clock_net} $macro_clock_pins {
    set inst [$block findInst $name]
    set leaves {}
    foreach dout [$inst getITerms] {
        if {![string match dout0* [[$dout getMTerm] getName]] || [$dout getNet] eq "NULL"} continue
        foreach capture [get_fanout -from [sta::db_to_sta_pin $dout] -endpoints_only -only_cells] {
            set clock_pin [[sta::sta_to_db_inst $capture] findITerm CLK]
            if {$clock_pin eq "NULL"} continue
            dict incr leaves [[$clock_pin getNet] getName]
        }
    }
    if {![dict size $leaves]} { error "$name: no capture register found on its read data" }
    set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
    set pin [$inst findITerm clk0]
    $pin connect [$block findNet $leaf]
    set box [$pin getBBox]
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins [list "$name/clk0"] \
        -location [list [expr {[$box xMin] / double($dbu) - 3.0}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name ${name}_clock -net_name ${name}_clock
    puts "cts: $name clocked from $leaf ([dict get $leaves $leaf] of [tcl::mathop::+ {*}[dict values $leaves]] capture registers)"
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean arrival of the tree at each corner.
set ::clock_tree_built 1
read_timing_constraints

# SCAN ENABLE
estimate_parasitics -placement
repair_design -case_ports

# TIMING REPAIR
set cts_setup_margin 0.2
set cts_hold_margin 0.1
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose -report_file_name $out_dir/cts_check_placement.rpt
global_connect

write_db $out_dir/cts.odb
write_def $out_dir/cts.def

# REPORTS
estimate_parasitics -placement
report_stage cts
