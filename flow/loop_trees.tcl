# LOOP NET SINKS
# A sink is an input pin reached from the driver through buffers and inverters only. Its polarity
# counts the inverters on the way, and its required time is its slack plus its arrival through the
# old buffers.
proc tree_repeater {inst} {
    if {[$inst isDoNotTouch]} { return 0 }
    regexp {__(buf|clkbuf|inv|clkinv|bufinv)_[0-9]+$} [[$inst getMaster] getName]
}

proc tree_collect {net polarity} {
    upvar sinks sinks repeaters repeaters
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[tree_repeater $inst]} {
            lappend repeaters $inst
            set inverting [regexp {inv_} [[$inst getMaster] getName]]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    tree_collect [$output getNet] [expr {$polarity ^ $inverting}]
                }
            }
        } else {
            set box [$inst getBBox]
            set pin [sta::db_to_sta_pin $iterm]
            set cap [get_property [get_property $pin liberty_port] capacitance]
            set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
            set required [expr {[get_property $pin slack_max] + $arrival}]
            lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2}] $cap $polarity $required]
        }
    }
}

# CLUSTERS
# Sinks of one polarity are split at the median of the longer side until the pins and wire of a
# cluster fit the largest leaf cell and its half perimeter fits the span. The wire is counted as the
# rectilinear spanning tree of the pins, at most half again the Steiner tree that routing will lay.
proc tree_median {values} {
    lindex [lsort -integer $values] [expr {[llength $values] / 2}]
}

proc tree_spanning_length {points} {
    set length 0
    set distance {}
    foreach point [lrange $points 1 end] {
        lappend distance [expr {abs([lindex $point 0] - [lindex $points 0 0]) + abs([lindex $point 1] - [lindex $points 0 1])}]
    }
    set rest [lrange $points 1 end]
    while {[llength $rest]} {
        set nearest 0
        for {set i 1} {$i < [llength $rest]} {incr i} {
            if {[lindex $distance $i] < [lindex $distance $nearest]} { set nearest $i }
        }
        incr length [lindex $distance $nearest]
        lassign [lindex $rest $nearest] x y
        set rest [lreplace $rest $nearest $nearest]
        set distance [lreplace $distance $nearest $nearest]
        for {set i 0} {$i < [llength $rest]} {incr i} {
            set step [expr {abs([lindex $rest $i 0] - $x) + abs([lindex $rest $i 1] - $y)}]
            if {$step < [lindex $distance $i]} { lset distance $i $step }
        }
    }
    return $length
}

