set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/timing.tcl

# DESIGN
read_views
read_db $out_dir/place.odb
read_timing_constraints
if {$power_activity ne ""} { source $power_hook }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO CLOCKS
# The tree builder would give the SRAMs a branch of their own that clocks them ahead of the
# registers, which breaks the read capture check. Their clock pins come off the net now and go
# onto the register tree below. A macro whose clock pin has a clock gate of its own keeps the
# gate, whose clock pin comes off instead.
set macro_clock_pins {}
set macro_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set pin [$inst findITerm clk0]
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK"} {
            dict set macro_gates [$inst getName] [$iterm getInst]
            set pin [[$iterm getInst] findITerm CLK]
        }
    }
    dict set macro_clock_pins [$inst getName] [[$pin getNet] getName]
    $pin disconnect
}

# PORT BUFFERS
# Every switching port gets a buffer of its own, which the repairs below keep.
buffer_ports -inputs -outputs
foreach port $case_port_buffers {
    set port_net [[$block findBTerm $port] getNet]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$port_net getName] -buffer_name ${port}_buffer
    foreach iterm [$port_net getITerms] { [$iterm getInst] setDoNotTouch 1 }
    $port_net setDoNotTouch 1
}

# CLOCK GATE PLACEMENT
# The placer leaves each clock gate beside its enable logic, and the tree builder moves it again,
# towards far registers as well. With cts_gate_placement set, every gate goes to the median place
# of its registers, which a few far ones cannot pull away from the rest, and is held there while
# the tree is built.
set clock_gates {}
if {$cts_gate_placement} {
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set core [$block getCoreArea]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} continue
        set xs {}
        set ys {}
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set box [[$iterm getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {![llength $xs]} continue
        set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
        set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
        $inst setLocation [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}] \
            [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
        lappend clock_gates $inst
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    foreach inst $clock_gates { $inst setPlacementStatus FIRM }
}

# CLOCK TREE
set cts_max_skew 0.3
set cts_options [list -max_skew $cts_max_skew -apply_ndr none]
if {[llength $cts_buffer_list]} { lappend cts_options -buf_list $cts_buffer_list }
if {$cts_sink_cluster_size} { lappend cts_options -sink_clustering_size $cts_sink_cluster_size }
if {$cts_sink_cluster_diameter} { lappend cts_options -sink_clustering_max_diameter $cts_sink_cluster_diameter }
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis {*}$cts_options
report_cts -out_file $out_dir/cts_tree.txt
foreach inst $clock_gates { $inst setPlacementStatus PLACED }

# SRAM CLOCK TAPS
# Each macro takes its clock from the leaf of its latest capture register at the fast corner. A
# buffer next to the leaf's driver keeps the leaf short and drives the wire to the macro, and a
# delay cell at the clock pin sets the macro's edge after every capture edge, so that the read data
# hold check has the cell's delay as margin.
set sram_clock_buffer sky130_fd_sc_hd__clkbuf_8
set sram_delay_cell sky130_fd_sc_hd__clkdlybuf4s25_2
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc late_clock_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clock arrival at [get_full_name $pin] in $scene"
    }
    return $late
}
set tap_leaf_drivers {}
foreach {name clock_net} $macro_clock_pins {
    set inst [$block findInst $name]
    set latest {}
    set captures 0
    foreach dout [$inst getITerms] {
        if {![string match dout0* [[$dout getMTerm] getName]] || [$dout getNet] eq "NULL"} continue
        foreach capture [get_fanout -from [sta::db_to_sta_pin $dout] -endpoints_only -only_cells] {
            set clock_pin [[sta::sta_to_db_inst $capture] findITerm CLK]
            if {$clock_pin eq "NULL"} continue
            incr captures
            set arrival [late_clock_arrival [sta::db_to_sta_pin $clock_pin] func_ff_n40C_1v95]
            if {$latest eq "" || $arrival > [lindex $latest 1]} {
                set latest [list [[$clock_pin getNet] getName] $arrival]
            }
        }
    }
    if {!$captures} { error "$name: no capture register found on its read data" }
    lassign $latest leaf arrival
    set leaf_net [$block findNet $leaf]
    set driver ""
    foreach iterm [$leaf_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "$name: leaf $leaf has no driver" }
    lappend tap_leaf_drivers $driver
    set pin [$inst findITerm clk0]
    set box [$pin getBBox]
    if {[dict exists $macro_gates $name]} {
        # The gate stands beside the delay cell, so that the wire to the macro is on the gated
        # clock only where it is short.
        set gate [dict get $macro_gates $name]
        [$gate findITerm CLK] connect $leaf_net
        $gate setLocation [expr {[$box xMin] - int(8.0 * $dbu)}] [$box yMin]
    } else {
        $pin connect $leaf_net
    }
    insert_buffer -buffer_cell $sram_delay_cell -load_pins [list "$name/clk0"] \
        -location [list [expr {[$box xMin] / double($dbu) - 3.0}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name ${name}_clock_delay -net_name ${name}_clock
    set drive_load ""
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set drive_load "[[$iterm getInst] getName]/A" }
    }
    if {[dict exists $macro_gates $name]} { set drive_load "[[dict get $macro_gates $name] getName]/CLK" }
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins [list $drive_load] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name ${name}_clock_drive -net_name ${name}_clock_wire
    puts [format "cts: %s clocked from %s, the latest of %d capture registers at %.3f ns (ff)" \
        $name $leaf $captures $arrival]
}

