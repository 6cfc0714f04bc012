# ============================================================================
# clock_trunk_report.tcl
# Clock trunk wire length by layer on a routed database
# ============================================================================

set level        $::env(LEVEL)
set database     $::env(TRUNK_DB)
set report       $::env(REPORT)
set project_dir  [file dirname [file dirname [file normalize [info script]]]]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
source [file join $project_dir flow $level setup.tcl]
source [file join $project_dir scripts clock_trunk.tcl]

read_db $database

# ----------------------------------------------------------------------------
# Trunk nets
# ----------------------------------------------------------------------------

if {$level eq "otley_rsr"} {
    set ports             $clock_ports
    set partition_masters [list $partition]
} else {
    set ports             [list $clock_port]
    set partition_masters {}
}
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}
lassign [clock_tree_nets $ports $partition_masters] trunk leaf
lassign [split $clock_layers -] lowest highest
set wire [trunk_wire $trunk [layer_number $lowest] [layer_number $highest] $trunk_via_landing]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lines {}
lappend lines "clock trunk of $level in [file tail $database]"
lappend lines [format "%-34s %s" "clock ports" [join $ports {, }]]
lappend lines [format "%-34s %d trunk, %d leaf" "clock nets" [llength $trunk] [llength $leaf]]
lappend lines [format "%-34s %s" "allowed layers" $clock_layers]
lappend lines [format "%-34s %.2f um" "via landing at a pin, at most" $trunk_via_landing]
lappend lines ""
lappend lines [format "%-8s %12s %12s %12s %8s" layer wire_um landing_um off_um allowed]
set off_total 0.0
foreach layer [lsort -dictionary [dict keys [dict get $wire layers]]] {
    lassign [dict get $wire layers $layer] total at_landing
    set number  [layer_number $layer]
    set allowed [expr {$number >= [layer_number $lowest] && $number <= [layer_number $highest]}]
    set off     [expr {$allowed ? 0.0 : $total - $at_landing}]
    set off_total [expr {$off_total + $off}]
    lappend lines [format "%-8s %12.2f %12.2f %12.2f %8s" $layer $total $at_landing $off \
        [expr {$allowed ? "yes" : "no"}]]
}

set off_nets [dict get $wire off]
if {[dict size $off_nets]} {
    lappend lines ""
    lappend lines "trunk nets with wire off $clock_layers beyond the pin landings"
    set rows {}
    dict for {name pairs} $off_nets {
        set sum 0.0
        set parts [dict create]
        foreach {layer length} $pairs {
            set sum [expr {$sum + $length}]
            dict set parts $layer [expr {([dict exists $parts $layer] ? [dict get $parts $layer] : 0.0) + $length}]
        }
        set text [join [lmap {layer length} $parts {format "%s %.2f" $layer $length}] {, }]
        lappend rows [list $sum [format "  %-48s %8.2f um  (%s)" $name $sum $text]]
    }
    foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 29] {
        lappend lines [lindex $row 1]
    }
}

set unrouted [dict get $wire unrouted]
lappend lines ""
if {[llength $trunk] == 0} {
    lappend lines "FAIL trunk-layers-$level no trunk net found under [join $ports {, }]"
} elseif {[llength $unrouted]} {
    lappend lines "FAIL trunk-layers-$level [llength $unrouted] of [llength $trunk] trunk nets have no wire, for example [lindex $unrouted 0]"
} else {
    set verdict [expr {$off_total == 0.0 ? "PASS" : "FAIL"}]
    lappend lines [format "%s trunk-layers-%s %.2f um of trunk wire off %s beyond the via landings, in %d of %d nets" \
        $verdict $level $off_total $clock_layers [dict size $off_nets] [llength $trunk]]
}

set channel [open $report w]
foreach line $lines {
    puts $line
    puts $channel $line
}
close $channel
if {![string match PASS* [lindex $lines end]]} {
    exit 1
}