proc tree_clusters {cluster} {
    global loop_tree_wire_cap loop_tree_cluster_span tree_leaf_limit dbu
    set xs [lmap sink $cluster {lindex $sink 1}]
    set ys [lmap sink $cluster {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set load [tcl::mathop::+ 0.0 {*}[lmap sink $cluster {lindex $sink 3}]]
    if {$load <= $tree_leaf_limit && $width + $height <= $loop_tree_cluster_span * $dbu} {
        set points [lmap sink $cluster {lrange $sink 1 2}]
        set load [expr {$load + $loop_tree_wire_cap * [tree_spanning_length $points] / double($dbu)}]
    }
    if {[llength $cluster] == 1 || ($load <= $tree_leaf_limit && $width + $height <= $loop_tree_cluster_span * $dbu)} {
        set required [tcl::mathfunc::min {*}[lmap sink $cluster {lindex $sink 5}]]
        return [list [list [tree_median $xs] [tree_median $ys] $load [lmap sink $cluster {lindex $sink 0}] $required]]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $cluster]
    set half [expr {[llength $sorted] / 2}]
    concat [tree_clusters [lrange $sorted 0 $half-1]] [tree_clusters [lrange $sorted $half end]]
}

# ARBORESCENCE
# The heuristic of Rao, Sadayappan, Hwang and Shor ("The rectilinear Steiner arborescence
# problem", Known algorithms), with sinks in every quadrant: of all pairs of open nodes, the pair
# whose merge point lies farthest from the source is joined there, until one node is left. The merge
# point takes, in each coordinate, the median of the source and the two nodes, so it lies on a
# shortest path from the source to both. Every path from the source is then monotone in x and y,
# and each cluster is reached over its rectilinear distance.
proc tree_median3 {a b c} {
    expr {$a + $b + $c - max($a, $b, $c) - min($a, $b, $c)}
}

proc tree_arborescence {source_x source_y} {
    upvar node_x node_x node_y node_y node_children node_children
    set open [array names node_x]
    set next [llength $open]
    while {[llength $open] > 1} {
        set best -1
        set count [llength $open]
        for {set i 0} {$i < $count} {incr i} {
            set p [lindex $open $i]
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                set q [lindex $open $j]
                set x [tree_median3 $source_x $node_x($p) $node_x($q)]
                set y [tree_median3 $source_y $node_y($p) $node_y($q)]
                set reach [expr {abs($x - $source_x) + abs($y - $source_y)}]
                if {$reach > $best} {
                    set best $reach
                    set merge [list $p $q $x $y]
                }
            }
        }
        lassign $merge p q x y
        set node_x($next) $x
        set node_y($next) $y
        set node_children($next) [list $p $q]
        set open [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $open $p] $q]
        lappend open $next
        incr next
    }
    lindex $open 0
}

# BUFFERS ON THE TREE
# Loads are summed from the clusters up. Where one branch's pins and wire would pass the buffer
# limit, a buffer goes up that edge as far as the limit allows, and again above it. Where the
# branches at a node together pass it, the branch whose sinks are needed latest gets a buffer at the
# node, so that the earliest sinks keep the fewest stages. Each edge keeps its buffers from the top
# down, each with the load that it drives.
proc tree_edge_point {parent_x parent_y child_x child_y distance} {
    set rise [expr {abs($parent_y - $child_y)}]
    if {$distance <= $rise} {
        return [list $child_x [expr {$child_y + ($parent_y > $child_y ? $distance : -$distance)}]]
    }
    set run [expr {$distance - $rise}]
    list [expr {$child_x + ($parent_x > $child_x ? $run : -$run)}] $parent_y
}

proc tree_loads {node} {
    upvar node_x node_x node_y node_y node_children node_children node_load node_load edge_buffers edge_buffers \
        node_required node_required
    global loop_tree_wire_cap tree_buffer_limit tree_buffer_input dbu
    if {![info exists node_children($node)]} { return $node_load($node) }
    set branches {}
    foreach child $node_children($node) {
        set load [tree_loads $child]
        set length [expr {(abs($node_x($node) - $node_x($child)) + abs($node_y($node) - $node_y($child))) / double($dbu)}]
        set buffers {}
        set covered 0.0
        while {$load + $loop_tree_wire_cap * ($length - $covered) > $tree_buffer_limit} {
            set covered [expr {$covered + ($tree_buffer_limit - $load) / $loop_tree_wire_cap}]
            lassign [tree_edge_point $node_x($node) $node_y($node) $node_x($child) $node_y($child) \
                [expr {round($covered * $dbu)}]] x y
            set buffers [linsert $buffers 0 [list $x $y $tree_buffer_limit]]
            set load $tree_buffer_input
        }
        lappend branches [list $child [expr {$load + $loop_tree_wire_cap * ($length - $covered)}] $buffers \
            $node_required($child)]
    }
    set node_required($node) [tcl::mathfunc::min {*}[lmap branch $branches {lindex $branch 3}]]
    set total [tcl::mathop::+ 0.0 {*}[lmap branch $branches {lindex $branch 1}]]
    while {$total > $tree_buffer_limit} {
        set branches [lsort -real -decreasing -index 3 $branches]
        set index -1
        foreach branch $branches {
            incr index
            if {[lindex $branch 1] > $tree_buffer_input} break
        }
        if {[lindex $branches $index 1] <= $tree_buffer_input} break
        lassign [lindex $branches $index] child load buffers required
        set buffers [linsert $buffers 0 [list $node_x($node) $node_y($node) $load]]
        set branches [lreplace $branches $index $index [list $child $tree_buffer_input $buffers $required]]
        set total [expr {$total - $load + $tree_buffer_input}]
    }
    foreach branch $branches {
        set edge_buffers([lindex $branch 0]) [lindex $branch 2]
    }
    set node_load($node) $total
}

