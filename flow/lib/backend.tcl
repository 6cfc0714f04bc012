# ============================================================================
# backend.tcl
# Clock tree, routing and finishing procedures
# ============================================================================

# ----------------------------------------------------------------------------
# Hooks
# ----------------------------------------------------------------------------

# A router that lacks one of these keeps the defaults below, and the layout
# tool's own commands for them stand in tools/layout_hooks.tcl.
proc repair_extracted_timing {rules setup_margin hold_margin rounds} {
    puts "hooks: no timing repair on extracted parasitics, the routed design is kept as it is"
}

proc count_wiring_faults {} {
    puts "hooks: no wiring check, the count of unrouted nets stands alone"
    return 0
}

proc limit_net_length {net length} {
    puts "hooks: no length limit on single nets, $net may take any detour"
}

proc repair_hold_over_setup {margin} {
    puts "hooks: hold repair keeps setup slack, any hold left is repaired in the next mode"
    repair_timing -hold -hold_margin $margin
}

proc measure_and_undo {script} {
    puts "hooks: no trial to take back, the measure's extraction stays in the design"
    return [uplevel 1 $script]
}

proc check_routed_rules {report} {
    puts "hooks: no check of the routed rules, $report is not written"
}

proc repair_hold_misses {margin} {
    puts "hooks: hold repair pads every end within the margin, not only those that miss it"
    repair_timing -hold -hold_margin $margin
}

# Cell edits on a routed database: the session is opened before the edits,
# each batch of edits is placed, routed and extracted, and the session is
# closed at the end.
proc open_cell_edits {} {
    global_route -start_incremental
}

proc route_cell_edits {rules spef} {
    puts "hooks: cell edits are legalized and routed in one incremental global and detailed route"
    detailed_placement
    global_route -end_incremental
    detailed_route
    read_extracted_parasitics $rules $spef
    global_route -start_incremental
}

proc close_cell_edits {} {
    global_route -end_incremental
}

if {[file exists $hook_file]} {
    source $hook_file
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Setup is repaired at the slow corner and hold at the fast one, in one
# session. The macros have only a typical view, which serves both.
proc read_corner_libs {macro_libs} {
    source [file join $::env(LONGLIFE_DIR) corners.tcl]
    define_corners slow fast
    foreach lib [concat $SLOW_CELL_LIBS $macro_libs] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $FAST_CELL_LIBS $macro_libs] {
        read_liberty -corner fast $lib
    }
}

# The port budgets count from the mean clock arrival once the tree stands,
# so the constraints are read again with the tree marked as built.
proc read_clocked_constraints {} {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
}

proc set_clock_wire {layer} {
    set_wire_rc -clock -layer $layer
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Sinks are halved across the longer side of their spread until each group
# holds at most the given count.
proc sink_groups {terms most} {
    if {[llength $terms] <= $most} {
        return [list $terms]
    }
    set points {}
    foreach term $terms {
        lassign [[$term getInst] getLocation] x y
        lappend points [list $x $y $term]
    }
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    set low  [lmap point [lrange $sorted 0 [expr {$half - 1}]] {lindex $point 2}]
    set high [lmap point [lrange $sorted $half end] {lindex $point 2}]
    return [concat [sink_groups $low $most] [sink_groups $high $most]]
}

# A clock gate whose registers spread over most of the partition got a
# subtree of its own seven levels deep, and the tree builder then padded
# every free branch to match. Such a gate is copied, one copy for each
# group of nearby sinks, so that every copy drives a short local tree. The
# copies share the enable and test enable nets of the gate.
proc split_clock_gates {most} {
    set block  [ord::get_db_block]
    set gates  0
    set copies 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match ICG* [$master getName]]} {
            continue
        }
        set net   [[$inst findITerm GCLK] getNet]
        set sinks {}
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} {
                lappend sinks $term
            }
        }
        if {[llength $sinks] <= $most} {
            continue
        }
        incr gates
        set index 0
        foreach group [sink_groups $sinks $most] {
            set sum_x 0
            set sum_y 0
            foreach term $group {
                lassign [[$term getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            if {$index == 0} {
                $inst setLocation $x $y
                incr index
                continue
            }
            set copy [odb::dbInst_create $block $master "[$inst getName]_part$index"]
            foreach term [$inst getITerms] {
                if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                    [$copy findITerm [[$term getMTerm] getName]] connect [$term getNet]
                }
            }
            set part [odb::dbNet_create $block "[$net getName]_part$index"]
            [$copy findITerm GCLK] connect $part
            foreach term $group {
                $term disconnect
                $term connect $part
            }
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            incr index
            incr copies
        }
    }
    puts "clock: $gates clock gates over $most sinks, $copies copies added"
}

