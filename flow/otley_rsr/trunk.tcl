# ============================================================================
# trunk.tcl
# Planned clock trunk of the top
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan figures
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]

set partition_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
        lappend partition_insts $inst
    }
}
if {[llength $partition_insts] != 8} {
    error "trunk: expected 8 copies of $partition, found [llength $partition_insts]"
}

set column_edges {}
set row_bottoms  {}
set row_tops     {}
foreach inst $partition_insts {
    set box [$inst getBBox]
    lappend column_edges [$box xMin]
    lappend row_bottoms [$box yMin]
    lappend row_tops [$box yMax]
}
set column_edges [lsort -unique -integer $column_edges]
set row_bottoms  [lsort -unique -integer $row_bottoms]
set row_tops     [lsort -unique -integer $row_tops]
if {[llength $column_edges] != 2 || [llength $row_bottoms] != 4} {
    error "trunk: partitions stand in [llength $column_edges] columns and [llength $row_bottoms] rows, plan 2 by 4"
}

set column_a_right 0
set column_b_right 0
foreach inst $partition_insts {
    set box [$inst getBBox]
    if {[$box xMin] == [lindex $column_edges 0]} {
        set column_a_right [expr {max($column_a_right, [$box xMax])}]
    } else {
        set column_b_right [expr {max($column_b_right, [$box xMax])}]
    }
}

# The trunk climbs the channel between the columns and turns into the gap
# under each row, where the partitions take their clock at the south edge.
# Row 0's gap is the band between the core's edge and the row.
set channel_x [microns [expr {($column_a_right + [lindex $column_edges 1]) / 2}]]
set west_x    [microns [expr {([$core xMin] + [lindex $column_edges 0]) / 2}]]
set east_x    [microns [expr {($column_b_right + [$core xMax]) / 2}]]
set gap_y     [list [microns [expr {([$core yMin] + [lindex $row_bottoms 0]) / 2}]]]
foreach bottom [lrange $row_bottoms 1 end] top [lrange $row_tops 0 end-1] {
    lappend gap_y [microns [expr {($top + $bottom) / 2}]]
}
puts [format "trunk: channel at x %.2f um, strip roots at x %.2f and %.2f um, row gaps at y %s um" \
    $channel_x $west_x $east_x [join [lmap y $gap_y {format %.2f $y}] {, }]]

# ----------------------------------------------------------------------------
# Trunk cells
# ----------------------------------------------------------------------------

foreach cell [list $trunk_buffer $trunk_inverter] {
    if {[[ord::get_db] findMaster $cell] eq "NULL"} {
        error "trunk: no cell $cell"
    }
}
set trunk_cells {}
set trunk_wires {}
set inversions  [dict create]
set run_nets    [dict create]

