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
# which takes nearly twice the time of a planned chain. Each bit gets a few
# large repeaters instead, and the repair leaves these nets alone. The first
# stands at the input pin, so that the driver outside sees no long wire, and
# the others at most a reach apart along the wire, in the strips and logic
# channels between the macro groups. A repeater costs more time than 40 um
# of M6 wire at the slow corner, so the stretches are as long as the 60 ps
# transition limit allows. The first stretch holds the climb from the input
# height to the output height on M5, whose higher resistance gives it a
# shorter reach.
proc free_spans {} {
    global thru_step
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set join  [expr {2 * [$block getDbUnitsPerMicron]}]
    set step  [expr {round($thru_step * [$block getDbUnitsPerMicron])}]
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
    set free {}
    set left [$core xMin]
    foreach group $groups {
        lappend free [list [expr {$left + $step}] [expr {[lindex $group 0] - $step}]]
        set left [lindex $group 1]
    }
    lappend free [list [expr {$left + $step}] [expr {[$core xMax] - $step}]]
    return $free
}

# Repeater x positions from the input pin towards the output pin, each as
# far along as the reach and the free spans allow.
proc repeater_xs {in_x out_x climb} {
    global thru_step thru_reach thru_climb_reach
    set dbu       [[ord::get_db_block] getDbUnitsPerMicron]
    set reach     [expr {round($thru_reach * $dbu)}]
    set direction [expr {$out_x > $in_x ? 1 : -1}]
    set spans     [free_spans]

    set x  [expr {$in_x + $direction * round($thru_step * $dbu)}]
    set xs [list $x]
    set stretch [expr {round($thru_climb_reach * $dbu) - $climb}]
    while {abs($out_x - $x) > $stretch} {
        set target [expr {$x + $direction * $stretch}]
        set best ""
        foreach span $spans {
            lassign $span low high
            if {$direction > 0} {
                set candidate [expr {min($high, $target)}]
                if {$candidate >= $low && $candidate > $x && ($best eq "" || $candidate > $best)} {
                    set best $candidate
                }
            } else {
                set candidate [expr {max($low, $target)}]
                if {$candidate <= $high && $candidate < $x && ($best eq "" || $candidate < $best)} {
                    set best $candidate
                }
            }
        }
        if {$best eq ""} {
            error "no free span within [expr {$stretch / $dbu}] um of x = [expr {$x / $dbu}] um"
        }
        set x $best
        lappend xs $x
        set stretch $reach
    }
    return $xs
}

proc port_centre {term} {
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Whatever synthesis and the timed global placement left between the two
# ports of a bit goes, and the repeaters take its place. The placement may
# buffer a bit with clock inverters too. The repair leaves the repeaters and
# their nets as planned, the router keeps the bits on the layers that the
# plan gives the feedthrough, and the estimates take those layers' wire.
proc plan_feedthrough {in_bus out_bus master_name} {
    global thru_layers
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set planned {}
    set repeaters {}
    set most 0
    foreach in_name [port_bits $in_bus] out_name [port_bits $out_bus] {
        set in_term  [$block findBTerm $in_name]
        set out_term [$block findBTerm $out_name]
        set net [$in_term getNet]
        set removed {}
        for {set depth 0} {$depth < 64 && [$out_term getNet] ne $net} {incr depth} {
            set next "NULL"
            foreach term [$net getITerms] {
                set inst [$term getInst]
                if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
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

        lassign [port_centre $in_term] in_x in_y
        lassign [port_centre $out_term] out_x out_y
        set xs [repeater_xs $in_x $out_x [expr {abs($out_y - $in_y)}]]
        set most [expr {max($most, [llength $xs])}]
        set net [$in_term getNet]
        set bit [regsub -all {[^0-9]} $in_name {}]
        set index 0
        foreach x $xs {
            set y [expr {$index == 0 ? $in_y : $out_y}]
            set name "[regsub {_in$} $in_bus {}]_repeater${bit}_$index"
            set repeater [odb::dbInst_create $block $master $name]
            $repeater setLocation [expr {int($x)}] [expr {int($y)}]
            $repeater setPlacementStatus PLACED
            lappend repeaters $name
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
    set_dont_touch [get_cells $repeaters]
    keep_nets_on_layers [get_nets $planned] $thru_layers
    puts "feedthrough: [llength [port_bits $in_bus]] bits of $in_bus, up to $most repeaters each"
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# The registers at the lane outputs and behind the valid inputs have a
# third of the cycle or less on the pin side, yet the placer drew them
# towards their logic and left 10 to 14 stages of wire to the pin. Regions
# hold them at their pins for global placement, and the logic that feeds
# them follows. The output strip is wider than the pins need, because a
# narrow one drew the injector east, away from the staging reads that it
# addresses.
proc port_region {name x0 y0 x1 y1 pattern {pin ""}} {
    set block   [ord::get_db_block]
    set members {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
            lappend members $inst
        }
    }
    if {$pin ne ""} {
        set members [concat $members [pin_cone $pin $members]]
    }
    if {[llength $members] == 0} {
        error "region $name has no cells"
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "region %-12s %4d cells in %5.1f x %5.1f um" $name [llength $members] \
        [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]]]
}

# With the valid registers held at the pin, the gates between the pin and
# them were still placed towards the lookup logic that drives their other
# inputs, so the valid crossed that wire twice. The gates that the pin
# reaches on its way to the region's registers join the region, so that
# the valid is the last select beside the pin and the earlier lookup
# results take the wire instead.
proc pin_cone {pin registers} {
    set block   [ord::get_db_block]
    set targets [dict create]
    foreach inst $registers {
        dict set targets [$inst getName] 1
    }
    set cone  {}
    set seen  [dict create]
    set nets  [list [[$block findBTerm $pin] getNet]]
    for {set level 0} {$level < 8 && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} {
                    continue
                }
                set inst [$term getInst]
                set inst_name [$inst getName]
                if {[dict exists $seen $inst_name] || [dict exists $targets $inst_name]} {
                    continue
                }
                dict set seen $inst_name 1
                if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]]} {
                    error "$pin reaches [$inst getName] outside its region"
                }
                lappend cone $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    if {[llength $nets]} {
        error "$pin still reaches logic after 8 levels"
    }
    return $cone
}

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set macro_west [$core xMax]
set macro_east [$core xMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_west [expr {min($macro_west, [[$inst getBBox] xMin])}]
        set macro_east [expr {max($macro_east, [[$inst getBBox] xMax])}]
    }
}
set halo   [expr {round($macro_halo * $dbu)}]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set reach  [expr {round($port_reach * $dbu)}]

