set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl

# CORNER
# One corner a session, with the cells' Liberty and the extraction rules of that corner.
set corner $::env(CAPTURE_CORNER)
set corner_rules [dict create ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min]
if {![dict exists $corner_rules $corner]} { error "unknown corner $corner" }
set cell_lib [file join [file dirname $slow_lib] sky130_fd_sc_hd__$corner.lib]
set rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $corner_rules $corner].calibre

# DESIGN
set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_lib
read_liberty $sram_lib
read_db $out_dir/final.odb

# PARASITICS
set spef_file $out_dir/sram_capture_$corner.spef
extract_parasitics -ext_model_file $rules_file
write_spef $spef_file
read_spef $spef_file

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $func_sdc
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

proc ns {seconds} { format %.3f [sta::time_sta_ui $seconds] }

proc clock_arrival {pin side} {
    with_output_to_variable text { report_arrival -digits 4 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clk arrival at [get_full_name $pin]"
    }
    return [expr {$side eq "early" ? $early : $late}]
}

# The one hold data check that ends at a macro clock pin, or an error where there is none.
proc data_check {sram_clock} {
    set ends [find_timing_paths -path_delay min -to $sram_clock]
    if {[llength $ends] != 1 || ![[lindex $ends 0] is_data_check]} {
        error "no hold data check at [get_full_name $sram_clock]"
    }
    return [lindex $ends 0]
}

# CHECKS BY REGISTER
# Each macro's checks are taken off and put back one at a time, so that every capture register
# gets its own slack. With all of them back, the worst must equal the least of those.
set failures 0
set macros [get_cells -hierarchical -filter "ref_name == $sram_master"]
set register_count 0
set worst ""
set macro_slacks {}
foreach sram $macros {
    set name [get_full_name $sram]
    set sram_clock [get_pins -of_objects $sram -filter "lib_pin_name == clk0"]
    set read_data [get_pins -of_objects $sram -filter "lib_pin_name =~ dout0*"]
    set capture_clocks {}
    foreach capture [get_fanout -from $read_data -endpoints_only -only_cells] {
        if {[string match *__diode_* [get_property $capture ref_name]]} continue
        set capture_clock [get_pins -quiet -of_objects $capture -filter "lib_pin_name == CLK"]
        if {![llength $capture_clock]} { error "$name: read data ends at [get_full_name $capture], which has no CLK pin" }
        lappend capture_clocks $capture_clock
    }
    if {![llength $capture_clocks]} { error "$name: no capture register on dout0" }

    set clk0_early [clock_arrival $sram_clock early]
    puts [format "capture %s %s: clk0 early %.3f ns" $corner $name $clk0_early]
    foreach capture_clock $capture_clocks {
        unset_data_check -rise_from $capture_clock -rise_to $sram_clock -hold
    }
    set least ""
    foreach capture_clock $capture_clocks {
        set_data_check -rise_from $capture_clock -rise_to $sram_clock -hold 0.0
        set check [data_check $sram_clock]
        set slack [ns [$check slack]]
        puts [format "capture %s %s: %-34s clock late %.3f ns, pessimism removed %.3f ns, slack %.3f ns" \
            $corner $name [get_full_name [$capture_clock instance]] [clock_arrival $capture_clock late] \
            [expr {-[ns [$check check_crpr]]}] $slack]
        if {$least eq "" || $slack < $least} { set least $slack }
        unset_data_check -rise_from $capture_clock -rise_to $sram_clock -hold
        incr register_count
    }
    foreach capture_clock $capture_clocks {
        set_data_check -rise_from $capture_clock -rise_to $sram_clock -hold 0.0
    }
    set together [ns [[data_check $sram_clock] slack]]
    dict set macro_slacks $name $together
    set ok [expr {$least >= 0.0 && abs($together - $least) < 0.0015}]
    puts [format "capture %s %s: %d registers, worst slack %.3f ns (%.3f with all checks): %s" \
        $corner $name [llength $capture_clocks] $least $together [expr {$ok ? "PASS" : "FAIL"}]]
    if {!$ok} { incr failures }
    if {$worst eq "" || $least < $worst} { set worst $least }
}

# WITHOUT THE MULTICYCLE
# The same checks against the previous rising edge, as default timing would take them, must read
# exactly one period more.
set period [get_property [get_clocks clk] period]
foreach sram $macros {
    unset_path_exceptions -hold -to [get_pins -of_objects $sram -filter "lib_pin_name == clk0"]
}
set shifts {}
foreach sram $macros {
    set loose [ns [[data_check [get_pins -of_objects $sram -filter "lib_pin_name == clk0"]] slack]]
    lappend shifts [expr {$loose - [dict get $macro_slacks [get_full_name $sram]]}]
}
set ok [expr {abs([tcl::mathfunc::min {*}$shifts] - $period) < 0.0015 && abs([tcl::mathfunc::max {*}$shifts] - $period) < 0.0015}]
puts [format "capture %s: without the hold multicycle the checks read %.3f to %.3f ns more, against a period of %.3f ns: %s" \
    $corner [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts] $period [expr {$ok ? "PASS" : "FAIL"}]]
if {!$ok} { incr failures }

# SUMMARY
set expected_macros $sram_count
if {[llength $macros] != $expected_macros} {
    puts "capture $corner: [llength $macros] macros found, $expected_macros expected"
    incr failures
}
set verdict [expr {$failures ? "FAIL" : "PASS"}]
puts [format "capture %s: %d macros, %d registers, worst slack %.3f ns: %s" \
    $corner [llength $macros] $register_count $worst $verdict]
if {$failures} { exit 1 }