# Every clock gate of a smaller size takes the given master, which has the
# same pins.
proc size_clock_gates {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set count  0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match ICG* $name] && $name ne $master_name} {
            $inst swapMaster $master
            incr count
        }
    }
    puts "clock: $count clock gates sized to $master_name"
}

# Macro clock pins are taken off their nets before the tree is built, so the
# tree builder does not put them on a tree of their own. The list of
# instance and net names is returned for hang_macro_clocks.
proc detach_macro_clocks {pin_name} {
    set block    [ord::get_db_block]
    set detached {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set term [$inst findITerm $pin_name]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            continue
        }
        lappend detached [list [$inst getName] [[$term getNet] getName]]
        $term disconnect
    }
    puts "clock: [llength $detached] macro clock pins detached"
    return $detached
}

proc is_register_clock {term} {
    set master [[$term getInst] getMaster]
    if {[$master isBlock]} {
        return 0
    }
    set name [$master getName]
    return [expr {[regexp {^(SDF|DFF|DHL|DLL)} $name] && [[$term getMTerm] getName] eq "CLK"}]
}

# Nets of the tree under a root net, found through buffers and inverters,
# and through clock gates only if asked, so that a macro of the free tree
# never lands on a gated branch.
proc tree_nets {root {through_gates 0}} {
    set pattern [expr {$through_gates ? {^(BUF|CKINV|INV|ICG)} : {^(BUF|CKINV|INV)}}]
    set nets  [list $root]
    set queue [list $root]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {[$term isOutputSignal] || ![regexp $pattern [[$inst getMaster] getName]]} {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [$out getNet] ni $nets} {
                    lappend nets  [$out getNet]
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return $nets
}

proc term_centre {term} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each macro clock pin gets a buffer of its own, placed beside the nearest
# leaf buffer under its old net and driven from that buffer's input, so it
# is clocked with the registers around it rather than ahead of them. Hung on
# the leaf net itself, a macro pin slowed the edges of the leaf's registers
# to 50 to 86 ps against the 40 ps clock limit.
proc hang_macro_clocks {detached pin_name} {
    set block [ord::get_db_block]
    set index 0
    foreach pair $detached {
        lassign $pair inst_name net_name
        set term [[$block findInst $inst_name] findITerm $pin_name]
        lassign [term_centre $term] x y
        set best     "NULL"
        set distance 0
        foreach net [tree_nets [$block findNet $net_name]] {
            set driver "NULL"
            set leaf   0
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} {
                    set driver $load
                } elseif {[is_register_clock $load]} {
                    set leaf 1
                }
            }
            if {!$leaf || $driver eq "NULL"} {
                continue
            }
            lassign [term_centre $driver] driver_x driver_y
            set span [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$best eq "NULL" || $span < $distance} {
                set best     $driver
                set distance $span
            }
        }
        if {$best eq "NULL"} {
            error "no register leaf under $net_name for $inst_name"
        }

        set leaf_buffer [$best getInst]
        set input [[$leaf_buffer findITerm A] getNet]
        set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_macro_$index"]
        set net [odb::dbNet_create $block "clknet_macro_$index"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $net
        $term connect $net
        lassign [$leaf_buffer getLocation] buffer_x buffer_y
        $buffer setLocation $buffer_x $buffer_y
        $buffer setPlacementStatus PLACED
        puts [format "clock: %s on %s beside %s, %.1f um away" $inst_name [$buffer getName] \
            [$leaf_buffer getName] [microns $distance]]
        incr index
    }
}

