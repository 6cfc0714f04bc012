# ============================================================================
# scan.tcl
# Scan flop swap and chain stitching by location
# ============================================================================

# ----------------------------------------------------------------------------
# Nets and terminals
# ----------------------------------------------------------------------------

proc port_net {name} {
    set block [ord::get_db_block]
    set term  [$block findBTerm $name]
    if {$term eq "NULL"} {
        error "no port $name"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $term connect $net
    }
    return $net
}

proc inst_pin {inst name} {
    set term [$inst findITerm $name]
    if {$term eq "NULL"} {
        error "[$inst getName] has no pin $name"
    }
    return $term
}

proc output_net {term} {
    set net [$term getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set net [odb::dbNet_create $block "scan_[[$term getInst] getName]_[[$term getMTerm] getName]"]
        $term connect $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------

# Every rising-edge flop becomes the scan flop of the same drive and flavour.
# ASAP7 has no scan twin of a flop with Q or with an asynchronous reset, so
# such a flop stops the stage rather than leaving a hole in a chain.
proc swap_scan_flops {scan_enable} {
    set db      [ord::get_db]
    set block   [ord::get_db_block]
    set enable  [port_net $scan_enable]
    set swapped 0
    set refused {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $name -> drive flavour]} {
            set scan [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
            replace_flop $inst $scan $enable
            incr swapped
        } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $name]} {
            lappend refused "[$inst getName] ($name)"
        }
    }
    if {[llength $refused]} {
        error "no scan twin for [llength $refused] registers: [lrange $refused 0 9]"
    }
    return $swapped
}

# The scan flop has more pins than the flop, so it takes the flop's name
# and nets as a new instance.
proc replace_flop {inst scan enable} {
    set block [ord::get_db_block]
    set name  [$inst getName]
    set nets  {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[inst_pin $inst $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $scan $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [inst_pin $new $pin] connect $net
        }
    }
    [inst_pin $new SE] connect $enable
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# ----------------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------------

# Follows a clock pin back through buffers, inverters and clock gates to the
# port that drives it.
proc clock_root {inst} {
    set term [inst_pin $inst CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$term getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [$port getName]
            }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match ICG* $master]} {
            set term [inst_pin $source CLK]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set term [inst_pin $source A]
        } else {
            return ""
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Ordering
# ----------------------------------------------------------------------------

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders cells in bands of the given height, alternating direction, so that
# a chain snakes over its area. With up_then_down the first half climbs on
# the west and the second half comes back down on the east, so that both ends
# of the chain lie at the south.
proc serpentine {insts band_um up_then_down} {
    set band [expr {int($band_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
    if {!$up_then_down} {
        return [snake $insts $band 1]
    }
    set by_x {}
    foreach inst $insts {
        lappend by_x [list [lindex [inst_centre $inst] 0] $inst]
    }
    set by_x [lsort -integer -index 0 $by_x]
    set half [expr {[llength $by_x] / 2}]
    set west {}
    set east {}
    foreach pair [lrange $by_x 0 [expr {$half - 1}]] {
        lappend west [lindex $pair 1]
    }
    foreach pair [lrange $by_x $half end] {
        lappend east [lindex $pair 1]
    }
    return [concat [snake $west $band 1] [snake $east $band 0]]
}

proc snake {insts band upward} {
    set keyed {}
    foreach inst $insts {
        lassign [inst_centre $inst] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set order [expr {$upward ? "-increasing" : "-decreasing"}]
    set sorted [lsort $order -integer -index 1 $keyed]
    set sorted [lsort $order -integer -index 0 $sorted]
    set result {}
    foreach item $sorted {
        lappend result [lindex $item 2]
    }
    return $result
}

# Splits cells sorted by x into groups of nearly equal count.
proc split_by_x {insts count} {
    set by_x {}
    foreach inst $insts {
        lappend by_x [list [lindex [inst_centre $inst] 0] $inst]
    }
    set by_x [lsort -integer -index 0 $by_x]
    set total [llength $by_x]
    set groups {}
    for {set group 0} {$group < $count} {incr group} {
        set first [expr {$group * $total / $count}]
        set last  [expr {($group + 1) * $total / $count - 1}]
        set members {}
        foreach pair [lrange $by_x $first $last] {
            lappend members [lindex $pair 1]
        }
        lappend groups $members
    }
    return $groups
}

# A chain never ends on a synchronizer's first stage: such a flop swaps place
# with the nearest earlier flop that is not one.
proc keep_sync_off_end {flops pattern} {
    set last [expr {[llength $flops] - 1}]
    if {$last < 1 || ![string match $pattern [[lindex $flops end] getName]]} {
        return $flops
    }
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
        if {![string match $pattern [[lindex $flops $index] getName]]} {
            set other [lindex $flops $index]
            lset flops $index [lindex $flops end]
            lset flops end $other
            return $flops
        }
    }
    error "every flop of a chain is a synchronizer's first stage"
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# A chain is a list of elements, each {flop INST} or {block INST IN OUT} for
# a hardened block's own chain, or {lockup CLOCK_PORT} for a latch that
# holds the previous element's data for half a cycle.
proc stitch_chain {scan_in scan_out elements} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set net   [port_net $scan_in]
    set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
    set lockups 0
    foreach element $elements {
        switch [lindex $element 0] {
            flop {
                set inst [lindex $element 1]
                [inst_pin $inst SI] connect $net
                set net [output_net [inst_pin $inst QN]]
            }
            block {
                lassign $element kind inst in out
                set pin [inst_pin $inst $in]
                set old [$pin getNet]
                $pin disconnect
                drop_constant $old
                $pin connect $net
                set net [output_net [inst_pin $inst $out]]
            }
            lockup {
                set clock [port_net [lindex $element 1]]
                set name  "scan_lockup_${scan_out}"
                regsub -all {[\[\]]} $name _ name
                set latch [odb::dbInst_create $block $latch_master $name]
                [inst_pin $latch CLK] connect $clock
                [inst_pin $latch D] connect $net
                set net [output_net [inst_pin $latch Q]]
                incr lockups
            }
        }
    }

    # The scan output port takes the last element's net, and the constant
    # that the netlist gave it goes away.
    set port [$block findBTerm $scan_out]
    set old  [$port getNet]
    $port disconnect
    drop_constant $old
    $port connect $net
    return $lockups
}

# A tie net left with no load loses its tie cells, and goes itself.
proc drop_constant {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            return
        }
    }
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
