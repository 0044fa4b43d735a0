set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
source $flow_dir/timing.tcl

# DESIGN
read_views
read_db $out_dir/final.odb
set ::clock_tree_built 1
read_timing_constraints
foreach corner [dict keys $corners] {
    foreach mode [dict keys $modes] { read_spef -corner ${mode}_$corner $out_dir/final_$corner.spef }
}
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

# BUDGETS
# Skew is the spread of late arrivals over the registers of a clock, insertion delay the latest
# of them, both at the slow corner, where they are largest. Skew is held to the tenth of the period
# that the tree was built for, and insertion delay to a third, so that port paths keep two thirds.
set skew_share 0.10
set insertion_share 0.33

# LATENCIES
# Macro clock pins and clock gates are no sinks of the register tree and are left out. Every
# register must have a propagated arrival at both corners.
proc late_arrivals {clock scene} {
    set times {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        set master [[sta::sta_to_db_inst $cell] getMaster]
        if {[$master findMTerm GCLK] ne "NULL"} continue
        with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "no propagated arrival of $clock at [get_full_name $pin] in $scene"
        }
        lappend times $late
    }
    if {![llength $times]} { error "$clock reaches no register in $scene" }
    return $times
}

set failures 0
foreach clock {clk pclk} {
    set period [get_property [get_clocks $clock] period]
    foreach corner [dict keys $corners] {
        set times [late_arrivals $clock func_$corner]
        set latest [tcl::mathfunc::max {*}$times]
        set skew [expr {$latest - [tcl::mathfunc::min {*}$times]}]
        set line [format "clocks %s %s: %d registers, insertion %.3f ns, skew %.3f ns" \
            $clock $corner [llength $times] $latest $skew]
        if {$corner eq "ss_100C_1v60"} {
            set skew_limit [expr {$skew_share * $period}]
            set insertion_limit [expr {$insertion_share * $period}]
            set ok [expr {$skew <= $skew_limit && $latest <= $insertion_limit}]
            append line [format " against %.3f and %.3f: %s" $insertion_limit $skew_limit [expr {$ok ? "PASS" : "FAIL"}]]
            if {!$ok} { incr failures }
        }
        puts $line
    }
}

if {$failures} {
    puts "clocks: $failures failed"
    exit 1
}
puts "clocks: all passed"
