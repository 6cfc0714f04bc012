# ============================================================================
# design_report.tcl
# Area, thresholds, outline and clock tree of a stage
# ============================================================================

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set level        $::env(LEVEL)
set stage        $::env(STAGE)
set project_dir  [file dirname [file dirname [file normalize [info script]]]]
source [file join $project_dir flow $level setup.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(STAGE_DEF)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures 0
set excused  0
set checks   0

# A miss is excused only where signoff/pending holds a row under its key.
proc judge {ok what {key ""}} {
    global checks failures excused
    incr checks
    if {$ok} {
        puts "PASS $what"
    } elseif {$key ne "" && [pending_row $key]} {
        incr failures
        incr excused
        puts "FAIL $what (pending $key)"
    } else {
        incr failures
        puts "FAIL $what"
    }
}

proc pending_row {key} {
    global project_dir
    set path [file join $project_dir signoff pending]
    if {![file readable $path]} {
        return 0
    }
    set channel [open $path r]
    set rows [split [read $channel] \n]
    close $channel
    foreach row $rows {
        if {[regexp {^(\S+)\s} $row -> first] && $first eq $key} {
            return 1
        }
    }
    return 0
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc is_physical {name} {
    return [regexp {^(TAPCELL|FILLER|DECAP)} $name]
}

# Stage number from the stage name, for example 4 for 4_route
if {![regexp {^([0-9]+)_} $stage -> stage_number]} {
    puts "FAIL stage name $stage has no number"
    exit 1
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area  [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area  0.0
set macro_area 0.0
set cells      0
set slvt       0
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {$name eq "rsr_channel"} {
            lappend partitions $inst
        }
    } elseif {![is_physical $name]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match *_ASAP7_75t_SL $name]} {
            incr slvt
        }
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set utilization_text [format "utilization %.1f%% at %s (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
    $utilization $stage $cell_area $macro_area $core_area]

# The target holds for the scan netlist before placement adds buffers, so
# it is judged on the floorplan alone.
if {$level eq "rsr_channel" && $stage eq "1_floorplan"} {
    judge [expr {abs($utilization - 62.0) <= 1.0}] "$utilization_text, target 62% within 1 point"
} else {
    puts "info $utilization_text"
}

# ----------------------------------------------------------------------------
# Threshold voltages
# ----------------------------------------------------------------------------

set slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
judge [expr {$cells > 0 && $slvt_share <= 25.0}] \
    [format "SLVT share %.1f%% of %d cells, at most 25%%" $slvt_share $cells]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set ratio [expr {$die_width / $die_height}]
set rectangle [[$block getDieAreaPolygon] isRect]
if {$level eq "otley_rsr"} {
    judge [expr {$rectangle && abs($ratio - 1.5) < 0.001}] \
        [format "outline %.3f x %.3f um, ratio %.4f, target 1.5" $die_width $die_height $ratio]
} else {
    judge $rectangle [format "outline a rectangle of %.3f x %.3f um, ratio %.4f" $die_width $die_height $ratio]
}

# ----------------------------------------------------------------------------
# Channels between partitions
# ----------------------------------------------------------------------------

# The plan spaces the partitions 10 um apart. The requirements allow plain
# channels of up to 12 um, which is the limit judged here.
if {$level eq "otley_rsr"} {
    set columns {}
    set rows {}
    foreach inst $partitions {
        set box [$inst getBBox]
        dict lappend columns [$box xMin] $inst
        dict lappend rows [$box yMin] $inst
    }
    judge [expr {[llength $partitions] == 8 && [dict size $columns] == 2 && [dict size $rows] == 4}] \
        "[llength $partitions] partitions in [dict size $columns] columns and [dict size $rows] rows, plan 2 by 4"

    proc gaps {groups axis} {
        set gaps {}
        set keys [lsort -integer [dict keys $groups]]
        foreach low [lrange $keys 0 end-1] high [lrange $keys 1 end] {
            set top_edge 0
            foreach inst [dict get $groups $low] {
                set box [$inst getBBox]
                set edge [expr {$axis eq "x" ? [$box xMax] : [$box yMax]}]
                set top_edge [expr {max($top_edge, $edge)}]
            }
            lappend gaps [format %.2f [um [expr {$high - $top_edge}]]]
        }
        return $gaps
    }
    set widths [concat [gaps $columns x] [gaps $rows y]]
    set wide {}
    foreach width $widths {
        if {$width > 12.0 || $width < 0} {
            lappend wide $width
        }
    }
    judge [expr {[llength $widths] == 4 && [llength $wide] == 0}] \
        "channel widths [join $widths {, }] um (columns, then rows), at most 12 um, plan 10 um"
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Trunk and leaf nets as the trunk report finds them. At the top the
# partitions' clock pins end the trunk.
source [file join $project_dir scripts clock_trunk.tcl]
if {$level eq "otley_rsr"} {
    set clock_ports       {clk fab_clk}
    set partition_masters [list $partition]
} else {
    set clock_ports       {clk}
    set partition_masters {}
}
lassign [clock_tree_nets $clock_ports $partition_masters] trunk_nets leaf_nets
set tree_cells 0
foreach net [concat $trunk_nets $leaf_nets] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^(BUF|HB|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
        incr tree_cells
    }
}
set has_tree [expr {$tree_cells > 0}]
puts "info clock nets: [llength $trunk_nets] trunk, [llength $leaf_nets] leaf, $tree_cells buffers and inverters"
if {$stage_number >= 3} {
    judge $has_tree "clock tree present at $stage ($tree_cells buffers and inverters)"
}

# ----------------------------------------------------------------------------
# Clock skew
# ----------------------------------------------------------------------------

# One timing session at the slow corner with the long-life derates, as the
# flow times. A routed database is extracted as the flow extracts it, with
# its rules and the kit's via resistances, and placement is estimated.
proc skew_session {} {
    global level platform_dir macro_libs project_dir stage_number
    source [file join $project_dir build longlife corners.tcl]
    foreach lib [concat $SLOW_CELL_LIBS $macro_libs] {
        read_liberty $lib
    }
    set ::clock_tree_built 1
    if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
        read_sdc $::env(SDC)
    } else {
        read_sdc [file join $project_dir constraints $level.sdc]
    }
    source $platform_dir/setRC.tcl
    set_propagated_clock [all_clocks]
    # The extracted wires reach the timer through a SPEF, as in the flow's
    # final timing. Extraction alone left the timer on about two thirds of
    # the clock delay.
    if {$stage_number >= 4} {
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        set spef [file join [file dirname $::env(REPORT_LOG)] $::env(STAGE).spef]
        write_spef $spef
        read_spef $spef
        file delete $spef
    } else {
        estimate_parasitics -placement
    }
}

# Latest rising clock arrival at each pin, as a list of {pin arrival}
proc arrivals {pins} {
    set pairs {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            lappend pairs [list [get_full_name $pin] $arrival]
        }
    }
    return [lsort -real -index 1 $pairs]
}

