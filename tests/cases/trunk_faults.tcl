# ============================================================================
# trunk_faults.tcl
# Puts trunk wire off its layers for the trunk report
# ============================================================================

# The longest trunk net that is clean so far gets 10 um of M3 along its
# longest wire, 5 um to the side, which is far from every pin of the net.
# The report must fail and name that net.
lassign [clock_tree_nets $ports $partition_masters] case_trunk
lassign [split $clock_layers -] case_lowest case_highest
set case_net   "NULL"
set case_shape ""
set case_long  0
foreach net $case_trunk {
    set wire [trunk_wire [list $net] [layer_number $case_lowest] [layer_number $case_highest] $trunk_via_landing]
    if {[$net getWire] eq "NULL" || [dict size [dict get $wire off]]} {
        continue
    }
    set shapes [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set box [$shape getBox]
        set long [expr {max([$box dx], [$box dy])}]
        if {$long > $case_long} {
            set case_long  $long
            set case_net   $net
            set case_shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
if {$case_net eq "NULL"} {
    error "case: no routed trunk net without wire off its layers"
}

set case_dbu [[ord::get_db_block] getDbUnitsPerMicron]
lassign $case_shape x0 y0 x1 y1
set x [expr {($x0 + $x1) / 2 + 5 * $case_dbu}]
set y [expr {($y0 + $y1) / 2 + 5 * $case_dbu}]
set encoder [odb::dbWireEncoder]
$encoder append [$case_net getWire]
$encoder newPath [[[ord::get_db] getTech] findLayer M3] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 10 * $case_dbu}]
$encoder end
puts "case: 10 um of M3 on [$case_net getName] at ([expr {double($x) / $case_dbu}], [expr {double($y) / $case_dbu}]) um"
