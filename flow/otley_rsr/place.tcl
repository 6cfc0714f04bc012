# ============================================================================
# place.tcl
# Top-level placement, scan stitching and repair
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. lib common.tcl]
source [file join $flow_dir lib scan.tcl]
source [file join $flow_dir otley_rsr setup.tcl]

open_stage 1_floorplan
read_kit_libs $macro_libs
read_constraints

# Repair keeps the synthesized logic. Cones that it rebuilds are placed
# between their inputs, and in the crossbar strip those lie rows apart, so
# the wire then runs out to the new cells and back. The feedthrough inputs
# miss by what the partition views take, so repair goes on past them to the
# ends within reach.
keep_repaired_logic 1 1

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

global_placement -skip_io -density $place_density

# Chain 32 holds the fabric-domain flops. Every other top flop is on clk and
# joins one of the eight chains of the row whose band holds it, which runs
# from the channel below its partitions to the one above. Scan links are
# timed in functional mode too, and the top has no routing over the
# partitions to spare. So the first chain of a row takes the flops of the
# channel between the columns and then those of the west strip, the chains
# of column B cut the crossbar strip by x, and each strip is snaked up and
# back down, so that every segment begins and ends in the channel below its
# row. The other chains of column A hold only their partition's flops, which
# lengthens the longest chain by about 15%.
set main   {}
set fabric {}
set other  {}
foreach flop [scan_flops] {
    switch [clock_root $flop] {
        clk     { lappend main $flop }
        fab_clk { lappend fabric $flop }
        default { lappend other [$flop getName] }
    }
}
if {[llength $other]} {
    error "flops on no known clock: [lrange $other 0 9]"
}

set block [ord::get_db_block]
set gap   [expr {round($partition_gap * [$block getDbUnitsPerMicron])}]
set floors {}
for {set row 0} {$row < 4} {incr row} {
    lappend floors [expr {[[[$block findInst u_chan[expr {2 * $row}]] getBBox] yMin] - $gap}]
}
set rows [dict create]
foreach flop $main {
    set y [lindex [inst_centre $flop] 1]
    set row 0
    for {set index 1} {$index < 4} {incr index} {
        if {$y >= [lindex $floors $index]} {
            set row $index
        }
    }
    dict lappend rows $row $flop
}

