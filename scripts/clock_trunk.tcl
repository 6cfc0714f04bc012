# ============================================================================
# clock_trunk.tcl
# Clock trunk nets and their wire by layer
# ============================================================================

# ----------------------------------------------------------------------------
# Trunk nets
# ----------------------------------------------------------------------------

# A clock pin of a flip-flop, latch or SRAM ends a leaf. The clock pin of a
# hardened partition, named in partition_masters, ends the trunk instead,
# because the partition's own tree starts there.
proc trunk_pin_kind {iterm partition_masters} {
    set master [[$iterm getInst] getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        if {$name in $partition_masters} {
            return end
        }
        return leaf
    }
    if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $name] && [[$iterm getMTerm] getName] eq "CLK"} {
        return leaf
    }
    return ""
}

# Output net of a clock cell reached through the given input pin, or ""
proc clock_cell_output {iterm} {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
        return [[$inst findITerm Y] getNet]
    }
    if {[string match ICG* $master] && $pin eq "CLK"} {
        return [[$inst findITerm GCLK] getNet]
    }
    return ""
}

# Every net of the clock trees from the ports down, through buffers,
# inverters and clock gates, split into trunk and leaf. A net that drives a
# leaf's clock pin is a leaf net, and every other net is trunk. The result
# is {trunk_nets leaf_nets}.
proc clock_tree_nets {ports partition_masters} {
    set block [ord::get_db_block]
    set trunk {}
    set leaf  {}
    set seen  [dict create]
    foreach port $ports {
        set term [$block findBTerm $port]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            error "clock port $port is missing or unconnected"
        }
        set queue [list [$term getNet]]
        while {[llength $queue]} {
            set net   [lindex $queue 0]
            set queue [lrange $queue 1 end]
            if {$net eq "" || $net eq "NULL" || [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            set is_leaf 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[trunk_pin_kind $iterm $partition_masters] eq "leaf"} {
                    set is_leaf 1
                } else {
                    lappend queue [clock_cell_output $iterm]
                }
            }
            if {$is_leaf} {
                lappend leaf $net
            } else {
                lappend trunk $net
            }
        }
    }
    return [list $trunk $leaf]
}

# ----------------------------------------------------------------------------
# Wire by layer
# ----------------------------------------------------------------------------

# A trunk wire below its layers may only be the via landing at a pin of its
# own net, which stays within this distance (um) of the pin's shape.
set trunk_via_landing 0.3

proc layer_number {name} {
    if {[regexp {^M([0-9]+)$} $name -> number]} {
        return $number
    }
    return -1
}

# Pin boxes of a net grown by the landing distance, in database units
proc landing_boxes {net landing} {
    set reach [expr {round($landing * [[$net getBlock] getDbUnitsPerMicron])}]
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    return $boxes
}

proc inside_landing {box boxes} {
    foreach landing $boxes {
        lassign $landing x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
            return 1
        }
    }
    return 0
}

# Routed wire of the nets by layer. A segment ends half a width past its
# end points, so its length is the long side of its rectangle less the
# short one, and a square landing patch has none. Wire below the allowed
# layers that lies wholly within the landing distance of a pin of its own
# net is the via landing at that pin. The result is a dict with:
#   layers   layer -> {length landing_length}
#   off      net -> {layer length ...} for wire off the layers, landings aside
#   unrouted nets without wire
proc trunk_wire {nets lowest highest landing} {
    set dbu     [[ord::get_db_block] getDbUnitsPerMicron]
    set layers  [dict create]
    set off     [dict create]
    set unrouted {}
    set shapes  [odb::dbWireShapeItr]
    set shape   [odb::dbShape]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            lappend unrouted [$net getName]
            continue
        }
        set boxes [landing_boxes $net $landing]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                continue
            }
            set layer  [[$shape getTechLayer] getName]
            set number [layer_number $layer]
            set box    [$shape getBox]
            set length [expr {double(abs([$box dx] - [$box dy])) / $dbu}]
            if {$length <= 0.0} {
                continue
            }
            if {![dict exists $layers $layer]} {
                dict set layers $layer {0.0 0.0}
            }
            lassign [dict get $layers $layer] total at_landing
            set total [expr {$total + $length}]
            if {$number >= $lowest && $number <= $highest} {
                dict set layers $layer [list $total $at_landing]
                continue
            }
            if {$number < $lowest && [inside_landing $box $boxes]} {
                dict set layers $layer [list $total [expr {$at_landing + $length}]]
                continue
            }
            dict set layers $layer [list $total $at_landing]
            dict lappend off [$net getName] $layer $length
        }
    }
    return [dict create layers $layers off $off unrouted $unrouted]
}
