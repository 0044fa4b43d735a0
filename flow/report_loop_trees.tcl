set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/timing.tcl

# DESIGN
# STAGE_DB is a placed or clock-tree database of either build, and STAGE says which. After the
# tree the clocks are propagated, as cts.tcl leaves them.
read_views
read_db $::env(STAGE_DB)
set ::clock_tree_built [expr {$::env(STAGE) ne "place"}]
read_timing_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_file $::env(TREE_REPORT)

# GLOBAL ROUTE
# With GLOBAL_ROUTE=1 the database is routed globally with the resources of global_route.tcl, and
# the wire of the loop nets is measured on the routes.
set routed [expr {[info exists ::env(GLOBAL_ROUTE)] && $::env(GLOBAL_ROUTE)}]
if {$routed} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment met1 0.25
    set_global_routing_layer_adjustment met2 0.15
    set_global_routing_layer_adjustment met3 0.05
    set_global_routing_layer_adjustment met4 0.05
    set congestion_file [file rootname $report_file]_congestion.rpt
    file delete $congestion_file
    global_route -congestion_report_file $congestion_file -allow_congestion -keep_to_tracks
    estimate_parasitics -global_routing
    set overflow 0
    if {[file exists $congestion_file]} {
        set channel [open $congestion_file]
        set overflow [regexp -all {violation type} [read $channel]]
        close $channel
    }
} else {
    estimate_parasitics -placement
}

# ACTIVITY
# slot_ph[0] toggles every cycle, the other two bits twice a slot. The error copies and the NCO
# registers load once a slot, and random data toggles half of those loads.
set_power_activity -pins [get_pins {u_sched.slot_ph\[0\]*/Q}] -activity 1.0
set_power_activity -pins [get_pins {u_sched.slot_ph\[1\]*/Q u_sched.slot_ph\[2\]*/Q}] -activity 0.333
set_power_activity -pins [get_pins {u_error.g_copy*/Q u_carrier.u_nco.cs*/Q u_carrier.u_nco.sn*/Q}] -activity 0.083

# LOOP NETS
# The tree of a net is every buffer and inverter reached from its register, and its sinks are the
# other input pins so reached, as loop_trees.tcl finds them.
proc walk_tree {net} {
    upvar sinks sinks repeaters repeaters nets nets
    lappend nets $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {__(buf|clkbuf|inv|clkinv|bufinv)_[0-9]+$} [[$inst getMaster] getName]]} {
            lappend repeaters $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { walk_tree [$output getNet] }
            }
        } else {
            lappend sinks $iterm
        }
    }
}

proc pin_arrival {iterm} {
    set pin [sta::db_to_sta_pin $iterm]
    expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}

proc path_slack {pin side scene} {
    set path [find_timing_paths -through $pin -path_delay $side -scenes $scene]
    expr {[llength $path] ? [get_property $path slack] : "inf"}
}

