set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/timing.tcl
set guard_pins {}

# DESIGN
read_views
read_def $out_dir/eco_spliced.def
set ::clock_tree_built 1
read_timing_constraints
set block [ord::get_db_block]

source $::env(LAYOUT_NETS_HOOK)
set wiring_faults [wiring_faults]
puts "eco: $wiring_faults wiring faults in the spliced wires"

write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v

# CHECKS
detailed_route -check_only -output_drc $out_dir/final_drc.rpt
set report [open $out_dir/final_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $out_dir/final_antenna.rpt]
puts "eco: $violations router violations, $antennas antenna violations"
foreach net {VDD VSS} { check_power_grid -net $net }

if {$violations || $antennas || $wiring_faults} { error "eco: the routed change is not clean" }
