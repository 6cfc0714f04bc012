# ============================================================================
# place.tcl
# Channel partition placement, scan stitching and repair
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. lib common.tcl]
source [file join $flow_dir lib scan.tcl]
source [file join $flow_dir rsr_channel setup.tcl]

open_stage 1_floorplan
read_kit_libs $macro_libs
read_constraints

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A first placement gives the flops their places. Each chain takes a quarter
# of the flops by x and snakes up and back down it, so that both of its ends
# lie near its pins on the south edge.
global_placement -skip_io -density $place_density

set groups [split_by_x [scan_flops] $scan_chains]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [serpentine [lindex $groups $chain] $scan_band 1]
    set flops [keep_sync_off_end $flops $sync_first_stage]
    set elements {}
    foreach flop $flops {
        lappend elements [list flop $flop]
    }
    stitch_chain "scan_in\[$chain\]" "scan_out\[$chain\]" $elements
    puts "scan: chain $chain has [llength $flops] flops"
}

# ----------------------------------------------------------------------------
# Feedthrough repeaters
# ----------------------------------------------------------------------------

# The repair strings two dozen small buffers along each feedthrough bit,
# which takes nearly twice the time of a planned chain. Each bit gets one
# repeater a stop instead, and the repair leaves these nets alone. The first
# stop takes the input pin's load, the bit climbs from its input height to
# its output height in the west strip, and the other stops stand at both
# ends of the macro row and in the logic channels between its groups.
proc feedthrough_stops {} {
    global thru_step
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set join  [expr {2 * [$block getDbUnitsPerMicron]}]
    set spans {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend spans [list [$box xMin] [$box xMax]]
        }
    }
    set groups {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span x0 x1
        if {[llength $groups] && $x0 <= [lindex $groups end 1] + $join} {
            lset groups end 1 [expr {max($x1, [lindex $groups end 1])}]
        } else {
            lappend groups [list $x0 $x1]
        }
    }
    set step  [expr {round($thru_step * [$block getDbUnitsPerMicron])}]
    set west  [lindex $groups 0 0]
    set climb [expr {([$core xMin] + $west) / 2}]
    set stops [list [list [expr {[$core xMin] + $step}] in] [list $climb in] [list $climb out] \
                    [list [expr {$west - $step}] out]]
    for {set index 1} {$index < [llength $groups]} {incr index} {
        lappend stops [list [expr {([lindex $groups $index-1 1] + [lindex $groups $index 0]) / 2}] out]
    }
    lappend stops [list [expr {[lindex $groups end 1] + $step}] out]
    return $stops
}

proc port_y {term} {
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Whatever synthesis left between the two ports of a bit goes, and the
# repeaters take its place.
proc plan_feedthrough {in_bus out_bus master_name} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set planned {}
    foreach in_name [port_bits $in_bus] out_name [port_bits $out_bus] {
        set in_term  [$block findBTerm $in_name]
        set out_term [$block findBTerm $out_name]

        # A bit that runs east to west takes the stops in the other order.
        set stops [feedthrough_stops]
        if {[[$in_term getBBox] xMin] > [[$out_term getBBox] xMin]} {
            set stops [lmap stop [lreverse $stops] {
                list [lindex $stop 0] [expr {[lindex $stop 1] eq "in" ? "out" : "in"}]
            }]
        }
        set net [$in_term getNet]
        set removed {}
        for {set depth 0} {$depth < 64 && [$out_term getNet] ne $net} {incr depth} {
            set next "NULL"
            foreach term [$net getITerms] {
                set inst [$term getInst]
                if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    error "$in_name meets [$inst getName] on its way to $out_name"
                }
                set next [[$inst findITerm Y] getNet]
                odb::dbInst_destroy $inst
            }
            set net $next
            lappend removed $net
        }
        $out_term disconnect
        foreach old $removed {
            if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
                odb::dbNet_destroy $old
            }
        }
        set net [$in_term getNet]
        set bit [regsub -all {[^0-9]} $in_name {}]
        set index 0
        foreach stop $stops {
            lassign $stop x side
            set term [expr {$side eq "in" ? $in_term : $out_term}]
            set name "[regsub {_in$} $in_bus {}]_repeater${bit}_$index"
            set repeater [odb::dbInst_create $block $master $name]
            $repeater setLocation [expr {int($x)}] [expr {int([port_y $term])}]
            $repeater setPlacementStatus PLACED
            [$repeater findITerm A] connect $net
            lappend planned [$net getName]
            set net [odb::dbNet_create $block ${name}_out]
            [$repeater findITerm Y] connect $net
            incr index
        }
        $out_term connect $net
        lappend planned [$net getName]
    }
    set_dont_touch [get_nets $planned]
    puts "feedthrough: [llength [port_bits $in_bus]] bits of $in_bus, [llength $stops] repeaters each"
}

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

place_and_repair $place_density {
    plan_feedthrough thru_fwd_in thru_fwd_out $thru_repeater
    plan_feedthrough thru_bwd_in thru_bwd_out $thru_repeater
}

save_stage 2_place
report_stage 2_place
estimate_congestion 2_place
