# ============================================================================
# check_route.tcl
# Routed database against constraints, supplies and slack
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow lib common.tcl]
source [file join $flow_dir lib backend.tcl]
source [file join $flow_dir $::env(LEVEL) setup.tcl]

set level   $::env(LEVEL)
set stage   [expr {[info exists ::env(ROUTE_STAGE)] ? $::env(ROUTE_STAGE) : "4_route"}]
set pending [file join [file dirname $flow_dir] signoff pending]

set checks   0
set failures 0
set excused  0

# A failure is excused only where signoff/pending holds a row under its key.
proc judge {ok what {key ""}} {
    global checks failures excused pending
    incr checks
    if {$ok} {
        puts "PASS $what"
        return
    }
    incr failures
    if {$key ne "" && [pending_row $key]} {
        incr excused
        puts "FAIL $what (pending $key)"
    } else {
        puts "FAIL $what"
    }
}

proc pending_row {key} {
    global pending
    if {![file readable $pending]} {
        return 0
    }
    set channel [open $pending r]
    set rows [split [read $channel] \n]
    close $channel
    foreach row $rows {
        if {[regexp {^(\S+)\s} $row -> first] && $first eq $key} {
            return 1
        }
    }
    return 0
}

proc track_pitch {layer_name direction} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    if {$grid eq "NULL"} {
        return 0
    }
    set lines [$grid $direction]
    if {[llength $lines] < 2} {
        return 0
    }
    return [expr {[lindex $lines 1] - [lindex $lines 0]}]
}

proc is_count {value} {
    return [expr {[string is integer -strict $value] && $value >= 0}]
}

# ----------------------------------------------------------------------------
# Database and constraints
# ----------------------------------------------------------------------------

open_stage $stage
if {$level eq "otley_rsr"} {
    source [file join $flow_dir otley_rsr backend.tcl]
    read_top_corner_libs $partition_views $partition
} else {
    read_corner_libs $macro_libs
}

# Warnings of the constraint read are kept, because an object that a
# constraint names and the netlist lacks is only a warning there. A failing
# case is sourced with them, so that it can break constraints as well as
# the database.
set check_case [expr {[info exists ::env(CHECK_CASE)] ? $::env(CHECK_CASE) : ""}]
set sdc_text ""
if {[catch {
    with_output_to_variable sdc_text {
        read_clocked_constraints
        if {$check_case ne ""} {
            source $check_case
        }
    }
} message]} {
    puts $sdc_text
    puts "FAIL constraints not read: $message"
    exit 1
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set unmatched {}
foreach line [split $sdc_text \n] {
    if {[regexp {WARNING .*(not found|does nothing)} $line]} {
        lappend unmatched [string trim $line]
    }
}
judge [expr {[llength $unmatched] == 0}] \
    "constraints that match nothing: [llength $unmatched][expr {[llength $unmatched] ? ", first: [lindex $unmatched 0]" : ""}]"

# An input port that drives nothing is listed by the timer but ends no
# path. An endpoint timed for setup alone is left to the written exceptions
# of the constraints, such as the hold false path into the first stage of a
# reset synchronizer, which sign-off's exception check judges.
with_output_to_variable setup_text {
    check_setup -unconstrained_endpoints -verbose
}
set listed    {}
set loose     {}
set half      {}
set untimed   {}
set counted   ""
if {[regexp {There (?:is|are) ([0-9]+) unconstrained endpoint} $setup_text -> counted]} {
    foreach line [split $setup_text \n] {
        if {[regexp {^\s+(\S+)$} $line -> name]} {
            lappend listed $name
        }
    }
} elseif {[string trim $setup_text] eq ""} {
    set counted 0
}
foreach name $listed {
    set port [$block findBTerm $name]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT"
        && ([$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0)} {
        lappend loose $name
        continue
    }
    set slack ""
    catch {set slack [get_property [get_pins $name] slack_max]}
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
        lappend half $name
    } else {
        lappend untimed $name
    }
}
if {[llength $loose] || [llength $half]} {
    puts "info  unconstrained endpoints listed by the timer: [llength $loose] input ports that drive nothing, [llength $half] timed for setup alone[expr {[llength $half] ? " ([lrange $half 0 3])" : ""}]"
}
set read_ok [expr {[is_count $counted] && $counted == [llength $listed]}]
judge [expr {$read_ok && [llength $untimed] == 0}] \
    "unconstrained endpoints: [expr {$read_ok ? [llength $untimed] : "not read from the timer's list"}][expr {[llength $untimed] ? ", first [lrange $untimed 0 3]" : ""}]"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Macros stand on whole pitches of the M5 tracks across and the M4 tracks
