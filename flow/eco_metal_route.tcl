set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $threads

# DESIGN
# A scratch session from the patched DEF. Every net that the change leaves alone becomes a special
# net with its wires as special wires, so that the router sees them as fixed shapes and routes only
# the changed nets. The incremental router on the routed database moves neighbours and clock
# trunks too, whatever their wire type.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $out_dir/eco_patched.def
set block [ord::get_db_block]
set met1 [[ord::get_db_tech] findLayer met1]

set changed [dict create]
set channel [open $out_dir/eco_changed_nets.txt]
foreach name [split [string trim [read $channel]] "\n"] { dict set changed $name 1 }
close $channel
set pin_vias [dict create]
set channel [open $out_dir/eco_pin_vias.txt]
foreach line [split [string trim [read $channel]] "\n"] {
    set fields [split $line \t]
    dict set pin_vias [lindex $fields 0] [lrange $fields 1 end]
}
close $channel

# HELD NETS
set held_nets {}
set shape [odb::dbShape]
proc wire_shapes {wire} {
    global shape
    set result {}
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set box [$via getBBox]
            lappend result [list via $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]]
        } else {
            lappend result [list wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $result
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        foreach item [wire_shapes $wire] {
            if {[lindex $item 0] eq "via"} {
                lassign $item - via x y
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                lassign $item - layer x0 y0 x1 y1
                odb::dbSBox_create $special $layer $x0 $y0 $x1 $y1 NONE
            }
        }
        odb::dbWire_destroy $wire
        lappend held_nets $net
    }
    $net setSpecial
}

# PIN CONTACTS
# Each pin of a changed net is reached through the met1 pad of the contact that it had in the
# spare base, which stands in for the pin as a port of the net, so that li1 and mcon stay as they
# were. The router otherwise enters the pins anew, and lone contacts put back into the nets' wires
# it moves as it sees fit (run r25).
set stubs 0
dict for {net_name -} $changed {
    set net [$block findNet $net_name]
    foreach iterm [$net getITerms] {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {![dict exists $pin_vias $pin] || [dict get $pin_vias $pin] eq "met1"} continue
        lassign [dict get $pin_vias $pin] via x y x0 y0 x1 y1
        $iterm disconnect
        set stub [odb::dbBTerm_create $net eco_stub_$stubs]
        set stub_pin [odb::dbBPin_create $stub]
        odb::dbBox_create $stub_pin $met1 $x0 $y0 $x1 $y1
        $stub_pin setPlacementStatus PLACED
        incr stubs
    }
}
puts "eco_route: [llength $held_nets] nets held as special nets, [dict size $changed] changed nets, $stubs pin contacts"

# ROUTING
# The changed nets take metal and via layers up to the top of eco_signal_layers, so that via4 and
# met5 stay as they are. A changed net that stayed within low_layers in the spare base stays there
# again, so that via3 and met4 change only on the nets that had them (eco_upper_nets.txt).
set_routing_layers -signal $eco_signal_layers -clock $eco_signal_layers
set upper [dict create]
set channel [open $out_dir/eco_upper_nets.txt]
foreach name [split [string trim [read $channel]] "\n"] { dict set upper $name 1 }
close $channel
set low_nets {}
dict for {net_name -} $changed {
    if {[dict exists $upper $net_name]} continue
    set net [get_nets -quiet $net_name]
    if {$net eq ""} { error "eco_route: changed net $net_name not found" }
    lappend low_nets $net
}
source $::env(LAYOUT_NETS_HOOK)
hold_net_layers $low_layers $low_nets
puts "eco_route: [dict size $upper] changed nets up to [lindex [split $eco_signal_layers -] 1],\
    [llength $low_nets] held to $low_layers"
global_route -verbose
detailed_route -bottom_routing_layer [lindex [split $eco_signal_layers -] 0] \
    -top_routing_layer [lindex [split $eco_signal_layers -] 1] -output_drc $out_dir/eco_route_drc.rpt
set report [open $out_dir/eco_route_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
puts "eco_route: $violations router violations"

# Only the changed nets' wires are taken from this session. The held wires go before the DEF is
# written, since DEF cannot express some of their small patches as special wires.
foreach net $held_nets {
    foreach special [$net getSWires] { odb::dbSWire_destroy $special }
}
write_def $out_dir/eco_routed.def
