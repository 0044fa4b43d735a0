set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/timing.tcl

# DESIGN
read_views
read_db $out_dir/route.odb
set ::clock_tree_built 1
read_timing_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
hold_low_layer_nets
foreach {layer adjustment} $grt_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

proc is_fill {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match {*__decap_*} $master] || [string match {*__fill_*} $master]}
}

# START STATE
set start_cells [dict create]
foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# SCAN ENABLE
# Case analysis holds scan_en in both modes of the flow, so no repair sees the slews of its tree,
# which sign-off checks all the same. The enable is freed as in the clock-tree stage, and so are
# the tree's cells and nets, which that stage kept from later repairs. Spare cells stay held.
foreach mode [dict keys $modes] {
    set_mode $mode
    unset_case_analysis [get_ports $scan_enable]
}
set_mode func
set held {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && ![string match spare_* [$inst getName]]} { $inst setDoNotTouch 0; lappend held $inst }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch] && ![string match spare_* [$net getName]]} { $net setDoNotTouch 0; lappend held $net }
}

# PARASITICS
# The routed wires, extracted with the rules of the route stage's reports.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
proc read_extraction {rules_dir out_dir modes} {
    foreach {corner rules} {ss_100C_1v60 max ff_n40C_1v95 min} {
        extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
        write_spef $out_dir/final_$corner.spef
        foreach mode [dict keys $modes] { read_spef -corner ${mode}_$corner $out_dir/final_$corner.spef }
    }
}
read_extraction $rules_dir $out_dir $modes

# REPAIR
# Slew and capacitance are repaired to a tenth below their limits, for the difference between this
# extraction and sign-off's on long nets.
set slew_margin 10
set cap_margin 10
set lifted 0
foreach inst [$block getInsts] {
    if {[is_fill $inst]} { odb::dbInst_destroy $inst; incr lifted }
}
puts "route_eco: $lifted decap and fill cells lifted"
global_route -start_incremental

# PORT BUFFERS
# buffer_ports leaves out ports under case analysis, and the clock-tree stage's repair left the
# reset synchronizer's test-mode select on the rst_n port net in the base with the start phase
# (sign-off port_buffers, run r45), as in the spare base of run r25. Where such a port reaches a
# cell other than a buffer, a buffer of its own takes the port's loads and is held from repair.
set routed_port_buffers {rst_n}
foreach port $routed_port_buffers {
    set port_net [[$block findBTerm $port] getNet]
    set bare 0
    foreach iterm [$port_net getITerms] {
        if {![regexp {__(buf|clkbuf)_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {!$bare} continue
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$port_net getName] -buffer_name ${port}_port_buffer
    foreach iterm [$port_net getITerms] { [$iterm getInst] setDoNotTouch 1; lappend held [$iterm getInst] }
    $port_net setDoNotTouch 1
    lappend held $port_net
    puts "route_eco: $port buffered at the port"
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Setup is repaired on the routed wires to a small margin, with the constraints' case analysis
# back on scan_en: with the enable free the repair took shift paths for functional ones. With the
# start-phase netlist the spare base and the area-recovery revision came out of routing 0.069 and
# 0.016 ns short on tap update paths (run r45).
read_timing_constraints
set setup_margin 0.05
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
foreach object $held { $object setDoNotTouch 1 }

# LEGALIZATION
# Only new and resized cells move. Every other placed cell is locked meanwhile.
set locked {}
set changed_nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [[$inst getMaster] getName] eq [lindex [dict get $start_cells $name] 0]} {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend locked $inst }
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set changed_nets [$net getName] 1 }
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
foreach inst $locked { $inst setPlacementStatus PLACED }

# GLOBAL ROUTE
# Each net of a new or resized cell loses its wires, and the router connects it again.
set cleared 0
foreach name [dict keys $changed_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr cleared }
}
global_route -end_incremental -allow_congestion -verbose
puts "route_eco: wires removed from $cleared of [dict size $changed_nets] changed nets"

# DETAILED ROUTE
set route_time_limit 5400
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $out_dir/route_eco_drc.rpt -droute_time_limit $route_time_limit
# Nets over the antenna limits are repaired with the global-route stage's margin. Where the settings
# give antenna_route_margin, a first round also repairs the nets within that share below the limits.
set margin_round [expr {$antenna_route_margin > 0}]
foreach round {1 2 3} {
    set antennas [check_antennas]
    if {$antennas == 0 && !$margin_round} break
    if {$antennas == 0} {
        set repaired [repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin $antenna_route_margin]
        puts "route_eco: antenna round $round, $repaired repairs within $antenna_route_margin % of the limits"
    } else {
        puts "route_eco: antenna round $round, $antennas violations"
        repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    }
    set margin_round 0
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
        -output_drc $out_dir/route_eco_drc.rpt -droute_time_limit $route_time_limit
}

# FILL
filler_placement -prefix FILLER_ECO_ {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8
    sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
    sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose -report_file_name $out_dir/route_eco_check_placement.rpt

# SIGN-OFF DATABASE
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v

# CHECKS
detailed_route -check_only -output_drc $out_dir/final_drc.rpt
set report [open $out_dir/final_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $out_dir/final_antenna.rpt]
puts "route_eco: $violations router violations, $antennas antenna violations"
foreach net {VDD VSS} { check_power_grid -net $net }

# CHANGES
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    set name [$inst getName]
    if {![dict exists $start_cells $name]} { incr added; continue }
    lassign [dict get $start_cells $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} { incr resized }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} { incr moved }
}
puts "route_eco: cells added $added, resized $resized, moved $moved"

# REPORTS
# Slew and capacitance are reported with the enable still free, the timing with the constraints
# as sign-off reads them.
read_extraction $rules_dir $out_dir $modes
report_check_types -max_slew -max_capacitance -violators > $out_dir/route_eco_electrical.txt
set over [regexp -all {VIOLATED} [read [set channel [open $out_dir/route_eco_electrical.txt]]]]
close $channel
puts "route_eco: $over slew and capacitance violations with the scan enable free"
read_timing_constraints
read_extraction $rules_dir $out_dir $modes
report_stage route_eco
