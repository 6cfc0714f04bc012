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

proc is_sink {iterm} {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set pin    [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return [expr {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"}]
    }
    return [expr {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [$master getName]] && $pin eq "CLK"}]
}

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

# Clock nets from each clock port down to the sinks. A net that reaches a
# sink pin is a leaf net, and every other net is trunk.
set clock_ports [expr {$level eq "otley_rsr" ? {clk fab_clk} : {clk}}]
set trunk_nets {}
set leaf_nets  {}
set tree_cells 0
foreach port $clock_ports {
    set term [$block findBTerm $port]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        judge 0 "clock port $port connected"
        continue
    }
    set queue [list [$term getNet]]
    set seen [dict create]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "" || $net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[is_sink $iterm]} {
                set leaf 1
            } else {
                set next [clock_cell_output $iterm]
                if {$next ne ""} {
                    lappend queue $next
                    if {[regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
                        incr tree_cells
                    }
                }
            }
        }
        if {$leaf} {
            lappend leaf_nets $net
        } else {
            lappend trunk_nets $net
        }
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

# One timing session at the slow corner. Wire parasitics are extracted from
# a routed database and estimated from placement before routing.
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

    # Skew is judged without the derates, so that the spread lies between
    # registers and not between the early and late view of one path.
    unset_timing_derate
    if {$stage_number >= 4} {
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    } else {
        estimate_parasitics -placement
    }
}

# Spread of the latest rising-edge arrival over register clock pins, as
# {spread earliest_pin earliest latest_pin latest}
proc arrival_spread {pins} {
    set low  ""
    set high ""
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            continue
        }
        if {$low eq "" || $arrival < $low} {
            set low $arrival
            set low_pin [get_full_name $pin]
        }
        if {$high eq "" || $arrival > $high} {
            set high $arrival
            set high_pin [get_full_name $pin]
        }
    }
    if {$low eq ""} {
        return {}
    }
    return [list [expr {$high - $low}] $low_pin $low $high_pin $high]
}

if {$has_tree} {
    skew_session
    set limit [expr {$level eq "otley_rsr" ? 120.0 : 60.0}]
    foreach clock [all_clocks] {
        set name      [get_name $clock]
        set all_pins  [all_registers -clock $clock -clock_pins]
        set registers {}
        foreach pin $all_pins {
            if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
                lappend registers $pin
            }
        }
        set spread [arrival_spread $registers]
        if {[llength $spread] == 0} {
            judge 0 "clock latency of $name: no register is clocked"
            continue
        }
        puts [format "info clock latency of %s at %d flip-flops and latches %.1f to %.1f ps, spread %.1f ps" \
            $name [llength $registers] [lindex $spread 2] [lindex $spread 4] [lindex $spread 0]]

        if {$level eq "rsr_channel"} {
            # Within the partition every sink counts, the SRAMs included.
            lassign [arrival_spread $all_pins] skew low_pin low high_pin high
            judge [expr {$skew <= $limit}] [format "clock skew of %s %.1f ps over %d sinks with %d macros, at most %.0f ps (earliest %s at %.1f ps, latest %s at %.1f ps)" \
                $name $skew [llength $all_pins] [expr {[llength $all_pins] - [llength $registers]}] $limit $low_pin $low $high_pin $high] \
                skew-$level
            continue
        }

        # Across the block the partitions' views add the latency inside them.
        # The timer gives that spread only between its early and late
        # analysis, which is the wider figure.
        sta::with_output_to_variable report_text [list report_clock_latency -clock $clock -include_internal_latency -digits 2]
        set edge ""
        set skew ""
        foreach line [split $report_text "\n"] {
            regexp {^(rise|fall) -> (rise|fall)} $line edge
            if {$edge eq "rise -> rise" && $skew eq "" && [regexp {^\s*([-0-9.]+)\s+skew} $line -> skew]} {
                break
            }
        }
        if {$skew eq ""} {
            judge 0 "clock skew of $name across the block: no figure in the timer's report"
            puts $report_text
            continue
        }
        judge [expr {$skew <= $limit}] [format "clock skew of %s %.1f ps across the block with the partitions' latency, at most %.0f ps" \
            $name $skew $limit] skew-$level
    }
}

# ----------------------------------------------------------------------------
# Clock trunk layers
# ----------------------------------------------------------------------------

# A trunk wire below its layers counts as pin access when it lies within
# 1 um of a pin of its own net, because the via stack from an M1 pin may
# take a short jog on the way up. Square landing patches have no length.
lassign [split $clock_layers -] lowest highest
set lowest_number  [string range $lowest 1 end]
set highest_number [string range $highest 1 end]

proc pin_boxes {net} {
    set boxes {}
    set reach [expr {round($::dbu * 1.0)}]
    set shapes {}
    foreach iterm [$net getITerms] {
        lappend shapes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend shapes [$bterm getBBox]
    }
    foreach box $shapes {
        lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    return $boxes
}

proc inside_any {x0 y0 x1 y1 boxes} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 >= $bx0 && $y0 >= $by0 && $x1 <= $bx1 && $y1 <= $by1} {
            return 1
        }
    }
    return 0
}

set layer_length [dict create]
set access_length 0.0
set routed_nets 0
set off_nets {}
foreach net $trunk_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed_nets
    set boxes [pin_boxes $net]
    set iterator [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $shape]} {
            set box [odb::dbWirePathShape_shape_get $shape]
            if {[$box isVia]} {
                continue
            }
            set layer [[odb::dbWirePathShape_layer_get $shape] getName]
            set dx [expr {[$box xMax] - [$box xMin]}]
            set dy [expr {[$box yMax] - [$box yMin]}]
            set length [um [expr {max($dx, $dy) - min($dx, $dy)}]]
            if {$length <= 0.0} {
                continue
            }
            regexp {^M([0-9]+)$} $layer -> number
            if {[info exists number] && $number < $lowest_number
                && [inside_any [$box xMin] [$box yMin] [$box xMax] [$box yMax] $boxes]} {
                set access_length [expr {$access_length + $length}]
            } else {
                if {![dict exists $layer_length $layer]} {
                    dict set layer_length $layer 0.0
                }
                dict set layer_length $layer [expr {[dict get $layer_length $layer] + $length}]
                if {![info exists number] || $number < $lowest_number || $number > $highest_number} {
                    dict set off_nets [$net getName] $layer
                }
            }
            unset -nocomplain number
        }
    }
}

if {$stage_number >= 4} {
    judge [expr {$routed_nets > 0 && $routed_nets == [llength $trunk_nets]}] \
        "clock trunk routed: $routed_nets of [llength $trunk_nets] trunk nets have wires"
}
if {$routed_nets > 0} {
    foreach layer [lsort -dictionary [dict keys $layer_length]] {
        set length [dict get $layer_length $layer]
        regexp {^M([0-9]+)$} $layer -> number
        set allowed [expr {[info exists number] && $number >= $lowest_number && $number <= $highest_number}]
        set example ""
        if {!$allowed} {
            dict for {name on} $off_nets {
                if {$on eq $layer} {
                    set example ", for example $name"
                    break
                }
            }
        }
        judge $allowed [format "clock trunk %s %.1f um%s, allowed %s%s" $layer $length \
            [expr {$allowed ? "" : " off its layers"}] $clock_layers $example] trunk-layers-$level
        unset -nocomplain number
    }
    puts [format "info clock trunk pin access below %s: %.1f um within 1 um of the pins" $lowest $access_length]
}

puts "$checks checks, $failures failed, $excused of them listed in signoff/pending"
if {$failures > $excused} {
    exit 1
}