# Trunk nets are those of the tree that drive no register or macro clock
# pin directly. The leaf nets keep the signal layers. The clock pins of the
# hardened blocks named in trunk_blocks end the trunk and make no leaf.
proc trunk_nets {clock_port {trunk_blocks {}}} {
    set block [ord::get_db_block]
    set trunk {}
    foreach net [tree_nets [[$block findBTerm $clock_port] getNet] 1] {
        set leaf 0
        foreach term [$net getITerms] {
            set master [[$term getInst] getMaster]
            if {[is_register_clock $term] || ([$master isBlock] && [$master getName] ni $trunk_blocks)} {
                set leaf 1
                break
            }
        }
        if {!$leaf} {
            lappend trunk [$net getName]
        }
    }
    return $trunk
}

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Both modes hold the test controls by case analysis, so no repair ever sees
# their nets. The analysis is lifted for one design repair, which builds
# their buffer trees, and the constraints are read again afterwards.
proc buffer_test_controls {ports {slew_margin 0}} {
    foreach port $ports {
        unset_case_analysis [get_ports $port]
    }
    repair_design -slew_margin $slew_margin
    foreach port $ports {
        set net [[[ord::get_db_block] findBTerm $port] getNet]
        puts "test: $port drives [llength [$net getITerms]] pins after the repair"
    }
}

# Nets of the test controls' buffer trees, from each port through buffers
# and inverters. Synthesis and repair put inverters on these nets, and a net
# behind one that the rebuild leaves out keeps its slew (300 ps at clock
# gates' test enables in run R19).
proc test_control_nets {ports} {
    set block [ord::get_db_block]
    set nets  {}
    foreach port $ports {
        set queue [list [[$block findBTerm $port] getNet]]
        while {[llength $queue]} {
            set net   [lindex $queue 0]
            set queue [lrange $queue 1 end]
            lappend nets $net
            foreach term [$net getITerms] {
                set inst [$term getInst]
                if {[$term isOutputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                    continue
                }
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
    }
    return $nets
}

# Once timing is repaired, only the test control trees get new buffers.
# Every other net is held for the one design repair, which may still size
# their drivers. A design repair of all nets on global routes put buffers
# on failing paths and cost 100 ps of setup.
proc repair_test_control_trees {ports {slew_margin 0}} {
    set tree [dict create]
    foreach net [test_control_nets $ports] {
        dict set tree [$net getName] 1
    }
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch] || [$net isSpecial] || [dict exists $tree [$net getName]]} {
            continue
        }
        $net setDoNotTouch 1
        lappend held $net
    }
    puts "test: [dict size $tree] nets of the test control trees, [llength $held] other nets held"
    buffer_test_controls $ports $slew_margin
    foreach net $held {
        $net setDoNotTouch 0
    }
}

# The constraints hold one mode at a time. Each read starts from the
# environment's mode, because a mode left in the session would win.
proc read_mode_constraints {mode} {
    unset -nocomplain ::sdc_mode
    set ::env(SIGNOFF_MODE) $mode
    read_clocked_constraints
    unset ::env(SIGNOFF_MODE)
    unset -nocomplain ::sdc_mode
}

# Hold is repaired in each mode, so that the shift paths into the scan
# inputs get their delay as well as the functional ones. The session ends
# in the first mode. Delay cells that the other repairs may not use can be
# freed for hold alone. Each read of the constraints bars them again.
# The hold that a repair leaves to spare setup is otherwise repaired in
# shift mode, whose long period shows no setup cost, so the functional
# paths pay for it blind. With over_setup, a second repair in the first
# mode takes that setup slack instead, where it can see what it costs.
proc repair_hold_by_mode {modes margin {hold_cells {}} {over_setup 0}} {
    foreach mode $modes {
        read_mode_constraints $mode
        if {[llength $hold_cells]} {
            unset_dont_use $hold_cells
        }
        repair_timing -hold -hold_margin $margin
        if {$over_setup && $mode eq [lindex $modes 0]} {
            repair_hold_over_setup $margin
        }
    }
    read_mode_constraints [lindex $modes 0]
}

