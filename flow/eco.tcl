set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/timing.tcl

# DESIGN
read_views
read_db $::env(BASE_DB)
set ::clock_tree_built 1
read_timing_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

proc is_fill {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match {*__decap_*} $master] || [string match {*__fill_*} $master]}
}

# START STATE
# Cells, places and wires of the routed database, for the counts at the end.
set start_cells [dict create]
foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc wire_print {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "" }
    return [list [$wire getLength] {*}[$net getTermCount]]
}
set start_wires [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    dict set start_wires [$net getName] [wire_print $net]
}

# CONNECTIVITY
# Every signal connection of the logic, with places and placement groups, for the cone comparison.
set connectivity $out_dir/eco_base.txt
set channel [open $connectivity w]
foreach bterm [$block getBTerms] {
    puts $channel [join [list port [$bterm getName] [[$bterm getNet] getName] [$bterm getIoType]] \t]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_fill $inst] || [$master getType] eq "CORE_WELLTAP"} continue
    set group [$inst getGroup]
    set fields [list cell [$inst getName] [$master getName] {*}[$inst getLocation] \
        [expr {$group eq "NULL" ? "" : [$group getName]}]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        lappend fields [[$iterm getMTerm] getName] [$net getName]
    }
    puts $channel [join $fields \t]
}
close $channel

# NEW CONES
# The changed registers' D cones of the ECO netlist are cut at every net that the database
# already holds, and the gates above the cuts come back as a patch.
set changed_registers {u_carrier.u_phase_detector.pe[*]*}
set patch_file $out_dir/eco_patch.txt
exec python3 scripts/eco_cones.py --eco $netlist --base $connectivity --liberty $slow_lib \
    --lef $tech_lef --lef $cell_lef --lef $sram_lef --registers $changed_registers --prefix eco_ \
    --out $patch_file >@ stdout 2>@ stderr

# Global routing follows the edits from here, so that only the changed nets get new routes.
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05
global_route -start_incremental

# PATCH
set touched_nets [dict create]
set new_cells {}
set changed_cells {}
set channel [open $patch_file]
set lines [split [string trim [read $channel]] "\n"]
close $channel
foreach line $lines {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "net"} { odb::dbNet_create $block [lindex $fields 1] }
}
foreach line $lines {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        cell {
            lassign $fields - name master_name
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
            foreach {pin net_name} [lrange $fields 3 end] {
                set net [$block findNet $net_name]
                [$inst findITerm $pin] connect $net
                dict set touched_nets $net_name 1
            }
            lappend new_cells $inst
        }
        connect {
            lassign $fields - name pin net_name
            set inst [$block findInst $name]
            set iterm [$inst findITerm $pin]
            set old_net [$iterm getNet]
            if {[$old_net getName] eq $net_name} continue
            $iterm disconnect
            $iterm connect [$block findNet $net_name]
            dict set touched_nets [$old_net getName] 1
            dict set touched_nets $net_name 1
            lappend changed_cells $inst
        }
    }
}
puts "eco: [llength $new_cells] cells added by the patch, [llength $changed_cells] registers reconnected"
if {![llength $changed_cells]} { error "no changed register has a new input" }

# SWEEP
# Gates whose outputs lost every load go, with the antenna diodes on those nets, and their inputs
# are looked at again. Registers, macros and ties stay.
proc live_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match {*__diode_*} [[[$iterm getInst] getMaster] getName]]} {
            incr loads
        }
    }
    return $loads
}
set removed_cells 0
set queue [dict keys $touched_nets]
while {[llength $queue]} {
    set queue [lassign $queue net_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [live_loads $net]} continue
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    if {[llength $drivers] != 1} continue
    set driver [lindex $drivers 0]
    set master [$driver getMaster]
    set inputs 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} { incr inputs }
    }
    if {[$master isBlock] || [$master isSequential] || !$inputs} continue
    set outputs 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [live_loads [$iterm getNet]]} { incr outputs }
    }
    if {$outputs} continue
    foreach iterm [$driver getITerms] {
        set input_net [$iterm getNet]
        if {$input_net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$iterm isOutputSignal]} continue
        dict set touched_nets [$input_net getName] 1
        lappend queue [$input_net getName]
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst ne $driver} { odb::dbInst_destroy $inst; incr removed_cells }
    }
    odb::dbInst_destroy $driver
    incr removed_cells
    dict unset touched_nets $net_name
    odb::dbNet_destroy $net
}
puts "eco: $removed_cells cells swept"

