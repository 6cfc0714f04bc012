# ============================================================================
# cell_counts.tcl
# Cell counts and threshold shares of a netlist
# ============================================================================
#
# Usage: tclsh scripts/cell_counts.tcl NETLIST PLANNED SETTING OUTPUT
#
# PLANNED is the planned cell count, SETTING the size that sign-off allows
# 1.5 times.

lassign $argv netlist planned setting output
if {$output eq "" || ![string is integer -strict $planned] || ![string is integer -strict $setting]} {
    puts stderr "usage: tclsh scripts/cell_counts.tcl NETLIST PLANNED SETTING OUTPUT"
    exit 2
}
if {[catch {open $netlist r} channel]} {
    puts stderr "cell_counts: cannot read $netlist"
    exit 1
}
set text [read $channel]
close $channel

# ----------------------------------------------------------------------------
# Instances by cell
# ----------------------------------------------------------------------------

# A kit cell instance reads "CELL name (" in a structural netlist
set counts [dict create]
set macros [dict create]
set instance_pattern {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(}
foreach {-> cell name} [regexp -all -inline -line $instance_pattern $text] {
    if {$cell in {module input output inout wire assign}} {
        continue
    }
    if {[string match *_ASAP7_75t_* $cell]} {
        dict incr counts $cell
    } else {
        dict incr macros $cell
    }
}
if {[dict size $counts] == 0} {
    puts stderr "cell_counts: no kit cell found in $netlist"
    exit 1
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

foreach class {total logic buffers ties flops clock_gates} {
    set class_count($class) 0
}
foreach flavour {R L SL} {
    set flavour_count($flavour) 0
}
dict for {cell count} $counts {
    regexp {^(.*)_ASAP7_75t_(R|L|SL|SRAM)$} $cell -> base flavour
    incr class_count(total) $count
    incr flavour_count($flavour) $count
    switch -glob -- $base {
        BUF* - HB* { incr class_count(buffers) $count }
        TIE*       { incr class_count(ties) $count }
        DFF* - SDF* {
            incr class_count(flops) $count
            incr class_count(logic) $count
        }
        ICG*       {
            incr class_count(clock_gates) $count
            incr class_count(logic) $count
        }
        default    { incr class_count(logic) $count }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set limit [expr {$setting * 3 / 2}]
set slvt_share [expr {100.0 * $flavour_count(SL) / $class_count(total)}]
set report ""
append report [format "%-26s %8s\n" item cells]
append report [format "%-26s %8d\n" "all kit cells" $class_count(total)]
append report [format "%-26s %8d\n" "logic (no buffers, ties)" $class_count(logic)]
append report [format "%-26s %8d\n" "buffers" $class_count(buffers)]
append report [format "%-26s %8d\n" "ties" $class_count(ties)]
append report [format "%-26s %8d\n" "flip-flops" $class_count(flops)]
append report [format "%-26s %8d\n" "clock gates" $class_count(clock_gates)]
append report [format "%-26s %8d\n" "RVT" $flavour_count(R)]
append report [format "%-26s %8d\n" "LVT" $flavour_count(L)]
append report [format "%-26s %8d\n" "SLVT" $flavour_count(SL)]
append report [format "%-26s %7.1f%%\n" "SLVT share" $slvt_share]
append report [format "%-26s %8d\n" "planned" $planned]
append report [format "%-26s %8d\n" "setting" $setting]
append report [format "%-26s %8d\n" "limit (1.5 x setting)" $limit]
dict for {cell count} $macros {
    append report [format "%-26s %8d\n" "macro $cell" $count]
}
set flop_flavours {}
dict for {cell count} $counts {
    if {[string match DFF* $cell] && ![string match *_R $cell]} {
        lappend flop_flavours $cell
    }
}

set channel [open $output w]
puts -nonewline $channel $report
close $channel
puts -nonewline $report

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

set failures {}
if {$slvt_share > 25.0} {
    lappend failures [format "SLVT share %.1f%% is over 25%%" $slvt_share]
}
if {$class_count(logic) > $limit} {
    lappend failures "$class_count(logic) logic cells are over the limit of $limit"
}
if {[llength $flop_flavours]} {
    lappend failures "flip-flops outside RVT: [join $flop_flavours {, }]"
}
foreach failure $failures {
    puts stderr "cell_counts: $failure"
}
exit [expr {[llength $failures] ? 1 : 0}]