# ----------------------------------------------------------------------------
# Clock figures
# ----------------------------------------------------------------------------

proc register_clock_pins {} {
    return [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"]
}

proc macro_clock_pins {pin_name} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend pins [get_pins [$inst getName]/$pin_name]
        }
    }
    return $pins
}

proc arrival_figures {pins} {
    set low   1e9
    set high  -1e9
    set sum   0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            continue
        }
        set low  [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
        set sum  [expr {$sum + $arrival}]
        incr count
    }
    if {$count == 0} {
        return [list 0 0.0 0.0 0.0]
    }
    return [list $count $low [expr {$sum / $count}] $high]
}

proc is_register_cell {cell} {
    set master [[sta::sta_to_db_inst $cell] getMaster]
    return [expr {![$master isBlock] && [regexp {^(SDF|DFF)} [$master getName]]}]
}

# Clock pins of the registers that capture from an input or launch to an
# output, the clock and test ports aside
proc port_register_pins {skip_ports} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $skip_ports} {
            lappend inputs $port
        }
    }
    set cells [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                      [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
    set pins  {}
    set names {}
    foreach cell $cells {
        set name [get_full_name $cell]
        if {$name eq "" || $name in $names || ![is_register_cell $cell]} {
            continue
        }
        lappend names $name
        lappend pins [get_pins -of_objects $cell -filter "is_clock"]
    }
    return $pins
}

# Insertion delay at the registers and macros, the spread of the registers,
# and the port registers that lie outside the window around the mean of
# all registers or around their own mean
proc report_clock_figures {path macro_pin skip_ports window} {
    set channel [open $path w]
    puts $channel [format "%-16s %8s %10s %10s %10s" pins count min_ps mean_ps max_ps]
    lassign [arrival_figures [register_clock_pins]] count low mean high
    puts $channel [format "%-16s %8d %10.1f %10.1f %10.1f" registers $count $low $mean $high]
    set macro_figures [arrival_figures [macro_clock_pins $macro_pin]]
    puts $channel [format "%-16s %8d %10.1f %10.1f %10.1f" macros {*}$macro_figures]
    set port_pins [port_register_pins $skip_ports]
    lassign [arrival_figures $port_pins] port_count port_low port_mean port_high
    puts $channel [format "%-16s %8d %10.1f %10.1f %10.1f" "port registers" $port_count $port_low $port_mean $port_high]

    set off_own 0
    set off_all 0
    foreach pin $port_pins {
        set arrival [get_property $pin arrival_max_rise]
        if {abs($arrival - $port_mean) > $window} {
            incr off_own
        }
        if {abs($arrival - $mean) > $window} {
            incr off_all
        }
    }
    puts $channel ""
    puts $channel [format "%-44s %8.1f" "register spread (ps)" [expr {$high - $low}]]
    puts $channel [format "%-44s %8d" "port registers over $window ps from their mean" $off_own]
    puts $channel [format "%-44s %8d" "port registers over $window ps from the mean" $off_all]
    close $channel
    report_clock_skew -digits 1 >> $path
    puts "clock: registers $low / [format %.1f $mean] / $high ps, port registers $port_low / [format %.1f $port_mean] / $port_high ps"
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Signal nets that placement planned by hand carry dont_touch
proc planned_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

# Each planned net may take its pins' span times the allowance, plus a fixed
# length for the via stacks at its ends, so that the router cannot move it
# off its path.
proc limit_planned_lengths {nets allowance extra} {
    set block [ord::get_db_block]
    foreach name $nets {
        set net    [$block findNet $name]
        set points {}
        foreach term [concat [$net getITerms] [$net getBTerms]] {
            lappend points [term_centre $term]
        }
        set xs [lsort -integer [lmap point $points {lindex $point 0}]]
        set ys [lsort -integer [lmap point $points {lindex $point 1}]]
        set span [microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
        limit_net_length $name [format %.1f [expr {$span * $allowance + $extra}]]
    }
    puts "route: [llength $nets] planned nets held to $allowance times their span"
}

# Signal nets with two or more pins and no wire
proc unrouted_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            incr count
        }
    }
    return $count
}