# PLACES
# A buffer that falls on a macro or its keep-out moves to the nearest point beside it.
set tree_macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {round($macro_keepout * $dbu)}]
    lappend tree_macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc tree_legal_point {x y} {
    global tree_macro_boxes
    foreach box $tree_macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
        }
    }
    list $x $y
}

# NETLIST
proc tree_cell {cell x y input_net} {
    global block tree_count tree_cells tree_nets
    incr tree_count
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] loop_tree_buffer_$tree_count]
    lassign [tree_legal_point $x $y] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block loop_tree_$tree_count]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $input_net }
        if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    lappend tree_cells $inst
    lappend tree_nets $net
    return $net
}

proc tree_build {node net} {
    upvar node_x node_x node_y node_y node_children node_children edge_buffers edge_buffers \
        leaf_cell leaf_cell leaf_sinks leaf_sinks
    global loop_tree_buffers
    if {![info exists node_children($node)]} {
        if {$leaf_cell($node) ne ""} {
            set net [tree_cell $leaf_cell($node) $node_x($node) $node_y($node) $net]
        }
        foreach iterm $leaf_sinks($node) { $iterm connect $net }
        return
    }
    foreach child $node_children($node) {
        set branch_net $net
        foreach buffer $edge_buffers($child) {
            lassign $buffer x y load
            set branch_net [tree_cell [tree_cell_for $loop_tree_buffers $load] $x $y $branch_net]
        }
        tree_build $child $branch_net
    }
}

proc tree_cell_for {cells load} {
    foreach {cell limit} $cells {
        if {$load <= $limit} { return $cell }
    }
    lindex $cells end-1
}

# ONE TREE
# Plans one tree from the register's output pin over the given sinks and returns the load at its
# root. With a net to start from, it also builds the tree, through a buffer beside the register
# where root_buffer is set.
proc tree_grow {sinks driver {net ""} {root_buffer 0}} {
    global loop_tree_leaf_buffers loop_tree_leaf_inverters loop_tree_buffers loop_tree_direct_load

    # Leaves: a buffer for each cluster of true sinks, an inverter for each cluster of inverted ones.
    # A small cluster of true sinks hangs on the tree itself, because a buffer would load the tree
    # about as much as its pins and add a stage.
    set leaf 0
    foreach polarity {0 1} {
        set cells [expr {$polarity ? $loop_tree_leaf_inverters : $loop_tree_leaf_buffers}]
        set group [lsearch -all -inline -index 4 $sinks $polarity]
        if {![llength $group]} continue
        foreach cluster [tree_clusters $group] {
            lassign $cluster x y load pins required
            set node_x($leaf) $x
            set node_y($leaf) $y
            set node_required($leaf) $required
            set leaf_sinks($leaf) $pins
            if {!$polarity && $load <= $loop_tree_direct_load} {
                set leaf_cell($leaf) ""
                set node_load($leaf) $load
            } else {
                set leaf_cell($leaf) [tree_cell_for $cells $load]
                set node_load($leaf) [get_property [lindex [get_lib_pins */$leaf_cell($leaf)/A] 0] capacitance]
            }
            incr leaf
        }
    }

    lassign [$driver getAvgXY] found source_x source_y
    set top [tree_arborescence $source_x $source_y]
    set node_x(root) $source_x
    set node_y(root) $source_y
    set node_children(root) [list $top]
    set load [tree_loads root]
    if {$net eq ""} { return $load }

    if {$root_buffer} {
        set cell [tree_cell_for $loop_tree_buffers $load]
        set net [tree_cell $cell $source_x $source_y $net]
        set load [get_property [lindex [get_lib_pins */$cell/A] 0] capacitance]
    }
    tree_build root $net
    return [list $leaf $load]
}