# A chain of an upper row reaches its scan ports under the channel between
# the columns. Scan links are timed in functional mode as well, and the scan
# ports keep only half a period there, so such a chain climbs the channel
# through one top flop at the foot of each row below its own, and comes back
# down the same way. Buffers in the channel at its row's south edge keep the
# wires off the partitions.
proc buffer_loads {net group {loads {}}} {
    set block  [ord::get_db_block]
    set name   "[$group getName]_buffer[llength [$group getInsts]]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $name]
    set inner  [odb::dbNet_create $block ${name}_net]
    if {[llength $loads] == 0} {
        set loads [$net getITerms]
    }
    foreach pin $loads {
        if {[$pin isInputSignal]} {
            $pin disconnect
            $pin connect $inner
        }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT"} {
            $port disconnect
            $port connect $inner
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    $group addInst $buffer
}

# Scan inputs on a net: flop and partition scan inputs and lockup latches
proc scan_loads {net} {
    set loads {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set inst [$pin getInst]
        set name [[$pin getMTerm] getName]
        if {$name eq "SI" || [string match scan_in* $name]
            || ([string match scan_lockup_* [$inst getName]] && $name eq "D")} {
            lappend loads $pin
        }
    }
    return $loads
}

set per_row  [expr {2 * $partition_chains}]
set column_a [[[$block findInst u_chan0] getBBox] xMin]
set column_b [[[$block findInst u_chan1] getBBox] xMin]
set foot_x [expr {([[[$block findInst u_chan0] getBBox] xMax] + $column_b) / 2}]
set relays [dict create]
for {set row 0} {$row < 3} {incr row} {
    set foot_y  [expr {max([lindex $floors $row], [[$block getCoreArea] yMin])}]
    set nearest {}
    foreach flop [dict get $rows $row] {
        lassign [inst_centre $flop] x y
        lappend nearest [list [expr {abs($x - $foot_x) + abs($y - $foot_y)}] $flop]
    }
    set nearest [lsort -integer -index 0 $nearest]
    set count   [expr {2 * $per_row * (3 - $row)}]
    dict set relays $row [lmap pair [lrange $nearest 0 [expr {$count - 1}]] {lindex $pair 1}]
    dict set rows $row [lmap pair [lrange $nearest $count end] {lindex $pair 1}]
}

# Flops under column B, west of the crossbar strip, stand in the channel at
# a row's south edge, such as the configuration bus registers of row 3.
# They close the first column-B segment from east to west, so that their
# links stay short and the last reaches that chain's lockup latch.
set strip_x [[[$block findInst u_chan1] getBBox] xMax]

for {set row 0} {$row < 4} {incr row} {
    set west    {}
    set between {}
    set under   {}
    set east    {}
    foreach flop [dict get $rows $row] {
        set x [lindex [inst_centre $flop] 0]
        if {$x < $column_a} {
            lappend west $flop
        } elseif {$x < $column_b} {
            lappend between $flop
        } elseif {$x < $strip_x} {
            lappend under [list $x $flop]
        } else {
            lappend east $flop
        }
    }
    set under [lmap pair [lsort -integer -decreasing -index 0 $under] {lindex $pair 1}]
    set first [concat [serpentine $between $scan_band 1] [serpentine $west $scan_band 1]]

    # A chain of row 0 with no top segment ran from its scan input port
    # through the lockup latch into the partition. In function mode the
    # port's budget and the latch's half cycle left that path 277 ps short
    # at the slow corner (run R28), so each such chain takes one of the
    # channel's flops ahead of its latch.
    set spare [expr {$row == 0 ? $partition_chains - 1 : 0}]
    set segments [list [lrange $first $spare end]]
    for {set index 1} {$index < $partition_chains} {incr index} {
        if {$row == 0} {
            lappend segments [list [lindex $first [expr {$index - 1}]]]
        } else {
            lappend segments {}
        }
    }
    foreach group [split_by_x $east $partition_chains] {
        lappend segments [serpentine $group $scan_band 1]
    }
    lset segments $partition_chains [concat [lindex $segments $partition_chains] $under]
    for {set index 0} {$index < $per_row} {incr index} {
        set chain   [expr {$row * $per_row + $index}]
        set segment [lindex $segments $index]

        # The top segment comes first and then the partition's chain, so that
        # both ends lie at the partition's south edge. A lockup latch ahead of
        # the partition holds the segment's last bit for half a cycle, because
        # the partition's flops are clocked from the end of its own tree.
        set channel   [expr {$chain / $partition_chains}]
        set inner     [expr {$chain % $partition_chains}]
        set partition [$block findInst u_chan$channel]
        set up    {}
        set down  {}
        for {set below 0} {$below < $row} {incr below} {
            set pool [dict get $relays $below]
            lappend up [lindex $pool 0]
            set down [linsert $down 0 [lindex $pool 1]]
            dict set relays $below [lrange $pool 2 end]
        }
        set elements {}
        foreach flop [concat $up $segment] {
            lappend elements [list flop $flop]
        }
        lappend elements [list lockup clk] [list block $partition "scan_in\[$inner\]" "scan_out\[$inner\]"]
        foreach flop $down {
            lappend elements [list flop $flop]
        }
        stitch_chain "scan_in\[$chain\]" "scan_out\[$chain\]" $elements
        if {$row > 0} {
            set group [$block findGroup row${row}_stage]
            set relay_net [[[lindex $up end] findITerm QN] getNet]
            buffer_loads $relay_net $group [scan_loads $relay_net]
            buffer_loads [[$partition findITerm "scan_out\[$inner\]"] getNet] $group
        }
    }
    puts "scan: row $row has [llength [dict get $rows $row]] main flops in chains [expr {$row * $per_row}] to [expr {$row * $per_row + $per_row - 1}]"
}

# The test controls reach the partitions of the upper rows through a buffer
# in the channel at the row's south edge as well.
foreach port {scan_en test_mode} {
    set net [[$block findBTerm $port] getNet]
    for {set row 1} {$row < 4} {incr row} {
        set pins {}
        foreach channel [list [expr {2 * $row}] [expr {2 * $row + 1}]] {
            lappend pins [[$block findInst u_chan$channel] findITerm $port]
        }
        buffer_loads $net [$block findGroup row${row}_stage] $pins
    }
}

# The crossbar strip holds most of the top's scan flops. Their scan enable
# is buffered once per row inside the strip, because a tree built from the
# south pin over the whole net stands its buffers in the channels between
# the rows and fills their horizontal tracks. The buffers are kept from
# repair, which would otherwise remove them and build that tree again.
set strip_pins [dict create]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach pin [$scan_enable getITerms] {
    set inst [$pin getInst]
    if {![$pin isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
    }
    lassign [inst_centre $inst] x y
    if {$x < $strip_x} {
        continue
    }
    set row 0
    for {set index 1} {$index < 4} {incr index} {
        if {$y >= [lindex $floors $index]} {
            set row $index
        }
    }
    dict lappend strip_pins $row $pin
}
dict for {row pins} $strip_pins {
    set group  [$block findGroup queue_row$row]
    set buffer "[$group getName]_buffer[llength [$group getInsts]]"
    buffer_loads $scan_enable $group $pins
    set_dont_touch [get_cells $buffer]
    puts "scan: [llength $pins] scan enables of row $row in the crossbar strip behind one buffer"
}

set fabric [keep_sync_off_end [serpentine $fabric $scan_band 0] $sync_first_stage]
set elements {}
foreach flop $fabric {
    lappend elements [list flop $flop]
}
stitch_chain "scan_in\[$fabric_chain\]" "scan_out\[$fabric_chain\]" $elements
puts "scan: [llength $main] main flops in [expr {4 * $per_row}] chains, [llength $fabric] fabric flops in chain $fabric_chain"

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

# Each lockup latch holds its bit for half a cycle on the way into a
# partition, so it goes beside that partition's scan input and the long
# wire lies on the full-cycle side. The latch is fixed there on a free row
# site before timed global placement, so that placement and repair keep it
# there. Placed afterwards, a latch that the first placement had left rows
# away was found behind more buffers than the search follows, and stayed.
proc free_site {row x width taken} {
    set box   [$row getBBox]
    set site  [[$row getSite] getWidth]
    set fixed {}
    foreach other $taken {
        lassign $other x0 y0 x1 y1
        if {$y0 < [$box yMax] && $y1 > [$box yMin]} {
            lappend fixed [list $x0 $x1]
        }
    }
    set start [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
    for {set step 0} {$step < 200} {incr step} {
        foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
            if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} {
                continue
            }
            set clear 1
            foreach span $fixed {
                if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                return $candidate
            }
        }
    }
    return ""
}

# The partition pin is searched for through buffers, in case the latch
# output has been buffered already.
proc scan_block_pins {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set pins {}
        set next "NULL"
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set master [[$term getInst] getMaster]
            if {[$master isBlock]} {
                lappend pins $term
            } elseif {[string match BUF* [$master getName]]} {
                set next [[[$term getInst] findITerm Y] getNet]
            }
        }
        if {[llength $pins]} {
            return $pins
        }
        set net $next
    }
    return {}
}

