set block [ord::get_db_block]

# FLIPPED MACRO
# The westmost macro of branch 0 turns to MX, so that its port 0 pins face the north edge.
set branch0_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_align0* [$inst getName]]} { lappend branch0_macros [$inst getName] }
}
set flipped [lindex [lsort $branch0_macros] 0]
set macro [$block findInst $flipped]
$macro setPlacementStatus PLACED
$macro setOrient MX
$macro setPlacementStatus FIRM

# MISPLACED PIN
# One branch 0 sample pin moves to the east edge.
set bterm [$block findBTerm "rx0_i\[0\]"]
set old_pin [lindex [$bterm getBPins] 0]
set box [lindex [$old_pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
set y [$box yMin]
odb::dbBPin_destroy $old_pin
set new_pin [odb::dbBPin_create $bterm]
set east [[$block getDieArea] xMax]
odb::dbBox_create $new_pin $layer [expr {$east - $width}] $y $east [expr {$y + $height}]
$new_pin setPlacementStatus PLACED