proc is_block_pin {pin} {
    return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

proc range_text {pairs} {
    return [format "%.1f to %.1f ps" [lindex $pairs 0 1] [lindex $pairs end 1]]
}

# Every register counts: flip-flops and latches, the scan lockup latches
# among them. Within the partition the SRAMs count as well. Across the
# block the partitions' registers count at the arrival of their partition's
# clock pin plus their own arrival after that pin, which the partition's
# routed database gives (PARTITION_ARRIVALS, written by this report on
# that database with ARRIVALS_OUT).
if {$has_tree} {
    skew_session
    set limit [expr {$level eq "otley_rsr" ? 120.0 : 60.0}]
    foreach clock [all_clocks] {
        set name      [get_name $clock]
        set all_pins  [all_registers -clock $clock -clock_pins]
        set registers {}
        set blocks    {}
        foreach pin $all_pins {
            if {[is_block_pin $pin]} {
                lappend blocks $pin
            } else {
                lappend registers $pin
            }
        }
        set register_pairs [arrivals $registers]
        if {[llength $register_pairs] == 0} {
            judge 0 "clock latency of $name: no register is clocked"
            continue
        }
        puts [format "info clock latency of %s at %d flip-flops and latches %s, derated, extracted as the flow extracts" \
            $name [llength $register_pairs] [range_text $register_pairs]]

        if {$level eq "rsr_channel"} {
            set pin_arrival [get_property [get_ports clk] arrival_max_rise]
            if {![string is double -strict $pin_arrival]} {
                set pin_arrival 0.0
            }
            if {[info exists ::env(ARRIVALS_OUT)] && $::env(ARRIVALS_OUT) ne "" && $name eq "clk" && $stage_number >= 4} {
                set channel [open $::env(ARRIVALS_OUT) w]
                puts $channel "# register clock pins of $level at $stage, latest rising arrival after the clk pin (ps)"
                foreach pair $register_pairs {
                    puts $channel [format "%s %.2f" [lindex $pair 0] [expr {[lindex $pair 1] - $pin_arrival}]]
                }
                close $channel
            }
            set all_pairs [arrivals $all_pins]
            set skew [expr {[lindex $all_pairs end 1] - [lindex $all_pairs 0 1]}]
            judge [expr {$skew <= $limit}] [format "clock skew of %s %.1f ps over %d sinks with %d macros, at most %.0f ps (earliest %s at %.1f ps, latest %s at %.1f ps)" \
                $name $skew [llength $all_pairs] [llength $blocks] $limit \
                [lindex $all_pairs 0 0] [lindex $all_pairs 0 1] [lindex $all_pairs end 0] [lindex $all_pairs end 1]] \
                skew-$level
            continue
        }

        # Across the block
        set low_name  [lindex $register_pairs 0 0]
        set low       [lindex $register_pairs 0 1]
        set high_name [lindex $register_pairs end 0]
        set high      [lindex $register_pairs end 1]
        set count     [llength $register_pairs]
        if {[llength $blocks]} {
            if {![info exists ::env(PARTITION_ARRIVALS)] || ![file readable $::env(PARTITION_ARRIVALS)]} {
                judge 0 "clock skew of $name across the block: no arrivals of the partition's registers" skew-$level
                continue
            }
            set channel [open $::env(PARTITION_ARRIVALS) r]
            set offsets {}
            foreach line [split [read $channel] \n] {
                if {[regexp {^(\S+)\s+([-0-9.]+)$} $line -> register offset]} {
                    lappend offsets [list $register $offset]
                }
            }
            close $channel
            set offsets [lsort -real -index 1 $offsets]
            if {[llength $offsets] == 0} {
                judge 0 "clock skew of $name across the block: the partition's arrival file is empty" skew-$level
                continue
            }
            set pin_pairs [arrivals $blocks]
            puts [format "info partition clock pins %s, partition registers %s after the pin (%d each)" \
                [range_text $pin_pairs] [range_text $offsets] [llength $offsets]]
            foreach pair $pin_pairs {
                lassign $pair pin arrival
                set instance [lindex [split $pin /] 0]
                set first [expr {$arrival + [lindex $offsets 0 1]}]
                set last  [expr {$arrival + [lindex $offsets end 1]}]
                if {$first < $low} {
                    set low $first
                    set low_name $instance/[lindex $offsets 0 0]
                }
                if {$last > $high} {
                    set high $last
                    set high_name $instance/[lindex $offsets end 0]
                }
                incr count [llength $offsets]
            }
        }
        set skew [expr {$high - $low}]
        judge [expr {$skew <= $limit}] [format "clock skew of %s %.1f ps across the block over %d registers, at most %.0f ps (earliest %s at %.1f ps, latest %s at %.1f ps)" \
            $name $skew $count $limit $low_name $low $high_name $high] skew-$level
    }
}

# ----------------------------------------------------------------------------
# Clock trunk layers
# ----------------------------------------------------------------------------

# Judged as the trunk report judges it, wherever the trunk has wire, and
# every trunk net must have wire once routed.
lassign [split $clock_layers -] lowest highest
set wire [trunk_wire $trunk_nets [layer_number $lowest] [layer_number $highest] $trunk_via_landing]
set unrouted [dict get $wire unrouted]
set routed [expr {[llength $trunk_nets] - [llength $unrouted]}]
if {$stage_number >= 4} {
    judge [expr {[llength $trunk_nets] > 0 && [llength $unrouted] == 0}] \
        "clock trunk routed: $routed of [llength $trunk_nets] trunk nets have wires"
}
if {$routed > 0} {
    set off 0.0
    set landed 0.0
    set parts {}
    dict for {layer lengths} [dict get $wire layers] {
        lassign $lengths total at_landing
        set number [layer_number $layer]
        if {$number >= [layer_number $lowest] && $number <= [layer_number $highest]} {
            continue
        }
        set landed [expr {$landed + $at_landing}]
        if {$total - $at_landing > 0.0} {
            set off [expr {$off + $total - $at_landing}]
            lappend parts [format "%s %.2f" $layer [expr {$total - $at_landing}]]
        }
    }
    set example ""
    if {[dict size [dict get $wire off]]} {
        set example ", for example [lindex [dict keys [dict get $wire off]] 0]"
    }
    judge [expr {$off == 0.0}] [format "clock trunk wire off %s %.2f um beyond the via landings within %.2f um of a pin%s%s" \
        $clock_layers $off $trunk_via_landing [expr {[llength $parts] ? " ([join $parts {, }])" : ""}] $example] \
        trunk-layers-$level
    puts [format "info clock trunk via landings below %s: %.2f um" $lowest $landed]
}

puts "$checks checks, $failures failed, $excused of them listed in signoff/pending"
if {$failures > $excused} {
    exit 1
}