proc place_lockups {} {
    set block [ord::get_db_block]
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach inst [$block getInsts] {
        if {![string match scan_lockup_* [$inst getName]]} {
            continue
        }
        foreach term [scan_block_pins [[$inst findITerm Q] getNet]] {
            set box [$term getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {[$box yMin] - 2000}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            foreach row [$block getRows] {
                set row_box [$row getBBox]
                if {$y < [$row_box yMin] || $y >= [$row_box yMax] || $x < [$row_box xMin] || $x >= [$row_box xMax]} {
                    continue
                }
                set site_x [free_site $row $x [[$inst getMaster] getWidth] $taken]
                if {$site_x ne ""} {
                    $inst setOrient [$row getOrient]
                    $inst setLocation $site_x [$row_box yMin]
                    $inst setPlacementStatus FIRM
                    set placed [$inst getBBox]
                    lappend taken [list [$placed xMin] [$placed yMin] [$placed xMax] [$placed yMax]]
                }
                break
            }
        }
    }
}

place_lockups

# A flop output that feeds its own logic and a far scan input gets one
# buffer for the scan input. The buffer stands with the flop, so that the
# repair buffers the scan wire on its own. Otherwise a wire shared by both
# loads ran the functional path out along the scan link and back.
set isolated 0
foreach flop [concat $main $fabric] {
    set net [[$flop findITerm QN] getNet]
    set loads [scan_loads $net]
    if {[llength $loads] == 0 || [llength [$net getITerms]] - 1 == [llength $loads]} {
        continue
    }
    lassign [inst_centre $flop] x y
    set far 0
    foreach pin $loads {
        lassign [inst_centre [$pin getInst]] load_x load_y
        if {[microns [expr {abs($load_x - $x) + abs($load_y - $y)}]] > $scan_link_reach} {
            set far 1
        }
    }
    if {!$far} {
        continue
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] scan_link_buffer$isolated]
    set inner  [odb::dbNet_create $block scan_link_net$isolated]
    foreach pin $loads {
        $pin disconnect
        $pin connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    $buffer setLocation [[$flop getBBox] xMin] [[$flop getBBox] yMin]
    $buffer setPlacementStatus PLACED
    if {[$flop getGroup] ne "NULL"} {
        [$flop getGroup] addInst $buffer
    }
    set_dont_touch [get_cells scan_link_buffer$isolated]
    incr isolated
}
puts "scan: $isolated scan links behind a buffer of their own"

# The repair stopped with near misses where a gain cost more area than its
# default price, while the rows held three times the cell area free. The
# price is set after the timed global placement, as in the partition.
place_and_repair $place_density {
    set_repair_price $area_price 1
}

save_stage 2_place
report_stage 2_place
estimate_congestion 2_place
