set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/timing.tcl
set guard_pins {}

# DESIGN
read_views
read_db $out_dir/final.odb
set ::clock_tree_built 1
read_timing_constraints

# PARASITICS
# Each corner's SPEF is extracted from the final DEF as sign-off extracts it (flow/extract.tcl).
# The layout tool's own extraction gave each net about 0.45 fF more and read 0.35 ns less setup
# slack on the changed registers than sign-off (run r29).
foreach corner [dict keys $corners] {
    foreach mode [dict keys $modes] { read_spef -corner ${mode}_$corner $out_dir/final_$corner.spef }
}

# CHANGED REGISTERS
set changed_pins [get_pins {u_carrier.u_phase_detector.pe[*]*/D}]
set file $out_dir/eco_changed_paths.txt
file delete $file
foreach scene [sta::scenes] {
    set name [$scene name]
    set_mode [lindex [split $name _] 0]
    foreach side {max min} {
        set path [lindex [find_timing_paths -to $changed_pins -path_delay $side -scenes $name] 0]
        set slack [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
        puts "eco: $name [expr {$side eq "max" ? "setup" : "hold"}] slack to the changed registers $slack"
        report_checks -to $changed_pins -path_delay $side -scenes $name -fields {slew cap fanout} >> $file
    }
}
set_mode func
report_stage eco