# One trunk cell centred on a point, driven by the given net. Its output
# net is returned. Legalizing moves it by a site or a row at most.
proc trunk_cell {name cell point input} {
    global block trunk_cells trunk_wires inversions trunk_inverter
    set master [[ord::get_db] findMaster $cell]
    set dbu  [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block $master $name]
    set net  [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    lassign $point x y
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] \
        [expr {round($y * $dbu - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    lappend trunk_cells $inst
    lappend trunk_wires $net
    set before [expr {[dict exists $inversions [$input getName]] ? [dict get $inversions [$input getName]] : 0}]
    dict set inversions [$net getName] [expr {($before + ($cell eq $trunk_inverter)) % 2}]
    return $net
}

# Inverters spread evenly along a straight run, so that no wire between two
# of them exceeds the reach. The last one stands at the end point. A run
# that must end in the clock's own phase takes one inverter more where its
# count would leave it inverted. A run from a branch point, whose driver
# also drives another run, puts its first inverter at the lead.
proc trunk_run {name input from to {true_phase 0} {lead 0.0}} {
    global trunk_reach trunk_inverter inversions run_nets
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set start  0.0
    if {$lead > 0.0 && $length > $lead} {
        set start $lead
    }
    set steps [expr {max(1, int(ceil(($length - $start) / $trunk_reach)))}]
    set total [expr {$steps + ($start > 0.0)}]
    set before [expr {[dict exists $inversions [$input getName]] ? [dict get $inversions [$input getName]] : 0}]
    if {$true_phase && ($before + $total) % 2} {
        incr steps
    }
    set fractions {}
    if {$start > 0.0} {
        lappend fractions [expr {$start / $length}]
    }
    for {set step 1} {$step <= $steps} {incr step} {
        lappend fractions [expr {($start + ($length - $start) * $step / double($steps)) / $length}]
    }
    set net $input
    set index 0
    foreach fraction $fractions {
        incr index
        set x [expr {$x0 + ($x1 - $x0) * $fraction}]
        set y [expr {$y0 + ($y1 - $y0) * $fraction}]
        set net [trunk_cell ${name}_$index $trunk_inverter [list $x $y] $net]
        dict lappend run_nets $name [list $net $x $y]
    }
    return $net
}

# ----------------------------------------------------------------------------
# Loads taken off the port
# ----------------------------------------------------------------------------

set port_net [[$block findBTerm $trunk_port] getNet]
set partition_pins {}
set leaf_pins {}
foreach term [$port_net getITerms] {
    if {[[[$term getInst] getMaster] getName] eq $partition} {
        lappend partition_pins $term
    } else {
        lappend leaf_pins $term
    }
    $term disconnect
}

# ----------------------------------------------------------------------------
# Channel
# ----------------------------------------------------------------------------

# The runs up the channel fold into an H, so that every row's gap lies the
# same length of trunk from the foot: the middle of rows 0 and 3 first, then
# the middles of rows 0 and 1 and of rows 2 and 3, then each gap.
set foot [list $channel_x [lindex $gap_y 0]]
set net [trunk_cell clk_trunk_foot $trunk_buffer $foot $port_net]

set middle_y [expr {([lindex $gap_y 0] + [lindex $gap_y 3]) / 2.0}]
set net [trunk_run clk_trunk_middle $net $foot [list $channel_x $middle_y]]
set lead [expr {$trunk_reach * $trunk_branch_lead}]

set row_nets {}
foreach half {low high} rows {{0 1} {2 3}} {
    lassign $rows first second
    set half_y [expr {([lindex $gap_y $first] + [lindex $gap_y $second]) / 2.0}]
    set half_net [trunk_run clk_trunk_$half $net [list $channel_x $middle_y] [list $channel_x $half_y] 0 $lead]
    foreach row $rows {
        set row_y [lindex $gap_y $row]
        lappend row_nets $row [trunk_run clk_trunk_row$row $half_net [list $channel_x $half_y] [list $channel_x $row_y] 0 $lead]
    }
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# Each row's gap carries the trunk west and east. The inverter under each
# partition's clk pin drives that pin and the run on to the strip beyond,
# where the run turns up to the middle of the row and ends in the strip's
# leaf root. The channel's registers lie beside the trunk's early part, so
# their root is fed back to the channel from the first inverter of column
# A's strip run, which brings them level with the strips' registers.
set pins [dict create]
foreach term $partition_pins {
    set box  [[$term getInst] getBBox]
    set row  [lsearch -exact $row_bottoms [$box yMin]]
    set side [expr {[$box xMin] == [lindex $column_edges 0] ? "west" : "east"}]
    dict set pins $row,$side $term
}
set leaf_roots {}
foreach {row row_net} $row_nets {
    set row_y    [lindex $gap_y $row]
    set row_middle [microns [expr {([lindex $row_bottoms $row] + [lindex $row_tops $row]) / 2}]]
    foreach side {west east} strip_x [list $west_x $east_x] {
        if {![dict exists $pins $row,$side]} {
            error "trunk: no partition clock pin $side of the channel in row $row"
        }
        set pin [dict get $pins $row,$side]
        set pin_x [microns [lindex [term_centre $pin] 0]]
        set tap_net [trunk_run clk_trunk_row${row}_$side $row_net \
            [list $channel_x $row_y] [list $pin_x $row_y] 1 $lead]
        $pin connect $tap_net

        if {$side eq "west"} {
            set back_x  [expr {$pin_x + ($strip_x - $pin_x) / ceil(abs($strip_x - $pin_x) / $trunk_reach)}]
            set back_net [trunk_run clk_trunk_row${row}_${side}_head $tap_net \
                [list $pin_x $row_y] [list $back_x $row_y]]
            set strip_net [trunk_run clk_trunk_row${row}_${side}_strip $back_net \
                [list $back_x $row_y] [list $strip_x $row_y] 0 $lead]
            set root_net [trunk_run clk_trunk_row${row}_channel $back_net \
                [list $back_x $row_y] [list $channel_x $row_y] 1 $lead]
            lappend leaf_roots [list $root_net $channel_x $row_y]
        } else {
            set strip_net [trunk_run clk_trunk_row${row}_${side}_strip $tap_net \
                [list $pin_x $row_y] [list $strip_x $row_y]]
        }
        set root_net [trunk_run clk_trunk_row${row}_${side}_root $strip_net \
            [list $strip_x $row_y] [list $strip_x $row_middle] 1]
        lappend leaf_roots [list $root_net $strip_x $row_middle]
        puts [format "trunk: row %d %s, %s at x %.2f um, strip root at (%.2f, %.2f) um" \
            $row $side [[$pin getInst] getName] $pin_x $strip_x $row_middle]
    }
}

# ----------------------------------------------------------------------------
# Leaf roots
# ----------------------------------------------------------------------------

# Every register, latch and clock gate of the top joins the nearest leaf
# root, whose tree the tree builder grows.
set leaf_nets {}
set reaches [dict create]
foreach root $leaf_roots {
    dict set leaf_nets [[lindex $root 0] getName] 0
    dict set reaches [[lindex $root 0] getName] 0.0
}
foreach term $leaf_pins {
    lassign [term_centre $term] x y
    set x [microns $x]
    set y [microns $y]
    set best ""
    set best_distance 0
    foreach root $leaf_roots {
        lassign $root root_net root_x root_y
        set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $root_net
            set best_distance $distance
        }
    }
    $term connect $best
    dict incr leaf_nets [$best getName]
    if {$best_distance > [dict get $reaches [$best getName]]} {
        dict set reaches [$best getName] $best_distance
    }
}
dict for {name count} $leaf_nets {
    puts [format "trunk: %s takes %d clock pins, the farthest %.1f um away" $name $count [dict get $reaches $name]]
}

# ----------------------------------------------------------------------------
# Wide wires
# ----------------------------------------------------------------------------

# The trunk's wire sets most of its delay. Three times the width of M6 and
# M7 took the partitions' clock pins from 324 to 250 ps and the top's
# registers from 625 to 501 ps at the slow corner on the placement estimates
# (run R28). The leaf trees keep the tree builder's own rules.
create_ndr -name trunk_wide -width [list M6:M7 *$trunk_width] -spacing [list M6:M7 *$trunk_spacing]
foreach net [concat [list $port_net] $trunk_wires] {
    if {[$net getName] ni [dict keys $leaf_nets]} {
        assign_ndr -ndr trunk_wide -net [$net getName]
    }
}

foreach inst $trunk_cells {
    $inst setDoNotTouch 1
}
set trunk_leaf_nets [dict keys $leaf_nets]
foreach net $trunk_wires {
    if {[$net getName] ni $trunk_leaf_nets} {
        $net setDoNotTouch 1
    }
}
puts "trunk: [llength $trunk_cells] cells, [llength $trunk_wires] nets, [llength $trunk_leaf_nets] leaf roots"
