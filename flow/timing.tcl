# CORNERS
# Setup and hold are repaired at both corners and in both modes. The SRAM has a typical view
# only, which serves both corners under the larger derate that the constraints give it.
set fast_lib $::env(FAST_LIB)
set corners [dict create ss_100C_1v60 $slow_lib ff_n40C_1v95 $fast_lib]
set modes [dict create func $func_sdc shift $shift_sdc]

proc read_views {} {
    global tech_lef cell_lef sram_lef sram_lib corners threads
    set_thread_count $threads
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    dict for {corner library} $corners { read_liberty $library }
    read_liberty $sram_lib
}

proc read_timing_constraints {} {
    global corners modes sram_lib platform_dir
    foreach {mode sdc} $modes { read_sdc -mode $mode $sdc }
    if {[llength [sta::scenes]] < [dict size $corners] * [dict size $modes]} {
        foreach {mode sdc} $modes {
            dict for {corner library} $corners {
                define_scene ${mode}_$corner -mode $mode -liberty [list $library $sram_lib]
            }
        }
    }
    set_mode func
    if {[llength $::guard_pins]} { set_clock_uncertainty -setup $::guard_uncertainty [get_pins $::guard_pins] }
    source $platform_dir/setRC.tcl
}

# REPORTS
proc report_stage {stage} {
    global out_dir
    set file $out_dir/${stage}_timing.txt
    set summary {}
    foreach scene [sta::scenes] {
        set name [$scene name]
        foreach side {max min} {
            set slack [worst_slack -$side -scene $name]
            set tns [total_negative_slack -$side -scene $name]
            lappend summary [format "%s: %-22s %-5s wns %7.3f tns %9.3f" $stage $name \
                [expr {$side eq "max" ? "setup" : "hold"}] $slack $tns]
        }
    }
    set channel [open $file w]
    puts $channel [join $summary "\n"]
    close $channel
    foreach line $summary { puts $line }
    foreach scene [sta::scenes] {
        report_checks -path_delay max -scenes [$scene name] -group_path_count 5 -format end >> $file
        report_checks -path_delay min -scenes [$scene name] -group_path_count 5 -format end >> $file
    }
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $file
    report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} >> $file
}

# LOW-LAYER NETS
# Nets named by low_layer_nets, or on the pins of low_layer_pins, are routed below met4, so that a
# metal-only change that routes them again leaves via3 and above as they are.
proc hold_low_layer_nets {} {
    global low_layer_nets low_layer_pins low_layers
    set nets {}
    foreach pattern $low_layer_nets { lappend nets {*}[get_nets -quiet $pattern] }
    foreach pattern $low_layer_pins { lappend nets {*}[get_nets -quiet -of_objects [get_pins -quiet $pattern]] }
    if {[llength $nets]} {
        source $::env(LAYOUT_NETS_HOOK)
        hold_net_layers $low_layers $nets
    }
    return [llength $nets]
}