# Wire length of the trunk nets by layer, from the routed wires. A segment
# ends half a width past its end points, so its length is the long side of
# its rectangle less the short one. Each layer gets two sums, the wire that
# comes within the access distance of one of the net's pins and the rest.
proc trunk_length_by_layer {nets {access 0.0}} {
    set block   [ord::get_db_block]
    set reach   [expr {round($access * [$block getDbUnitsPerMicron])}]
    set lengths [dict create]
    set shapes  [odb::dbWireShapeItr]
    set shape   [odb::dbShape]
    foreach name $nets {
        set net  [$block findNet $name]
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set pins {}
        foreach term [$net getITerms] {
            set box [$term getBBox]
            lappend pins [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                               [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        }
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                continue
            }
            set layer [[$shape getTechLayer] getName]
            set box   [$shape getBox]
            set long  [microns [expr {abs([$box dx] - [$box dy])}]]
            set near  0
            foreach pin $pins {
                lassign $pin x0 y0 x1 y1
                if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                    set near 1
                    break
                }
            }
            if {![dict exists $lengths $layer]} {
                dict set lengths $layer {0.0 0.0}
            }
            lassign [dict get $lengths $layer] at_pins elsewhere
            if {$near} {
                set at_pins [expr {$at_pins + $long}]
            } else {
                set elsewhere [expr {$elsewhere + $long}]
            }
            dict set lengths $layer [list $at_pins $elsewhere]
        }
    }
    return $lengths
}

proc report_trunk_layers {path clock_port {access 0.5}} {
    set nets [trunk_nets $clock_port]
    set channel [open $path w]
    puts $channel [format "%-8s %12s %12s %12s" layer trunk_um at_pins_um elsewhere_um]
    foreach layer [lsort -dictionary [dict keys [set lengths [trunk_length_by_layer $nets $access]]]] {
        lassign [dict get $lengths $layer] at_pins elsewhere
        puts $channel [format "%-8s %12.1f %12.1f %12.1f" $layer [expr {$at_pins + $elsewhere}] $at_pins $elsewhere]
    }
    puts $channel ""
    puts $channel [format "%-28s %8d" nets [llength $nets]]
    puts $channel [format "%-28s %8.2f" "pin access distance (um)" $access]
    close $channel
}

proc report_global_timing {path title} {
    set channel [open $path w]
    puts $channel "$title"
    close $channel
    report_worst_slack -max -digits 1 >> $path
    report_tns -digits 1 >> $path
    report_worst_slack -min -digits 1 >> $path
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
}

proc drc_count {path} {
    if {![file exists $path]} {
        return 0
    }
    set channel [open $path r]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}

# Nets named by the router's markers lose their wires and are routed
# again, from the guides that global routing left. A marker that survives
# the rounds stays in the report for the route check.
proc marker_nets {path} {
    set names {}
    if {![file exists $path]} {
        return $names
    }
    set channel [open $path r]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source $sources {
                if {[string match "net:*" $source]} {
                    lappend names [string range $source 4 end]
                }
            }
        }
    }
    close $channel
    return [lsort -unique $names]
}

proc route_marker_nets_again {report rounds} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= $rounds && [drc_count $report] > 0} {incr round} {
        set destroyed 0
        foreach name [marker_nets $report] {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr destroyed
            }
        }
        puts "route: round $round, [drc_count $report] markers, wires of $destroyed nets destroyed"
        if {$destroyed == 0} {
            break
        }
        detailed_route -output_drc $report -verbose 1
    }
}