# PLACEMENT
# New cells start at the centre of the cells that they connect to, in the changed registers'
# placement group, and are legalized into the free sites of the region while every other cell
# is locked. The region's fill is taken out first and put back where it still fits.
set group [[lindex $changed_cells 0] getGroup]
set region_box [lindex [[$group getRegion] getBoundaries] 0]
set removed_fill {}
foreach inst [$block getInsts] {
    if {![is_fill $inst]} continue
    set box [$inst getBBox]
    if {[$box xMin] >= [$region_box xMin] && [$box xMax] <= [$region_box xMax] &&
        [$box yMin] >= [$region_box yMin] && [$box yMax] <= [$region_box yMax]} {
        lappend removed_fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}

set new_names [dict create]
foreach inst $new_cells { dict set new_names [$inst getName] 1 }
foreach pass {1 2 3} {
    foreach inst $new_cells {
        set x 0
        set y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 30} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {[dict exists $new_names [$other_inst getName]] && [$other_inst getPlacementStatus] eq "NONE"} continue
                lassign [$other_inst getLocation] other_x other_y
                incr x $other_x
                incr y $other_y
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $new_cells {
    if {[$inst getPlacementStatus] eq "NONE"} {
        $inst setLocation [expr {([$region_box xMin] + [$region_box xMax]) / 2}] [expr {([$region_box yMin] + [$region_box yMax]) / 2}]
        $inst setPlacementStatus PLACED
    }
    $group addInst $inst
}

set placed_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend placed_cells $inst
}
# The tie cells keep a site clear on each side against npc.2 while the new cells are legalized.
# The padding goes again before the check, because the fill beside the tie cells abuts them.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose -report_file_name $out_dir/eco_check_placement.rpt

# GLOBAL ROUTE
# Each net whose pins changed loses its wires, and the router connects it again.
proc clear_wires {net_names} {
    set block [ord::get_db_block]
    set cleared 0
    foreach net_name $net_names {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr cleared }
    }
    return $cleared
}
set cleared [clear_wires [dict keys $touched_nets]]
global_route -end_incremental -allow_congestion -verbose
puts "eco: wires removed from $cleared changed nets"