set lane_x0 [expr {max($macro_east + $halo, [$core xMax] - round($lane_strip * $dbu))}]
port_region lane_outputs $lane_x0 [$core yMin] [$core xMax] $middle {^u_injector\.out_(req|dat)_}

foreach {name pin pattern} {
    engine_valid eng_tvalid {^u_ingress\.(queue_count|queue_write|tready_q|eng_tready|pin_match_q|spare_match_q|taken_q)}
    job_valid    job_valid  {^u_ingress\.(ready_q|job_ready|open_write|open_count|fresh_q)}
} {
    set pin_y [lindex [port_centre [$block findBTerm $pin]] 1]
    port_region $name [$core xMin] [expr {max($middle, $pin_y - $reach)}] \
        [expr {min($macro_west - $halo, [$core xMin] + 2 * $reach)}] [expr {min([$core yMax], $pin_y + $reach)}] \
        $pattern $pin
}

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

# The repair stopped with near misses where a gain cost more area than its
# default price, while a third of the cell area was still free in the rows.
# The outline is fixed by the block, so area is priced lower. The price is
# set once the repeaters are planned, because the timed global placement at
# this price rebuilt the feedthrough nets.
place_and_repair $place_density {
    plan_feedthrough thru_fwd_in thru_fwd_out $thru_repeater
    plan_feedthrough thru_bwd_in thru_bwd_out $thru_repeater
    set_repair_price $area_price 1
}

# ----------------------------------------------------------------------------
# Output drivers
# ----------------------------------------------------------------------------

# The repairs leave the buffers that stand at the ports, so each output's
# buffer is sized here for the load that the constraints give its port. It
# takes the smallest buffer of its own threshold voltage whose edge at the
# pin stays within the share of the limit, which leaves room for the routed
# wire. The feedthrough's planned repeaters keep their size.
proc size_output_drivers {sizes share limit} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set sized 0
    set over  0
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {[$port getIoType] ne "OUTPUT" || $net eq "NULL" || [$net isDoNotTouch]} {
            continue
        }
        set driver "NULL"
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^BUFx[0-9a-z]+_ASAP7_75t_(R|L|SL)$} [[$driver getMaster] getName] -> flavour]} {
            continue
        }
        set pin [get_ports [$port getName]]
        set original [$driver getMaster]
        foreach size $sizes {
            set master [$db findMaster ${size}_ASAP7_75t_$flavour]
            $driver swapMaster $master
            if {[get_property $pin slew_max] <= $share * $limit} {
                break
            }
        }
        if {[get_property $pin slew_max] > $share * $limit} {
            incr over
        }
        if {[$driver getMaster] ne $original} {
            incr sized
        }
    }
    puts "ports: $sized output buffers sized, $over still over [expr {$share * $limit}] ps"
}

size_output_drivers $output_buffers $output_slew_share $max_data_slew
detailed_placement
estimate_parasitics -placement

save_stage 2_place
report_stage 2_place
estimate_congestion 2_place
