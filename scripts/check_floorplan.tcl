set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
# The placed design by default; CHECK_DEF names the routed one.
if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
    read_def $::env(CHECK_DEF)
} else {
    read_def $out_dir/place.def
}
read_sdc $func_sdc
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0
proc report {name ok figure} {
    global failures
    puts [format "check %s: %s %s" $name [expr {$ok ? "PASS" : "FAIL"}] $figure]
    if {!$ok} { incr failures }
}
proc um {value} { expr {$value / $::dbu} }

# UTILIZATION
# Fill and decap cells do not count.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match *__decap_* [$master getName]]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { lappend macros $inst }
    set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$cell_area / $core_area}]
report utilization [expr {abs($utilization - $target_utilization) <= 0.02}] \
    [format "%.1f%% against %.1f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]

set aspect [expr {double([$core dx]) / [$core dy]}]
report aspect_ratio [expr {abs($aspect - $aspect_ratio) <= 0.05}] [format "%.3f against %.2f" $aspect $aspect_ratio]

# MACROS
set north {}
set south {}
foreach macro $macros {
    set box [$macro getBBox]
    if {[$box yMax] == [$core yMax]} {
        lappend north $macro
    } elseif {[$box yMin] == [$core yMin]} {
        lappend south $macro
    }
}
set row_length [expr {$sram_count / 2}]
report macro_rows [expr {[llength $north] == $row_length && [llength $south] == $row_length}] \
    "[llength $north] flush north, [llength $south] flush south of [llength $macros]"

# The port 0 pins must face the logic band, which lies between the rows.
set band_middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
set wrong {}
foreach macro $macros {
    set pin_box [[$macro findITerm clk0] getBBox]
    set box [$macro getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {abs($pin_y - $band_middle) >= abs($centre_y - $band_middle)} { lappend wrong "[$macro getName] [$macro getOrient]" }
}
report macro_orientation [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong ", "] : "port 0 faces the band"}]

set narrowest 1e9
foreach row [list $north $south] {
    set edge [$core xMin]
    foreach macro [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row] {
        set narrowest [expr {min($narrowest, [um [expr {[[$macro getBBox] xMin] - $edge}]])}]
        set edge [[$macro getBBox] xMax]
    }
}
report macro_channels [expr {$narrowest >= $macro_channel}] [format "narrowest %.1f um against %.1f um" $narrowest $macro_channel]

# PINS
set band_bottom [tcl::mathfunc::max {*}[lmap macro $south {[$macro getBBox] yMax}]]
set band_top [tcl::mathfunc::min {*}[lmap macro $north {[$macro getBBox] yMin}]]
set row_east [tcl::mathfunc::max {*}[lmap macro $macros {[$macro getBBox] xMax}]]
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set on_west [expr {[$box xMin] == [$die xMin]}]
    set on_east [expr {[$box xMax] == [$die xMax]}]
    set on_south [expr {[$box yMin] == [$die yMin]}]
    set band_middle_y [expr {($band_bottom + $band_top) / 2.0}]
    if {[string match rx0_* $name]} {
        set ok [expr {$on_west && $y >= $band_middle_y && $y <= $band_top}]
    } elseif {[string match rx1_* $name]} {
        set ok [expr {$on_west && $y >= $band_bottom && $y <= $band_middle_y}]
    } elseif {[string match sym_* $name]} {
        set ok $on_east
    } else {
        set ok [expr {$on_south && $x >= $row_east}]
    }
    if {!$ok} { lappend misplaced $name }
}
report pin_sides [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? "misplaced: [lrange $misplaced 0 9]" : "all pins on their edges"}]

