# ============================================================================
# route_faults.tcl
# Breaks a routed partition for the route check
# ============================================================================

# A constraint on a missing pin, an output without its delay, a macro moved
# half off the core and off grid, a macro's VDD pin taken off its net and a
# signal net stripped of its wire must each fail the check.
set block [ord::get_db_block]
set core  [$block getCoreArea]

set_false_path -to [get_pins no_such_cell/D]

foreach port [$block getBTerms] {
    if {[$port getIoType] eq "OUTPUT" && [string match out_* [$port getName]]} {
        unset_output_delay -clock clk [get_ports [$port getName]]
        break
    }
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set y [lindex [$inst getLocation] 1]
    $inst setPlacementStatus PLACED
    set x [expr {[$core xMin] - [[$inst getMaster] getWidth] / 2}]
    $inst setLocation [expr {$x - $x % 48 + 1}] $y
    $inst setPlacementStatus FIRM
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] eq "POWER"} {
            $term disconnect
            break
        }
    }
    break
}

foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] >= 2} {
        odb::dbWire_destroy [$net getWire]
        break
    }
}