# A leaf with SRAM clock taps drives their buffers on top of the registers that the builder sized
# it for. With cts_tap_leaf_upsize set, its driver takes the next size of its family, so that the
# registers on it keep the slew of the other leaves.
if {$cts_tap_leaf_upsize} {
    foreach driver [lsort -unique $tap_leaf_drivers] {
        set master [[$driver getMaster] getName]
        if {![regexp {^(.*_)([0-9]+)$} $master -> family size]} continue
        set larger {}
        foreach lib [[ord::get_db] getLibs] {
            foreach candidate [$lib getMasters] {
                if {[regexp "^${family}(\[0-9\]+)\$" [$candidate getName] -> candidate_size] && $candidate_size > $size} {
                    lappend larger [list $candidate_size $candidate]
                }
            }
        }
        if {![llength $larger]} continue
        set next [lindex [lsort -integer -index 0 $larger] 0 1]
        $driver swapMaster $next
        puts "cts: leaf driver [$driver getName] with SRAM clock taps from $master to [$next getName]"
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean arrival of the tree at each corner.
set ::clock_tree_built 1
read_timing_constraints

# SCAN ENABLE
# scan_en is held by case analysis in both modes, which leaves the slews of its tree unseen. The
# tree is repaired with the enable free, and with a margin for the routed wires.
set scan_enable_slew_margin 20
foreach mode [dict keys $modes] {
    set_mode $mode
    unset_case_analysis [get_ports $scan_enable]
}
set_mode func
estimate_parasitics -placement
repair_design -slew_margin $scan_enable_slew_margin
read_timing_constraints

# Later repairs see no timing on a held net: they would shrink the tree again and hang weak buffers
# on its nets. Its buffers, inverters and nets are kept as they are.
set enable_tree {}
set nets [list [[$block findBTerm $scan_enable] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {__(clk)?(buf|inv|bufbuf)_} [[$inst getMaster] getName]]} continue
        if {[$inst isDoNotTouch]} continue
        $inst setDoNotTouch 1
        lappend enable_tree [$inst getName]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
    }
}
puts "cts: [llength $enable_tree] buffers and inverters in the scan enable tree kept"

# TIMING REPAIR
# The area hook acts on the repairs only. Sourced before the tree, it had the builder take smaller
# buffers in a tree of 14 levels, 4.59 ns deep at ss against a budget of a third of the period.
if {$area_recovery} { source $area_hook }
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
