# ============================================================================
# floorplan_bad_pins.tcl
# Breaks a placed partition for the floorplan check
# ============================================================================

# An own input on the east edge and a staging macro that faces away from
# its channel must both fail the check.
set block [ord::get_db_block]
set die   [$block getDieArea]
foreach pin [[$block findBTerm eng_tvalid] getBPins] {
    set box [lindex [$pin getBoxes] 0]
    set dy  [expr {[$box yMax] - [$box yMin]}]
    set dx  [expr {[$box xMax] - [$box xMin]}]
    set layer [$box getTechLayer]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer [expr {[$die xMax] - $dx}] [$box yMin] [$die xMax] [expr {[$box yMin] + $dy}]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "MY"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        break
    }
}