set wire_cap [expr {[est::wire_signal_capacitance [lindex [sta::scenes] 0]] * 1e6}]
set groups {
    slot_phase {u_sched.slot_ph*}
    error_broadcast {u_error.g_copy*}
    nco {u_carrier.u_nco.cs* u_carrier.u_nco.sn*}
}
set lines {}
set summary {}
foreach {group patterns} $groups {
    set totals [dict create nets 0 sinks 0 repeaters 0 area 0.0 wire 0.0 power 0.0 \
        setup_ss inf setup_ff inf hold_ff inf delay 0.0 spread 0.0]
    foreach inst [$block getInsts] {
        set match 0
        foreach pattern $patterns { if {[string match $pattern [$inst getName]]} { set match 1 } }
        if {!$match || [$inst findITerm Q] eq "NULL"} continue
        set driver [$inst findITerm Q]
        set sinks {}
        set repeaters {}
        set nets {}
        walk_tree [$driver getNet]

        # delay from the register's output to each sink, at ss
        set start [pin_arrival $driver]
        set delays [lsort -real [lmap iterm $sinks {expr {[pin_arrival $iterm] - $start}}]]
        set delay [lindex $delays end]
        set spread [expr {$delay - [lindex $delays 0]}]

        set pin [sta::db_to_sta_pin $driver]
        set setup_ss [path_slack $pin max func_ss_100C_1v60]
        set setup_ff [path_slack $pin max func_ff_n40C_1v95]
        set hold_ff [path_slack $pin min func_ff_n40C_1v95]

        set area 0.0
        set power 0.0
        foreach repeater $repeaters {
            set master [$repeater getMaster]
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
            set power [expr {$power + [lindex [sta::instance_power [sta::db_to_sta_inst $repeater] \
                [lindex [sta::scenes] 0]] 3]}]
        }

        # wire in um: global routes where routed, else the placement estimate's capacitance over the
        # capacitance per um of the signal wire
        set wire 0.0
        if {$routed} {
            set length_file [file rootname $report_file]_wire.txt
            report_wire_length -net [lmap net $nets {$net getName}] -global_route -file $length_file
            set channel [open $length_file]
            set rows [lrange [split [string trim [read $channel]] "\n"] 1 end]
            close $channel
            if {[llength $rows] != [llength $nets]} { error "global route lengths for [llength $rows] of [llength $nets] nets" }
            foreach row $rows { set wire [expr {$wire + [lindex $row 2]}] }
        } else {
            foreach net $nets {
                with_output_to_variable text { report_net -scene func_ss_100C_1v60 -digits 6 [$net getName] }
                if {![regexp {Wire capacitance: ([0-9.e-]+)} $text -> capacitance]} { error "no wire estimate for [$net getName]" }
                set wire [expr {$wire + $capacitance / $wire_cap}]
            }
        }

        lappend lines [format "%-46s sinks %5d  repeaters %4d  delay %6.3f  spread %6.3f  setup ss %7.3f ff %7.3f  hold ff %6.3f  wire %8.0f  power %7.1f uW" \
            [string map {\\ {}} [$inst getName]] [llength $sinks] [llength $repeaters] $delay $spread \
            $setup_ss $setup_ff $hold_ff $wire [expr {$power * 1e6}]]
        dict incr totals nets
        dict incr totals sinks [llength $sinks]
        dict incr totals repeaters [llength $repeaters]
        foreach {key value} [list area $area wire $wire power $power] {
            dict set totals $key [expr {[dict get $totals $key] + $value}]
        }
        foreach {key value} [list setup_ss $setup_ss setup_ff $setup_ff hold_ff $hold_ff] {
            dict set totals $key [expr {min([dict get $totals $key], $value)}]
        }
        foreach {key value} [list delay $delay spread $spread] {
            dict set totals $key [expr {max([dict get $totals $key], $value)}]
        }
    }
    lappend summary [format "%-16s nets %3d  sinks %5d  repeaters %4d (%6.0f um2)  worst delay %6.3f  spread %6.3f  setup ss %7.3f ff %7.3f  hold ff %6.3f  wire %8.0f um  power %7.1f uW" \
        $group {*}[lmap key {nets sinks repeaters area delay spread setup_ss setup_ff hold_ff wire} {dict get $totals $key}] \
        [expr {[dict get $totals power] * 1e6}]]
}

# DESIGN FIGURES
lappend summary [format "design           setup ss %7.3f  tns ss %9.3f  setup ff %7.3f  hold ff %6.3f" \
    [worst_slack -max -scene func_ss_100C_1v60] [total_negative_slack -max -scene func_ss_100C_1v60] \
    [worst_slack -max -scene func_ff_n40C_1v95] [worst_slack -min -scene func_ff_n40C_1v95]]
if {$routed} {
    with_output_to_variable text { report_wire_length -summary -global_route }
    lappend summary "design           global route overflow $overflow gcell edges"
    lappend summary [string trim $text]
}

set channel [open $report_file w]
puts $channel [join $summary "\n"]
puts $channel ""
puts $channel [join $lines "\n"]
close $channel
foreach line $summary { puts "loop trees: $line" }

# LOOP PATHS
# The worst path through each group's registers, at both corners.
set channel [open [file rootname $report_file]_paths.txt w]
close $channel
foreach {group patterns} $groups {
    set pins [get_pins -quiet [lmap pattern $patterns {string cat $pattern /Q}]]
    foreach scene {func_ss_100C_1v60 func_ff_n40C_1v95} {
        report_checks -through $pins -path_delay max -scenes $scene -fields {slew cap fanout} \
            >> [file rootname $report_file]_paths.txt
    }
}