proc report_route_figures {path drc_report} {
    set channel [open $path a]
    if {$drc_report ne ""} {
        puts $channel [format "%-18s %s" router_drc [drc_count $drc_report]]
    }
    puts $channel [format "%-18s %s" unrouted_nets [unrouted_nets]]
    puts $channel [format "%-18s %s" wiring_faults [count_wiring_faults]]
    close $channel
    report_worst_slack -min -digits 1 >> $path
}

# ----------------------------------------------------------------------------
# Clock pin slew on the routed database
# ----------------------------------------------------------------------------

# Wires extracted afresh, read back for both corners
proc read_extracted_parasitics {rules spef} {
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# Clock pins of registers, clock gates and macros
proc clock_sink_pins {} {
    set pins [get_pins -quiet -hierarchical */CLK]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL"} {
            lappend pins [get_pins [$inst getName]/clk]
        }
    }
    return $pins
}

# Clock nets with a sink over the aim, each with the number of such sinks.
# The slew is the session's worst, that of the slow corner.
proc clock_nets_over {aim} {
    set nets [dict create]
    foreach pin [clock_sink_pins] {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $aim} {
            dict incr nets [get_full_name [get_nets -of_objects $pin]]
        }
    }
    return $nets
}

proc clock_pins_over {aim} {
    set count 0
    foreach count_of_net [dict values [clock_nets_over $aim]] {
        incr count $count_of_net
    }
    return $count
}

proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centre_of {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# A leaf net whose far sinks slew over the aim is split: those sinks move to
# a copy of the driving buffer placed among them. Where a buffer drives the
# driver's input, the copy is fed from that net, so that the moved sinks
# keep the number of stages of the rest. Where a clock gate drives it, the
# copy is fed from the split net itself, one stage further: a copy on the
# gate's output loads the gate and makes its whole subtree late. A sink
# goes to the copy when it lies nearer the far sinks' centre than the
# driver, and that centre is found again from the moved sinks a few times.
# A net of one sink, or one not driven by a buffer, is left and reported.
proc split_clock_net {net_name aim} {
    set block  [ord::get_db_block]
    set net    [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        puts "clock slew: $net_name has no driver and is not split"
        return 0
    }
    set inst   [$driver getInst]
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} {
        puts "clock slew: $net_name is driven by [$master getName], not a buffer, and is not split"
        return 0
    }
    set home  [cell_centre $inst]
    set sinks {}
    set far   {}
    foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction==input"] {
        set term   [sta::sta_to_db_pin $pin]
        set centre [cell_centre [$term getInst]]
        lappend sinks [list $term $centre]
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $aim} {
            lappend far $centre
        }
    }
    if {[llength $sinks] < 2 || ![llength $far]} {
        puts "clock slew: $net_name has [llength $sinks] sinks, [llength $far] over the aim, and is not split"
        return 0
    }
    set spot [centre_of $far]
    for {set pass 0} {$pass < 4} {incr pass} {
        set moved {}
        foreach sink $sinks {
            if {[manhattan [lindex $sink 1] $spot] < [manhattan [lindex $sink 1] $home]} {
                lappend moved $sink
            }
        }
        if {![llength $moved]} {
            break
        }
        set spot [centre_of [lmap sink $moved {lindex $sink 1}]]
    }
    # With every sink nearer the far centre than the driver, the farther
    # half moves.
    if {![llength $moved] || [llength $moved] == [llength $sinks]} {
        set by_distance [lsort -real -decreasing -index 0 \
            [lmap sink $sinks {list [manhattan [lindex $sink 1] $home] $sink}]]
        set moved [lmap item [lrange $by_distance 0 [expr {[llength $sinks] / 2 - 1}]] {lindex $item 1}]
        set spot  [centre_of [lmap sink $moved {lindex $sink 1}]]
    }
    set name [$inst getName]_split
    for {set index 1} {[$block findInst $name] ne "NULL"} {incr index} {
        set name [$inst getName]_split$index
    }
    set feed $net
    set how  "behind its driver"
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            set input_driver [[$term getNet] getFirstOutput]
            if {$input_driver ne "NULL" && [string match BUF* [[[$input_driver getInst] getMaster] getName]]} {
                set feed [$term getNet]
                set how  "beside its driver"
            }
        }
    }
    set copy [odb::dbInst_create $block $master $name]
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            [$copy findITerm [[$term getMTerm] getName]] connect $feed
        }
    }
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
        $copy_net setNonDefaultRule [$net getNonDefaultRule]
    }
    [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
    foreach sink $moved {
        set term [lindex $sink 0]
        $term disconnect
        $term connect $copy_net
    }
    $copy setLocation [expr {round([lindex $spot 0])}] [expr {round([lindex $spot 1])}]
    $copy setPlacementStatus PLACED
    puts [format "clock slew: %s split, %d of %d sinks to %s %s at %.1f %.1f um" $net_name \
        [llength $moved] [llength $sinks] $name $how [microns [lindex $spot 0]] [microns [lindex $spot 1]]]
    return 1
}