# TREES
estimate_parasitics -placement
set tree_buffer_limit [lindex $loop_tree_buffers end]
set tree_buffer_input [get_property [lindex [get_lib_pins */[lindex $loop_tree_buffers end-1]/A] 0] capacitance]
set tree_leaf_limit [lindex $loop_tree_leaf_buffers end]
set tree_count 0
set tree_cells {}
set tree_nets {}
set tree_roots {}
foreach inst [$block getInsts] {
    foreach pattern $loop_tree_roots {
        if {[string match $pattern [$inst getName]] && [$inst findITerm Q] ne "NULL"} { lappend tree_roots $inst }
    }
}

foreach root $tree_roots {
    set driver [$root findITerm Q]
    set root_net [$driver getNet]
    set sinks {}
    set repeaters {}
    tree_collect $root_net 0

    # Old buffers and inverters go, with the nets between them.
    foreach sink $sinks { [lindex $sink 0] disconnect }
    foreach inst $repeaters {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { odb::dbNet_destroy [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
    }

    # On a net whose pins alone pass the load of one buffer, sinks that must be reached early get a
    # tree of their own, which is smaller and so has fewer stages than the tree of the rest.
    set first [llength $tree_cells]
    set critical {}
    set others $sinks
    if {[tcl::mathop::+ 0.0 {*}[lmap sink $sinks {lindex $sink 3}]] > $tree_buffer_limit} {
        set critical [lmap sink $sinks {expr {[lindex $sink 5] < $loop_tree_critical_required ? $sink : [continue]}}]
        set others [lmap sink $sinks {expr {[lindex $sink 5] < $loop_tree_critical_required ? [continue] : $sink}}]
    }
    set groups [lsearch -all -inline -not [list $critical $others] {}]

    # The register drives the trees alone where a larger register of its kind can, and else drives
    # a buffer beside it for each tree.
    set family [regsub {_[0-9]+$} [[$root getMaster] getName] {}]
    set sizes [concat {*}[lmap {cell limit} $loop_tree_registers {
        expr {[string match ${family}_* $cell] ? [list $cell $limit] : [continue]}
    }]]
    set load [tcl::mathop::+ 0.0 {*}[lmap group $groups {tree_grow $group $driver}]]
    set root_buffer [expr {![llength $sizes] || $load > [lindex $sizes end]}]
    set clusters 0
    set load 0.0
    foreach group $groups {
        lassign [tree_grow $group $driver $root_net $root_buffer] leaves root_load
        incr clusters $leaves
        set load [expr {$load + $root_load}]
    }
    if {[llength $sizes]} {
        $root swapMaster [[ord::get_db] findMaster [tree_cell_for $sizes $load]]
    }
    $root_net setDoNotTouch 1
    lappend tree_nets $root_net
    puts [format "loop trees: %-44s %4d sinks (%3d early) in %3d clusters, %3d buffers, %3d cells removed, %s" \
        [$root getName] [llength $sinks] [llength $critical] $clusters [expr {[llength $tree_cells] - $first}] \
        [llength $repeaters] [[$root getMaster] getName]]
}

# KEPT
# Later repairs would otherwise rebuild the trees. The cells may still move in legalization.
foreach inst $tree_cells { $inst setDoNotTouch 1 }
foreach net $tree_nets { $net setDoNotTouch 1 }
puts "loop trees: [llength $tree_roots] nets, [llength $tree_cells] cells"
