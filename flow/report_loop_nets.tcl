set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/timing.tcl

# DESIGN
read_views
read_db $out_dir/final.odb
read_timing_constraints
foreach mode [dict keys $modes] { read_spef -corner ${mode}_ss_100C_1v60 $out_dir/final_ss_100C_1v60.spef }
set_mode func
set scene func_ss_100C_1v60

# LOOP NETS
# The slot-phase selects reach every multiplier and the error broadcast copies reach every tap
# cell of their group. For each driver: the registers it reaches, and the worst slack from it.
set channel [open $out_dir/loop_nets.txt w]
set drivers [concat \
    [get_pins -of_objects [get_cells u_sched.slot_ph*] -filter "direction == output"] \
    [get_pins -of_objects [get_cells u_error.g_copy*] -filter "direction == output"]]
foreach pin $drivers {
    set name [get_full_name $pin]
    set loads [llength [get_fanout -from $pin -endpoints_only -only_cells]]
    set path [find_timing_paths -from $pin -path_delay max -scene $scene]
    set slack [expr {[llength $path] ? [get_property $path slack] : "none"}]
    puts $channel [format "%-60s registers %5d  worst setup slack %s" $name $loads $slack]
}
close $channel