# REPAIR
# Only the new cells and, where the changed paths miss, the cells on those paths may change. All
# others are held, so that nothing outside the patch is sized, buffered or moved.
set changed_pins [lmap inst $changed_cells {
    get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && name == D"
}]
proc changed_slack {pins scene} {
    set path [lindex [find_timing_paths -to $pins -path_delay max -scenes $scene] 0]
    expr {$path eq "" ? 1e30 : [get_property $path slack]}
}
estimate_parasitics -global_routing
set slack [changed_slack $changed_pins func_ss_100C_1v60]
puts [format "eco: setup slack to the changed registers on global routes %.3f" $slack]
set held {}
set open_nets [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set open_nets [[$iterm getNet] getName] 1 }
        }
        continue
    }
    if {[$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held $inst
}
foreach net [$block getNets] {
    if {[dict exists $open_nets [$net getName]] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held $net
}
global_route -start_incremental

# The copied gates come in the ECO netlist's sizes, some of them too weak for the wires that their
# new places give them.
set slew_margin 20
set cap_margin 20
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# The gate in front of each changed register lengthens paths that had little slack. Where one
# misses at the slow corner, the cells of the changed unit on those paths get larger sizes or
# swapped pins, and no buffer or clock tree change. Global routes read these paths about 0.25 ns better
# than the extracted wires, hence the margin.
set repair_margin 0.4
set repair_cells [dict create]
set first_register [[lindex $changed_cells 0] getName]
set changed_unit [string range $first_register 0 [string last . $first_register]]
if {$slack < $repair_margin} {
    foreach path [find_timing_paths -to $changed_pins -path_delay max -scenes func_ss_100C_1v60 \
                      -group_path_count 200 -endpoint_path_count 10 -slack_max $repair_margin] {
        foreach pin [[$path path] pins] {
            if {[catch {sta::sta_to_db_inst [$pin instance]} inst] || $inst eq "NULL"} continue
            if {[string match "${changed_unit}*" [$inst getName]] && ![[$inst getMaster] isSequential]} {
                dict set repair_cells [$inst getName] $inst
                $inst setDoNotTouch 0
                $inst setPlacementStatus PLACED
            }
        }
    }
    repair_timing -setup -setup_margin $repair_margin -sequence {size swap} -few_cells -skip_last_gasp -skip_buffering
}
foreach inst $held { $inst setDoNotTouch 0 }

# Changed cells are legalized alone, and their nets routed again.
set changed_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_fill $inst]} continue
    if {[dict exists $start_cells $name]} {
        if {[[$inst getMaster] getName] eq [lindex [dict get $start_cells $name] 0]} {
            if {[dict exists $repair_cells $name]} { $inst setPlacementStatus LOCKED }
            continue
        }
        $inst setPlacementStatus PLACED
    } elseif {[$inst getGroup] eq "NULL"} {
        $group addInst $inst
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend changed_nets [$net getName] }
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
foreach net_name $changed_nets { dict set touched_nets $net_name 1 }
clear_wires $changed_nets
global_route -end_incremental -allow_congestion -verbose
estimate_parasitics -global_routing
puts [format "eco: setup slack to the changed registers after repair on global routes %.3f" \
    [changed_slack $changed_pins func_ss_100C_1v60]]

# DETAILED ROUTE
set route_time_limit 5400
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $out_dir/eco_route_drc.rpt -droute_time_limit $route_time_limit

# ANTENNAS
# Rerouted long nets can break the antenna rule again. Diodes go in and the router runs again,
# up to three rounds.
foreach round {1 2 3} {
    set antennas [check_antennas]
    puts "eco: antenna round $round, $antennas violations"
    if {$antennas == 0} break
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
        -output_drc $out_dir/eco_route_drc.rpt -droute_time_limit $route_time_limit
}
foreach inst $placed_cells { $inst setPlacementStatus PLACED }

# FILL
# The region's fill returns under its own names where no new, resized or moved cell took its
# sites, and new fill closes the remaining gaps.
set taken [dict create]
foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq
        [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach record $removed_fill {
    lassign $record name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set right [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            lassign $span left_edge right_edge
            if {$left_edge < $right && $x < $right_edge} { set free 0; break }
        }
    }
    if {!$free} continue
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
filler_placement -prefix ECO_FILLER_ {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8
    sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
    sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
puts "eco: [llength $removed_fill] fill cells lifted, $restored put back"
check_placement -verbose -report_file_name $out_dir/eco_check_placement.rpt

# ECO DATABASE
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

# DISTURBANCE
set added 0
set resized 0
set moved 0
set final_cells [dict create]
foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    set name [$inst getName]
    dict set final_cells $name 1
    if {![dict exists $start_cells $name]} { incr added; continue }
    lassign [dict get $start_cells $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} { incr resized }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} { incr moved }
}
set removed 0
dict for {name -} $start_cells {
    if {![dict exists $final_cells $name]} { incr removed }
}
set changed_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$net getName]
    if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne [wire_print $net]} { incr changed_wires }
}
dict for {name -} $start_wires {
    if {[$block findNet $name] eq "NULL"} { incr changed_wires }
}
puts "eco: cells added $added, removed $removed, resized $resized, moved $moved, nets rerouted $changed_wires"
puts [format "eco: disturbance %d of 250 (cells added and moved)" [expr {$added + $moved}]]

# TIMING
# The changed paths end at the reconnected registers. Parasitics come from the same extraction
# rules as the base flow's.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner rules} {ss_100C_1v60 max ff_n40C_1v95 min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $out_dir/final_$corner.spef
    foreach mode [dict keys $modes] { read_spef -corner ${mode}_$corner $out_dir/final_$corner.spef }
}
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
