set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $out_dir/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# FEED POINTS
# The chip's grid feeds every met5 strap at both ends, on the west and east edges of the die.
# Each point lies on the strap's centre line, half a strap width in from the edge.
set derived {}
foreach net {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
            set half [expr {[$box getDY] / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box xMin] == [$die xMin]} { lappend points [list [expr {[$box xMin] + $half}] $y] }
            if {[$box xMax] == [$die xMax]} { lappend points [list [expr {[$box xMax] - $half}] $y] }
        }
    }
    set rows {}
    foreach point [lsort -integer -index 1 [lsort -integer -index 0 $points]] {
        lappend rows [format {["met5", %.2f, %.2f]} {*}[lmap value $point { expr {$value / double($dbu)} }]]
    }
    if {![llength $rows]} { error "$net has no met5 strap that ends on the west or east edge" }
    dict set derived $net $rows
}

# TOML BLOCK
set block_text ""
foreach net {VDD VSS} {
    append block_text "sources.$net = \[\n"
    foreach {west east} [dict get $derived $net] {
        append block_text "    $west, $east,\n"
    }
    append block_text "\]\n"
}
set channel [open $out_dir/power_sources.toml w]
puts -nonewline $channel $block_text
close $channel

# CHECK
# The sign-off configuration must list exactly these points.
set channel [open $::env(SIGNOFF_CONFIG)]
set config [read $channel]
close $channel
set failures 0
foreach net {VDD VSS} {
    set start [string first "sources.$net = \[" $config]
    set end [string first "\n\]" $config $start]
    if {$start < 0 || $end < 0} {
        puts "check power_sources: FAIL no sources.$net in $::env(SIGNOFF_CONFIG)"
        incr failures
        continue
    }
    set listed [string range $config $start $end]
    set given [lsort [regexp -all -inline {\["met5", [-0-9.]+, [-0-9.]+\]} $listed]]
    set wanted [lsort [dict get $derived $net]]
    set missing [lmap row $wanted { expr {$row in $given ? [continue] : $row} }]
    set extra [lmap row $given { expr {$row in $wanted ? [continue] : $row} }]
    if {[llength $missing] || [llength $extra]} {
        puts "check power_sources: FAIL $net missing [lrange $missing 0 3], not on a strap end [lrange $extra 0 3]"
        incr failures
    } else {
        puts "check power_sources: PASS $net [llength $wanted] points"
    }
}
if {$failures} {
    puts "check: power sources disagree with the database, see $out_dir/power_sources.toml"
    exit 1
}
