# SCAN TWINS
# Every sky130hd flop has a twin with SCD and SCE in front of the same storage element
# (dfxtp to sdfxtp, dfrtp to sdfrtp, edfxtp to sedfxtp and so on).
proc scan_twin {master_name} {
    if {[regexp {^sky130_fd_sc_hd__(e?)df([a-z]+)_([0-9]+)$} $master_name -> enable kind size]} {
        set prefix [expr {$enable eq "e" ? "sedf" : "sdf"}]
        return sky130_fd_sc_hd__${prefix}${kind}_${size}
    }
    return ""
}

proc is_scan_flop {inst} {
    expr {[[$inst getMaster] findMTerm SCD] ne "NULL" && [[$inst getMaster] findMTerm SCE] ne "NULL"}
}

# SWAP
# The twins have two more pins, so each flop is rebuilt under its own name rather than swapped in place.
proc swap_scan_flops {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin_name [scan_twin [[$inst getMaster] getName]]
        if {$twin_name eq ""} continue
        set twin [$db findMaster $twin_name]
        if {$twin eq "NULL"} { error "no scan twin $twin_name for [$inst getName]" }
        set name [$inst getName]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        set scan_inst [odb::dbInst_create $block $twin "${name}__scan"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isSpecial]} continue
            set pin [[$iterm getMTerm] getName]
            $iterm disconnect
            [$scan_inst findITerm $pin] connect $net
        }
        odb::dbInst_destroy $inst
        $scan_inst rename $name
        $scan_inst setOrient $orient
        $scan_inst setLocation {*}$location
        $scan_inst setPlacementStatus $status
        [$scan_inst findITerm SCE] connect $enable_net
        incr swapped
    }
    puts "scan: $swapped flops swapped for their scan twins"
}

# CHAIN ENDS
# A chain must not end on the first stage of a synchronizer, which would then drive a port. A flop
# whose data comes from a register of another clock, or straight from a port or a constant (a reset
# synchronizer), is kept away from the end.
proc register_clocks {clocks} {
    set clock_of {}
    foreach clock $clocks {
        foreach cell [all_registers -clock $clock -cells] {
            dict lappend clock_of [[sta::sta_to_db_inst $cell] getName] $clock
        }
    }
    return $clock_of
}

proc is_storage {master} {
    expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"}
}

proc foreign_data {inst clock clock_of} {
    set queue [list [list [[$inst findITerm D] getNet] 1]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net direct
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {$direct && [llength [$net getBTerms]]} { return 1 }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [$driver getMaster]
            if {[string match *conb* [$master getName]]} {
                if {$direct} { return 1 }
                continue
            }
            if {[is_storage $master]} {
                set name [$driver getName]
                if {![dict exists $clock_of $name] || [dict get $clock_of $name] ne $clock} { return 1 }
                continue
            }
            set inputs [lsearch -all -inline -not [lmap input [$driver getITerms] {
                expr {[$input isInputSignal] ? [$input getNet] : ""}
            }] ""]
            set through [expr {$direct && [llength $inputs] == 1}]
            foreach input $inputs { lappend queue [list $input $through] }
        }
    }
    return 0
}

# ORDER
# Serpentine through bands of a few rows: up the west half of the group and down the east half, so
# that each chain starts and ends near its ports on the south edge.
proc serpentine {insts band} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set keyed {}
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        lappend keyed [list $inst $x $y]
    }
    set keyed [lsort -real -index 1 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set west [lrange $keyed 0 [expr {$half - 1}]]
    set east [lrange $keyed $half end]
    set order {}
    foreach side {west east} direction {1 -1} {
        set banded {}
        foreach item [set $side] {
            lassign $item inst x y
            set row [expr {int(floor($y / $band))}]
            set along [expr {($row % 2) ? -$x : $x}]
            lappend banded [list $inst [expr {$direction * $row}] [expr {$direction * $along}]]
        }
        foreach item [lsort -real -index 2 [lsort -integer -index 1 $banded]] {
            lappend order [lindex $item 0]
        }
    }
    return $order
}

# STITCH
proc net_of {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# A tie cell or buffer that only drove the scan output goes with its net.
proc remove_dead_drivers {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach driver $drivers {
        set inputs {}
        foreach iterm [$driver getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL"} continue
            if {[$iterm isOutputSignal]} return
            if {[$iterm isInputSignal]} { lappend inputs $other }
        }
        odb::dbInst_destroy $driver
        foreach input $inputs { remove_dead_drivers $input }
    }
}

proc connect_chain {index flops} {
    set block [ord::get_db_block]
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set previous_net [$in_port getNet]
    if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_in\[$index\]"]
        $in_port connect $previous_net
    }
    foreach inst $flops {
        [$inst findITerm SCD] connect $previous_net
        set previous_net [net_of $block [$inst findITerm Q] "[$inst getName]_scan_q"]
    }
    set old_net [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous_net
    if {$old_net ne "NULL"} { remove_dead_drivers $old_net }
}

proc stitch_scan_chains {core_clock core_chains apb_clock apb_chains band report} {
    set clock_of [register_clocks [list $core_clock $apb_clock]]
    set lines {}
    foreach clock [list $core_clock $apb_clock] chains [list $core_chains $apb_chains] {
        set flops {}
        foreach cell [all_registers -clock $clock -cells -edge_triggered] {
            set inst [sta::sta_to_db_inst $cell]
            if {[is_scan_flop $inst] && [dict get $clock_of [$inst getName]] eq $clock} { lappend flops $inst }
        }
        set count [llength $chains]
        set by_x [lsort -command compare_x $flops]
        set start 0
        foreach chain $chains {
            set remaining [expr {[llength $by_x] - $start}]
            set length [expr {($remaining + $count - 1) / $count}]
            incr count -1
            set group [serpentine [lrange $by_x $start [expr {$start + $length - 1}]] $band]
            incr start $length
            set last [expr {[llength $group] - 1}]
            while {$last > 0 && [foreign_data [lindex $group $last] $clock $clock_of]} { incr last -1 }
            set group [concat [lreplace $group $last $last] [list [lindex $group $last]]]
            connect_chain $chain $group
            lappend lines [list $chain $clock [llength $group] [[lindex $group 0] getName] [[lindex $group end] getName]]
        }
    }
    set channel [open $report w]
    foreach line $lines { puts $channel [join $line "\t"] }
    close $channel
    foreach line $lines { puts "scan: chain [lindex $line 0] on [lindex $line 1], [lindex $line 2] flops" }
}

proc compare_x {a b} {
    set xa [[$a getBBox] xMin]
    set xb [[$b getBBox] xMin]
    expr {$xa < $xb ? -1 : ($xa > $xb ? 1 : 0)}
}
