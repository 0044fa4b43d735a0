set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/timing.tcl

# DESIGN
read_views
read_db $out_dir/cts.odb
set ::clock_tree_built 1
read_timing_constraints
if {$power_activity ne ""} { source $power_hook }
if {$area_recovery} { source $area_hook }

# ROUTING RESOURCES
# Tracks are held back on the lower layers, where pin access and the rails crowd the router. The
# placer never sees these figures, because it would inflate the cells by them. Upper layers stay
# on their tracks, so that the detailed router finds every wire that the global route counted.
set_routing_layers -signal $signal_layers -clock $clock_layers
hold_low_layer_nets
foreach {layer adjustment} $grt_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
file delete $out_dir/grt_congestion.rpt
global_route -congestion_report_file $out_dir/grt_congestion.rpt -allow_congestion -keep_to_tracks -verbose
estimate_parasitics -global_routing
report_stage grt_first

# ANTENNAS
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30

# REPAIR ON GLOBAL ROUTES
repair_design -case_ports
repair_timing -setup -setup_margin $grt_setup_margin
repair_timing -hold -hold_margin $grt_hold_margin
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose -report_file_name $out_dir/grt_check_placement.rpt
global_connect

# FINAL GLOBAL ROUTE
# The repairs moved cells and added buffers, so the whole design is routed again rather than
# patched, which would keep the overflow of the first route. The router writes its congestion
# report only where some edge is over capacity, so the first route's report is removed beforehand.
# Where this route stores no marker, the router writes the markers of an earlier route that the
# block still holds into the new report (GRT-1279), so those go too.
file delete $out_dir/grt_congestion.rpt
set old_markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$old_markers ne "NULL"} { odb::dbMarkerCategory_destroy $old_markers }
global_route -congestion_report_file $out_dir/grt_congestion.rpt -allow_congestion -keep_to_tracks -verbose
estimate_parasitics -global_routing
report_stage grt
set antennas [check_antennas -report_file $out_dir/grt_antenna.rpt]
puts "grt: $antennas antenna violations left for the router"

# OVERFLOW
# Detailed routing starts only from a global route that fits the tracks it was given.
set overflow 0
if {[file exists $out_dir/grt_congestion.rpt]} {
    set report [open $out_dir/grt_congestion.rpt]
    set overflow [regexp -all {violation type} [read $report]]
    close $report
}
puts "grt: $overflow gcell edges over capacity"
file delete $out_dir/grt_overflow.odb
if {$overflow} {
    write_db $out_dir/grt_overflow.odb
    error "global route overflows on $overflow gcell edges (grt_congestion.rpt, grt_overflow.odb)"
}
write_db $out_dir/grt.odb