# Rounds of splits, each placed, routed and extracted before the next
# measure. A split moves clock arrivals, so the hold misses are then
# repaired in each mode and routed. Returns the clock pins over
# the aim before and after, and the nets split.
proc split_slow_clock_nets {aim rounds rules spef modes hold_margin hold_cells} {
    read_extracted_parasitics $rules $spef
    set before [clock_pins_over $aim]
    set splits 0
    open_cell_edits
    for {set round 1} {$round <= $rounds} {incr round} {
        set nets [clock_nets_over $aim]
        puts "clock slew: round $round, [dict size $nets] clock nets with pins over $aim ps"
        set count 0
        foreach name [dict keys $nets] {
            incr count [split_clock_net $name $aim]
        }
        if {$count == 0} {
            break
        }
        incr splits $count
        route_cell_edits $rules $spef
    }
    if {$splits > 0} {
        foreach mode $modes {
            read_mode_constraints $mode
            unset_dont_use $hold_cells
            repair_hold_misses $hold_margin
        }
        read_mode_constraints [lindex $modes 0]
        route_cell_edits $rules $spef
    }
    close_cell_edits
    set after [clock_pins_over $aim]
    puts "clock slew: pins over $aim ps at the slow corner, $before before and $after after $splits splits"
    return [list $before $after $splits]
}

# ----------------------------------------------------------------------------
# ECO figures
# ----------------------------------------------------------------------------

# Worst and total negative setup and hold slack of each corner in each mode,
# and the pins over their transition limit, on wires extracted afresh. The
# kit has one set of extraction rules, so both corners read one SPEF. The
# session ends in the first mode.
proc extracted_figures {rules modes spef} {
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    set figures [dict create]
    foreach mode $modes {
        read_mode_constraints $mode
        foreach corner {slow fast} {
            set scene [sta::find_scene $corner]
            dict set figures $mode $corner [list \
                [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
                [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
                [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
                [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
        }
        dict set figures $mode slew [sta::max_slew_violation_count]
    }
    read_mode_constraints [lindex $modes 0]
    return $figures
}

proc write_eco_summary {path title before after before_cells after_cells} {
    set channel [open $path w]
    puts $channel $title
    puts $channel ""
    puts $channel [format "%-6s %-6s %-7s %10s %10s %10s %10s" mode corner figures \
        setup_ps setup_tns_ns hold_ps hold_tns_ns]
    dict for {mode corners} $before {
        foreach corner {slow fast} {
            foreach name {before after} figures [list $before $after] {
                lassign [dict get $figures $mode $corner] setup setup_total hold hold_total
                puts $channel [format "%-6s %-6s %-7s %10.1f %10.3f %10.1f %10.3f" $mode $corner $name \
                    $setup $setup_total $hold $hold_total]
            }
        }
    }
    puts $channel ""
    puts $channel [format "%-6s %-24s %8s %8s" mode "" before after]
    foreach mode [dict keys $before] {
        puts $channel [format "%-6s %-24s %8d %8d" $mode "pins over slew limit" \
            [dict get $before $mode slew] [dict get $after $mode slew]]
    }
    puts $channel [format "%-6s %-24s %8d %8d" "" "cells" $before_cells $after_cells]
    close $channel
}
