set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

# CORNER
# Each corner is written in a session of its own. With both corners loaded, the fast view would
# take the slow clock-to-output and hide hold misses at the level above.
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
set corner_library [dict get [dict create ss_100C_1v60 $slow_lib tt_025C_1v80 $::env(TYPICAL_LIB) \
    ff_n40C_1v95 $::env(FAST_LIB)] $corner]

# DESIGN
set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $corner_library
read_liberty $sram_lib
read_db $out_dir/final.odb

# PARASITICS
# The SPEF is the one that sign-off's extractor writes with the corner's rules (flow/extract_views.tcl).
# The layout tool's own extraction read 7.7% more capacitance at ss, which put the low-power
# revision's minimum period over the clock period (runs r29 and r36). The SPEF is read before the
# constraints, as in sign-off, so that the port budgets take their reference register with wires.
set spef $::env(VIEW_SPEF)
read_spef $spef

# CONSTRAINTS
# The constraints for views carry no driving cell, which the model would count into every arc.
# The parasitics are read again after them, so that the port loads are timed.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $spef

# TIMING MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
report_checks -path_delay min_max -format end -group_path_count 5 -digits 3 > $views_dir/${design}_$corner.txt

# ABSTRACT AND NETLIST
# Both are the same at every corner, so the slow session writes them.
if {$corner eq "ss_100C_1v60"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    write_verilog $views_dir/$design.v
}
