# ============================================================================
# common.tcl
# Procedures shared by the layout stages
# ============================================================================

set flow_dir     [file dirname [file dirname [file normalize [info script]]]]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set layout_dir   $::env(LAYOUT_DIR)

set_thread_count $::env(LAYOUT_THREADS)

# ----------------------------------------------------------------------------
# Hooks
# ----------------------------------------------------------------------------

# A router that lacks one of these keeps the defaults below, and the layout
# tool's own commands for them stand in tools/layout_hooks.tcl.
proc keep_nets_on_layers {nets layers} {
    puts "hooks: no routing layers of single nets, [llength $nets] nets keep the signal layers"
}

proc set_repair_price {area_per_period close_reachable} {
    puts "hooks: no repair price, the repair keeps its default"
}

proc keep_repaired_logic {keep_logic close_reachable} {
    puts "hooks: no choice of repair restructuring, the repair keeps its default"
}

set hook_file [file join [file dirname $flow_dir] tools layout_hooks.tcl]
if {[file exists $hook_file]} {
    source $hook_file
}

# ----------------------------------------------------------------------------
# Kit and views
# ----------------------------------------------------------------------------

proc read_kit_lefs {macro_lefs} {
    global platform_dir
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach lef $macro_lefs {
        read_lef $lef
    }
}

# Corner is SLOW, TYPICAL or FAST, as the long-life set-up names its lists.
proc read_kit_libs {macro_libs {corner SLOW}} {
    source [file join $::env(LONGLIFE_DIR) corners.tcl]
    foreach lib [concat [set ${corner}_CELL_LIBS] $macro_libs] {
        read_liberty $lib
    }
}

# Taps, fill and the scan and clock cells stay out of repair.
proc set_flow_dont_use {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* TAPCELL* FILLER* DECAP*}
}

