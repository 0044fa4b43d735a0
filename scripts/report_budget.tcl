set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
source $flow_dir/timing.tcl

set stage $::env(STAGE)
set report_file $::env(BUDGET_REPORT)
set margin [expr {[info exists ::env(BUDGET_MARGIN)] ? $::env(BUDGET_MARGIN) : 0.0}]
set routed [expr {[info exists ::env(GLOBAL_ROUTE)] && $::env(GLOBAL_ROUTE) eq "1"}]

read_views
read_db $::env(STAGE_DB)
if {$stage eq "cts"} { set ::clock_tree_built 1 }
read_timing_constraints
set scene func_ss_100C_1v60
if {[lsearch [lmap s [sta::scenes] {$s name}] $scene] < 0} { error "no scene $scene" }
if {$routed} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer adjustment} $grt_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion
    estimate_parasitics -global_routing
    set parasitics "global route"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# CLASSES
# Checked in this order; the first that matches takes the path.
proc pin_name {pin} { get_full_name $pin }
# A register's name without its bit, instance indices, cell suffix and pin, such as
# u_fir.g_tap.u_tap.product1 for u_fir.g_tap[9].u_tap.product1[15]$_DFF_PN0_/D.
proc register_base {name} {
    regsub {\$.*$} $name {} name
    regsub {/[A-Z_0-9]+$} $name {} name
    regsub -all {\[[0-9]+\]} $name {} name
    return $name
}
proc classify {start end start_clock end_clock pins} {
    if {$start in {rst_n presetn} || ($start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock)} {
        return bounds
    }
    foreach pin $pins {
        if {[string match u_align*.u_ram*.u_macro/* [pin_name $pin]]} { return sram }
    }
    if {[string match sym_* $end]} { return symbols }
    if {[string match u_sched.slot_ph* $start]} { return slot_phase }
    if {[string match u_carrier.* $start] || [string match u_carrier.* $end]} { return carrier }
    if {[string match u_error.* $start] && [string match u_fir.* $end]} { return error_broadcast }
    return "other:[register_base $start]->[register_base $end]"
}
set class_titles {
    slot_phase      "slot-phase operand selects into the multiplier array"
    carrier         "carrier loop (NCO, derotator, detector, loop filter)"
    error_broadcast "error broadcast into the tap update"
    symbols         "symbol outputs against the output delay"
    sram            "SRAM read and write paths"
    bounds          "clk/pclk crossing and reset bounds"
}

# FAILING ENDPOINTS
set ends [find_timing_paths -path_delay max -scenes $scene -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $margin]
set classes {}
foreach path_end $ends {
    set slack [get_property $path_end slack]
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set start_clock [get_property $path_end startpoint_clock]
    set end_clock [get_property $path_end endpoint_clock]
    if {$start_clock ne ""} { set start_clock [get_name $start_clock] }
    if {$end_clock ne ""} { set end_clock [get_name $end_clock] }
    set pins [[$path_end path] pins]
    set class [classify $start $end $start_clock $end_clock $pins]
    if {![dict exists $classes $class]} {
        dict set classes $class [dict create count 0 worst 1e30 start "" end "" starts {}]
    }
    set entry [dict get $classes $class]
    dict incr entry count
    dict set entry starts [lsort -unique [concat [dict get $entry starts] [list [register_base $start]]]]
    if {$slack < [dict get $entry worst]} {
        dict set entry worst $slack
        dict set entry start $start
        dict set entry end $end
    }
    dict set classes $class $entry
}

# WORST SLACK OF EACH NAMED CLASS
# Found by its own search, so that a class without failing endpoints still gets its margin.
proc worst_of {scene args} {
    set worst ""
    foreach query $args {
        foreach path_end [find_timing_paths -path_delay max -scenes $scene {*}$query] {
            set slack [get_property $path_end slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}
set srams [get_cells -hierarchical -filter "ref_name == $sram_master"]
set class_queries [dict create \
    slot_phase [list [list -from [get_cells u_sched.slot_ph*]]] \
    carrier [list [list -from [get_cells u_carrier.*]] [list -to [get_cells u_carrier.*]]] \
    error_broadcast [list [list -from [get_cells u_error.*] -to [get_cells u_fir.*]]] \
    symbols [list [list -to [get_ports sym_*]]] \
    sram [list [list -from $srams] [list -to $srams]] \
    bounds [list [list -from [get_ports {rst_n presetn}]] [list -from [get_clocks clk] -to [get_clocks pclk]] \
        [list -from [get_clocks pclk] -to [get_clocks clk]]]]
set class_worst {}
dict for {class queries} $class_queries {
    set worst [worst_of $scene {*}$queries]
    if {$worst eq ""} { error "class $class: no timed path found" }
    dict set class_worst $class $worst
}

# CLOCK INSERTION
# The latest and earliest propagated arrival of clk over its registers at the slow corner.
proc clock_spread {scene} {
    set late_max -1e30
    set late_min 1e30
    foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} continue
        set late_max [expr {max($late_max, $late)}]
        set late_min [expr {min($late_min, $late)}]
    }
    list $late_max [expr {$late_max - $late_min}]
}

# REPORT
set channel [open $report_file w]
puts $channel "budget: written by scripts/report_budget.tcl from the $stage database $::env(STAGE_DB), $parasitics, scene $scene, endpoints with setup slack below $margin ns"
puts $channel [format "budget: worst setup slack %.3f ns, %d endpoints listed" [worst_slack -max -scene $scene] [llength $ends]]
if {$stage eq "cts"} {
    lassign [clock_spread $scene] insertion skew
    puts $channel [format "budget: clk insertion %.3f ns, spread of arrivals %.3f ns at ss" $insertion $skew]
}
set order [lsort -command {apply {{a b} {
    expr {[dict get $::classes $a worst] < [dict get $::classes $b worst] ? -1 : 1}
}}} [dict keys $classes]]
foreach class [dict keys $class_titles] {
    if {![dict exists $classes $class]} {
        puts $channel [format "class %-16s worst %7.3f ns  endpoints     0  %s" $class [dict get $class_worst $class] \
            [dict get $class_titles $class]]
    }
}
foreach class $order {
    set entry [dict get $classes $class]
    set title [expr {[dict exists $class_titles $class] ? [dict get $class_titles $class] : "other paths"}]
    puts $channel [format "class %-16s worst %7.3f ns  endpoints %5d  %s" $class [dict get $entry worst] \
        [dict get $entry count] $title]
}
foreach class $order {
    set entry [dict get $classes $class]
    puts $channel ""
    puts $channel "== $class: worst path, [dict get $entry start] -> [dict get $entry end]"
    puts $channel "   start registers: [join [lrange [dict get $entry starts] 0 11] {, }][expr {[llength [dict get $entry starts]] > 12 ? {, ...} : {}}]"
    with_output_to_variable text {
        report_checks -path_delay max -scenes $scene -from [dict get $entry start] -to [dict get $entry end] \
            -fields {fanout} -digits 2
    }
    set lines {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s+([0-9]+\s+)?[-0-9.]+\s+[-0-9.]+ [v^] } $line]
            || [regexp {slack \(|clock network delay|library setup|clock uncertainty|reconvergence} $line]} {
            lappend lines $line
        }
    }
    if {![llength $lines]} { error "no path excerpt for class $class" }
    foreach line $lines { puts $channel $line }
}
close $channel
puts "budget: report written to $report_file"
