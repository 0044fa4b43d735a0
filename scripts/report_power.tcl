set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl

set stage $::env(STAGE)
set report_file $::env(POWER_REPORT)
set activity_file $::env(POWER_VCD)

# DESIGN
# One session at the typical corner, where sign-off reports power.
set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $::env(TYPICAL_LIB)
read_liberty $sram_lib
read_db $::env(STAGE_DB)
if {$stage ne "place"} { set ::clock_tree_built 1 }
read_sdc $func_sdc
if {$stage ne "place"} { set_propagated_clock [all_clocks] }
source $platform_dir/setRC.tcl
if {$stage eq "final"} {
    set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.nom.calibre
    set spef_file [file rootname $report_file].spef
    write_spef $spef_file
    read_spef $spef_file
    set parasitics "extracted, nominal rules"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ACTIVITY
# The workload run of the synthesized netlist names every net that synthesis made. Nets that the
# layout added take the activity that the timer propagates to them.
with_output_to_variable vcd_log { read_vcd -scope $power_activity_scope -nets $activity_file }
if {![regexp {Annotated ([0-9]+) pin activities} $vcd_log -> annotated] || $annotated == 0} {
    error "power: no activity read from $activity_file"
}

# STATED MACRO POWER
# The limits add a fixed power to every SRAM macro on top of its Liberty view.
set config $::env(SIGNOFF_CONFIG)
set channel [open $config]
set text [read $channel]
close $channel
if {![regexp {include *= *"([^"]+)"} $text -> limits_file]} { error "power: $config names no limits file" }
set channel [open $limits_file]
set text [read $channel]
close $channel
if {![regexp "$sram_master *= *(\[0-9.\]+)" $text -> macro_stated_mw]} {
    error "power: $limits_file gives no power for $sram_master"
}
set block [ord::get_db_block]
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { incr macros }
}
set stated_mw [expr {$macros * $macro_stated_mw}]

# GROUPS
with_output_to_variable groups { report_power -digits 4 }
set figures [dict create]
foreach group {Sequential Combinational Clock Macro} {
    if {![regexp "\n$group +(\[-0-9.e+\]+) +(\[-0-9.e+\]+) +(\[-0-9.e+\]+) +(\[-0-9.e+\]+)" $groups -> \
            internal switching leakage total]} {
        error "power: no $group line in report_power"
    }
    dict set figures $group [expr {$total * 1e3}]
}
set total [expr {[dict get $figures Sequential] + [dict get $figures Combinational] + [dict get $figures Clock] \
    + [dict get $figures Macro] + $stated_mw}]

# CELL CLASSES
# Cells that the layout added have flat names: the clock tree's clkbuf, clkload and SRAM clock
# taps, and each repair's own prefix. Cells of the netlist keep their unit's path.
proc cell_class {name master} {
    if {[string match *__sdlclkp* $master]} { return clock_gates }
    if {[regexp {_clock_(drive|delay)$} $name]} { return clock_tree }
    if {[string match {*.*} $name] || [regexp {^_[0-9]+_$} $name]} {
        if {[regexp {__s?df} $master]} { return registers }
        return logic
    }
    if {[regexp {^(clkbuf|clkload|clkinv)} $name]} { return clock_tree }
    if {[regexp {^([a-z_]+?)_?[0-9]+$} $name -> prefix]} { return $prefix }
    return other
}
set classes [dict create]
set watts [dict create]
set scene [lindex [sta::scenes] 0]
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[regexp {__(fill|decap|tapvpwrvgnd|diode)_} $master] || $master eq $sram_master} continue
    set class [cell_class [get_full_name $inst] $master]
    set power [lindex [sta::instance_power $inst $scene] 3]
    if {![dict exists $classes $class]} { dict set watts $class 0.0 }
    dict incr classes $class
    dict set watts $class [expr {[dict get $watts $class] + $power}]
}

# CLOCK PIN SLEW
# Sign-off holds the slew at every register clock pin at this corner.
set slew_worst 0.0
set slew_pin ""
if {$stage ne "place"} {
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $slew_worst} {
            set slew_worst $slew
            set slew_pin [get_full_name $pin]
        }
    }
}

# REPORT
set lines {}
lappend lines [format "power %s: %.2f mW, clock %.2f, sequential %.2f, combinational %.2f, macros %.2f (%.2f Liberty, %.1f stated)" \
    $stage $total [dict get $figures Clock] [dict get $figures Sequential] [dict get $figures Combinational] \
    [expr {[dict get $figures Macro] + $stated_mw}] [dict get $figures Macro] $stated_mw]
lappend lines "power $stage: workload activity of $annotated pins, parasitics $parasitics"
if {$slew_pin ne ""} {
    lappend lines [format "power %s: clock pin slew at most %.0f ps, at %s" $stage [expr {$slew_worst * 1e3}] $slew_pin]
}
foreach {class power} [lsort -stride 2 -index 1 -real -decreasing $watts] {
    lappend lines [format "cells %-14s %6d cells %8.3f mW" $class [dict get $classes $class] [expr {$power * 1e3}]]
}
set channel [open $report_file w]
puts $channel [join $lines "\n"]
puts $channel ""
puts $channel $groups
close $channel
foreach line $lines { puts $line }