# LAYERS
set layer_faults {}
if {$signal_layers ne "met1-met4"} { lappend layer_faults "signal layers $signal_layers" }
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni {met1 met2 met3 met4}} { lappend layer_faults "[$bterm getName] on $layer" }
        }
    }
}
foreach net {VDD VSS} {
    set strap_layers {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {[$box getWireShapeType] eq "DRCFILL"} continue
            if {[$box getWireShapeType] eq "FOLLOWPIN"} {
                if {$layer ne "met1"} { lappend layer_faults "$net rail on $layer" }
            } elseif {$layer ni {met4 met5}} {
                lappend layer_faults "$net strap on $layer"
            } else {
                dict set strap_layers $layer 1
            }
        }
    }
    if {[lsort [dict keys $strap_layers]] ne {met4 met5}} { lappend layer_faults "$net straps on [dict keys $strap_layers]" }
}
report routing_layers [expr {![llength $layer_faults]}] \
    [expr {[llength $layer_faults] ? [lrange [lsort -unique $layer_faults] 0 9] : "signals met1-met4, straps met4 and met5"}]

# SCAN CHAINS
# Each chain is traced from its scan input through the SCD and Q pins to its scan output.
set clock_of {}
foreach clock {clk pclk} {
    foreach cell [all_registers -clock $clock -cells] {
        dict lappend clock_of [[sta::sta_to_db_inst $cell] getName] $clock
    }
}
# A chain must not end on a synchronizer's first stage: a flop whose data comes from a register of
# another clock, or straight from a port or a constant.
proc foreign_data {inst clock} {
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
            if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"} {
                set name [$driver getName]
                if {![dict exists $::clock_of $name] || [dict get $::clock_of $name] ne $clock} { return 1 }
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

# Buffers and inverters that repair put on the chain are followed.
proc downstream {net} {
    set scan_pins {}
    set ports {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] } }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[[$iterm getMTerm] getName] eq "SCD"} { lappend scan_pins $iterm; continue }
            if {[$master findMTerm SCD] ne "NULL" || [$master isBlock]} continue
            set inputs [lsearch -all [lmap term [$inst getITerms] {$term isInputSignal}] 1]
            set outputs [lsearch -all -inline -not [lmap term [$inst getITerms] {
                expr {[$term isOutputSignal] ? $term : ""}
            }] ""]
            if {[llength $inputs] == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
                lappend queue [[lindex $outputs 0] getNet]
            }
        }
    }
    list $scan_pins $ports
}

set chain_faults {}
set lengths {}
set on_chain {}
foreach chain [concat $core_chains $apb_chains] {
    set clock [expr {$chain in $core_chains ? "clk" : "pclk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    while {$net ne "NULL"} {
        lassign [downstream $net] scan_pins ports
        if {[llength $scan_pins] > 1} { lappend chain_faults "chain $chain forks after [expr {$last eq "" ? "its input" : [$last getName]}]" }
        if {![llength $scan_pins]} {
            if {"scan_out\[$chain\]" ni $ports} { lappend chain_faults "chain $chain does not reach scan_out\[$chain\]" }
            break
        }
        set inst [[lindex $scan_pins 0] getInst]
        if {[dict exists $on_chain [$inst getName]]} { lappend chain_faults "chain $chain loops"; break }
        dict set on_chain [$inst getName] $chain
        if {![dict exists $clock_of [$inst getName]] || [dict get $clock_of [$inst getName]] ne $clock} {
            lappend chain_faults "[$inst getName] on chain $chain is not clocked by $clock alone"
        }
        incr length
        set last $inst
        set net [[$inst findITerm Q] getNet]
    }
    lappend lengths $length
    if {$length == 0} { lappend chain_faults "chain $chain is empty" }
    if {$last ne "" && [foreign_data $last $clock]} {
        lappend chain_faults "chain $chain ends on [$last getName], which may be a synchronizer's first stage"
    }
}
set core_lengths [lrange $lengths 0 [expr {[llength $core_chains] - 1}]]
if {[llength $core_lengths] && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    lappend chain_faults "core chains are unbalanced"
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} { lappend chain_faults "[$inst getName] is on no chain" }
}
if {[llength [$block getInsts]] && ![dict size $clock_of]} { lappend chain_faults "no clocked registers found" }
report scan_chains [expr {![llength $chain_faults]}] \
    [expr {[llength $chain_faults] ? [lrange $chain_faults 0 5] : "lengths $lengths, $scan_flops scan flops"}]

if {$failures} {
    puts "check: $failures failed"
    exit 1
}
puts "check: all passed"