proc read_constraints {} {
    global platform_dir
    read_sdc $::env(SDC)
    source $platform_dir/setRC.tcl
    set_flow_dont_use
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

# A stage that follows routing opens the database that ROUTED_STAGE names in
# place of the routed one, so that the finish stage reads the ECO stage's.
proc open_stage {name} {
    global layout_dir
    if {$name eq "4_route" && [info exists ::env(ROUTED_STAGE)]} {
        set name $::env(ROUTED_STAGE)
    }
    read_db [file join $layout_dir $name.odb]
}

proc save_stage {name} {
    global layout_dir
    write_db  [file join $layout_dir $name.odb]
    write_def [file join $layout_dir $name.def]
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc is_tap_or_fill {master} {
    set name [$master getName]
    return [expr {[string match TAPCELL* $name] || [string match FILLER* $name]
                  || [string match DECAP* $name]}]
}

# Pins go on the die edge, evenly spread over one span of that edge on
# whole track pitches. An empty name keeps its slot free.
proc place_edge_pins {names edge layer from to {pitch 0.048}} {
    set count [llength $names]
    if {$count == 0} {
        return
    }
    set die   [[ord::get_db_block] getDieArea]
    set step  [expr {max($pitch, [snap_down [expr {($to - $from) / double($count)}] $pitch])}]
    set start [snap_up [expr {($from + $to - ($count - 1) * $step) / 2.0}] $pitch]
    set index 0
    foreach name $names {
        set along [expr {$start + $index * $step}]
        switch $edge {
            west  { set location [list [microns [$die xMin]] $along] }
            east  { set location [list [microns [$die xMax]] $along] }
            south { set location [list $along [microns [$die yMin]]] }
            north { set location [list $along [microns [$die yMax]]] }
        }
        if {$name ne ""} {
            place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        }
        incr index
    }
}

# Bit names of a port bus, lowest bit first, as the netlist spells them.
proc port_bits {name} {
    set bits {}
    foreach term [[ord::get_db_block] getBTerms] {
        set term_name [$term getName]
        if {$term_name eq $name} {
            return [list $name]
        }
        set prefix [string length $name]
        if {[string range $term_name 0 $prefix] eq "$name\["
            && [regexp {\[([0-9]+)\]$} $term_name -> bit]} {
            lappend bits [list $bit $term_name]
        }
    }
    if {[llength $bits] == 0} {
        error "no port $name"
    }
    set names {}
    foreach pair [lsort -integer -index 0 $bits] {
        lappend names [lindex $pair 1]
    }
    return $names
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc design_figures {} {
    set block     [ord::get_db_block]
    set core      [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set cells      0
    set cell_area  0.0
    set macros     0
    set macro_area 0.0
    set taps       0
    set slvt       0
    set flops      0
    set buffers    0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            incr macros
            set macro_area [expr {$macro_area + $area}]
        } elseif {[is_tap_or_fill $master]} {
            incr taps
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
            set name [$master getName]
            if {[string match *_SL $name]} {
                incr slvt
            }
            if {[string match SDF* $name] || [string match DFF* $name]} {
                incr flops
            }
            if {[string match BUF* $name] || [string match HB* $name]} {
                incr buffers
            }
        }
    }
    return [dict create \
        core_area_um2    [format %.1f $core_area] \
        cells            $cells \
        cell_area_um2    [format %.1f $cell_area] \
        macros           $macros \
        macro_area_um2   [format %.1f $macro_area] \
        taps_and_fill    $taps \
        flops            $flops \
        buffers          $buffers \
        utilization_pct  [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
        slvt_pct         [format %.1f [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]]]
}

proc report_stage {name} {
    global layout_dir
    set path [file join $layout_dir $name.rpt]
    set figures [design_figures]

    set channel [open $path w]
    puts $channel "stage $name"
    dict for {key value} $figures {
        puts $channel [format "%-18s %s" $key $value]
    }
    close $channel

    report_worst_slack -max -digits 1 >> $path
    report_tns -digits 1 >> $path
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
        -digits 1 > [file join $layout_dir $name.paths.rpt]
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
    report_units [file join $layout_dir $name.units.rpt]
    puts "stage $name: $figures"
}

# Worst setup slack at the data pins and failing registers of each unit, by
# the first level of the register names.
proc report_units {path} {
    set worst  [dict create]
    set failed [dict create]
    set count  [dict create]
    foreach cell [get_cells *] {
        set inst [sta::sta_to_db_inst $cell]
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set unit [lindex [split [get_full_name $cell] ./] 0]
        set value [get_property [get_pins -of_objects $cell -filter "name == D"] slack_max]
        set slack [expr {[string is double -strict $value] ? $value : 1e9}]
        dict incr count $unit
        if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
            dict set worst $unit $slack
        }
        if {$slack < 0} {
            dict incr failed $unit
        }
    }
    set channel [open $path w]
    puts $channel [format "%-24s %10s %10s %12s" unit registers failing worst_ps]
    foreach unit [lsort [dict keys $count]] {
        set fails [expr {[dict exists $failed $unit] ? [dict get $failed $unit] : 0}]
        puts $channel [format "%-24s %10d %10d %12.1f" $unit [dict get $count $unit] $fails [dict get $worst $unit]]
    }
    close $channel
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Regions steer global placement only. Repair would add its buffers on the
# long nets of a region's cells to the region and overfill a narrow strip.
proc release_regions {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
    }
}

# SLVT is kept for the timing repair: buffering for slew, load and fanout
# takes RVT and LVT only, to hold the SLVT share of the cells down. The last
# design repair and the sizing after it may take SLVT, because they touch
# few cells and the share is reported at the end of the stage.
# A level's own planned buffering, such as repeaters on a feedthrough, goes
# in as the placed script, after global placement and before any repair.
proc place_and_repair {density {placed_script ""}} {
    global signal_layers
    set_routing_layers -signal $signal_layers
    set slvt [get_lib_cells *_SL]

    set_dont_use $slvt
    global_placement -timing_driven -routability_driven -density $density
    release_regions
    if {$placed_script ne ""} {
        uplevel #0 $placed_script
    }
    estimate_parasitics -placement

    repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_R/L
    repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_R/H
    buffer_ports -inputs -outputs
    repair_design
    detailed_placement
    estimate_parasitics -placement

    unset_dont_use $slvt
    set_flow_dont_use
    repair_timing -setup
    detailed_placement
    estimate_parasitics -placement

    limit_slvt $::slvt_share

    # Legalizing after the timing repair stretches a few nets past the
    # transition limit, so the design repair runs once more. Its few buffers
    # know nothing of slack, and one on a failing path cost 55 ps, so a last
    # repair that only sizes cells follows.
    repair_design
    detailed_placement
    estimate_parasitics -placement
    repair_timing -setup -skip_buffering -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
}

proc drives_dont_touch {inst} {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {[$term isOutputSignal] && $net ne "NULL" && [$net isDoNotTouch]} {
            return 1
        }
    }
    return 0
}

# The SLVT cells with the most slack go back to LVT until SLVT is at most
# the given share of the cells, failing ones too where the share needs it,
# because the share is a limit and slack is not yet closed. A timing repair
# without SLVT then mends what the swaps cost. Planned repeaters, which drive
# dont_touch nets, count in the share but keep their cells, because the
# repair cannot mend those nets afterwards.
proc limit_slvt {share} {
    set db    [ord::get_db]
    set cells 0
    set kept  0
    set slvt  {}
    foreach cell [get_cells *] {
        set inst   [sta::sta_to_db_inst $cell]
        set master [$inst getMaster]
        if {[$master isBlock] || [is_tap_or_fill $master]} {
            continue
        }
        incr cells
        if {![string match *_SL [$master getName]]} {
            continue
        }
        if {[drives_dont_touch $inst]} {
            incr kept
        } else {
            set slack 1e9
            foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
                set pin_slack [get_property $pin slack_max]
                if {[string is double -strict $pin_slack]} {
                    set slack [expr {min($slack, $pin_slack)}]
                }
            }
            lappend slvt [list $slack $inst]
        }
    }
    set excess [expr {[llength $slvt] + $kept - int($share * $cells)}]
    puts "slvt: [expr {[llength $slvt] + $kept}] of $cells cells, $kept kept, [expr {max($excess, 0)}] to swap"
    if {$excess <= 0} {
        return
    }

    set swapped 0
    foreach pair [lsort -real -decreasing -index 0 $slvt] {
        lassign $pair slack inst
        if {$swapped >= $excess} {
            break
        }
        set name [$inst getMaster]
        set lvt [$db findMaster [regsub {_SL$} [$name getName] _L]]
        if {$lvt ne "NULL"} {
            $inst swapMaster $lvt
            incr swapped
        }
    }
    puts "slvt: $swapped cells swapped to LVT"

    set_dont_use [get_lib_cells *_SL]
    estimate_parasitics -placement
    repair_timing -setup
    detailed_placement
    unset_dont_use [get_lib_cells *_SL]
    set_flow_dont_use
}

# Global routing gives the overflow estimate. The placed database is saved
# before it, so the routes are thrown away.
proc estimate_congestion {name} {
    global layout_dir
    global_route -allow_congestion -verbose \
        -congestion_report_file [file join $layout_dir $name.congestion.rpt]
}