# up, so that the pins on these layers keep their place against the tracks.
set core    [$block getCoreArea]
set pitch_x [track_pitch M5 getGridX]
set pitch_y [track_pitch M4 getGridY]
set macros  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

set macro_faults {}
foreach inst $macros {
    set box  [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
        lappend macro_faults "$name [string tolower [$inst getPlacementStatus]]"
    }
    if {$pitch_x <= 0 || $pitch_y <= 0 || [$box xMin] % $pitch_x || [$box yMin] % $pitch_y} {
        lappend macro_faults "$name off the track grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend macro_faults "$name outside the core"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
            lappend macro_faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
judge [expr {[llength $macros] > 0 && [llength $macro_faults] == 0}] \
    "[llength $macros] macros fixed, on the track grid, inside the core and apart[expr {[llength $macro_faults] ? ": [lrange $macro_faults 0 3]" : ""}]"

set placement_ok [expr {![catch {check_placement -verbose} placement_message]}]
judge $placement_ok "cell placement legal[expr {$placement_ok ? "" : ": $placement_message"}]"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set supply_nets   [dict create POWER VDD GROUND VSS]
set supply_faults {}
set supply_pins   0
set macro_loose   0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {![dict exists $supply_nets $type]} {
            continue
        }
        incr supply_pins
        set net [$term getNet]
        if {$net eq "NULL" || [$net getName] ne [dict get $supply_nets $type]} {
            lappend supply_faults "[$inst getName]/[[$term getMTerm] getName]"
            if {[[$inst getMaster] isBlock]} {
                incr macro_loose
            }
        }
    }
}
judge [expr {$supply_pins > 0 && [llength $supply_faults] == 0}] \
    "supply pins on VDD and VSS: $supply_pins pins, [llength $supply_faults] not (macros $macro_loose)[expr {[llength $supply_faults] ? ", first [lrange $supply_faults 0 3]" : ""}]"

set bare_supplies {}
foreach name [dict values $supply_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
        lappend bare_supplies $name
    }
}
judge [expr {[llength $bare_supplies] == 0}] \
    "supply nets with grid wires[expr {[llength $bare_supplies] ? ", none on [join $bare_supplies { and }]" : ""}]"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set unrouted [unrouted_nets]
judge [expr {[is_count $unrouted] && $unrouted == 0}] "signal nets without wire: $unrouted"

# Opens within routed nets need the router's own wiring check. Without it
# the figure is missing, which fails.
if {[string match "*no wiring check*" [info body count_wiring_faults]]} {
    judge 0 "wiring faults: no wiring check in this router"
} else {
    set wiring [count_wiring_faults]
    judge [expr {[is_count $wiring] && $wiring == 0}] "wiring faults (opens, dead ends, rings): $wiring"
}

set drc_report [file join $layout_dir $stage.drc.rpt]
if {[file readable $drc_report]} {
    set drc [drc_count $drc_report]
    judge [expr {$drc == 0}] "router DRC violations: $drc in $stage.drc.rpt" route-drc-$level
} else {
    judge 0 "router DRC violations: no report $drc_report" route-drc-$level
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# The routed wires are extracted, as the finishing stage does, and both
# corners read the one SPEF because the kit has one set of rules. A slack
# that no timed path gives is missing and fails.
set check_dir $::env(CHECK_DIR)
file mkdir $check_dir
set spef [file join $check_dir $stage.spef]
if {[catch {extract_parasitics -ext_model_file $extraction_rules} message]} {
    judge 0 "slack: extraction failed ($message)"
} else {
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef

    foreach mode $hold_modes {
        read_mode_constraints $mode
        foreach corner {slow fast} {
            foreach {side flag} {setup -max hold -min} {
                set slack  [worst_slack $flag -corner $corner]
                set number [expr {[string is double -strict $slack] && abs($slack) < 1e20}]
                set ok     [expr {$number && $slack >= 0.0}]
                set figure [expr {$number ? [format "%.1f ps" [expr {$slack + 0.0}]] : "not read"}]
                if {$number && !$ok} {
                    append figure [format ", TNS %.1f ps" [total_negative_slack $flag -corner $corner]]
                }
                judge $ok "$side slack, $mode mode, $corner corner: $figure" route-slack-$level
            }
        }
    }
}

puts "$checks checks, $failures failed, $excused of them listed in signoff/pending"
exit [expr {$failures > $excused ? 1 : 0}]
