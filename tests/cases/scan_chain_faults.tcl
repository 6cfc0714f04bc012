# ============================================================================
# scan_chain_faults.tcl
# Breaks one scan chain and inverts another
# ============================================================================
#
# Usage: tclsh tests/cases/scan_chain_faults.tcl NETLIST SCAN_CHAINS_TXT OUTPUT
#
# The middle flop of chain 1 gets its scan input tied low, and the middle
# flop of chain 2 gets an inverter ahead of its scan input, on a net that
# its port connection declares. The scan shift check must fail both chains
# and pass the others.

lassign $argv netlist listing output
if {$output eq ""} {
    puts stderr "usage: tclsh tests/cases/scan_chain_faults.tcl NETLIST SCAN_CHAINS_TXT OUTPUT"
    exit 2
}

set channel [open $listing r]
set chains [dict create]
while {[gets $channel line] >= 0} {
    dict set chains [lindex $line 0] [lrange $line 1 end]
}
close $channel

proc middle_flop {chains chain} {
    set elements [dict get $chains $chain]
    return [lindex $elements [expr {[llength $elements] / 2}]]
}
set broken   [middle_flop $chains 1]
set inverted [middle_flop $chains 2]

set channel [open $netlist r]
set text [read $channel]
close $channel

# Instance statements, found by name as the netlist writes it
set statements [split $text ";"]
set found 0
for {set index 0} {$index < [llength $statements]} {incr index} {
    set statement [lindex $statements $index]
    if {![regexp {^\s*[A-Za-z_][A-Za-z0-9_]*\s+(\\\S+|[A-Za-z_]\S*)\s*\(} $statement -> name]} {
        continue
    }
    set name [string trim [string map {\\ ""} $name]]
    if {$name eq $broken} {
        regsub {\.SI\([^()]*\)} $statement {.SI(1'b0)} statement
        incr found
    } elseif {$name eq $inverted} {
        regexp {\.SI\(([^()]*)\)} $statement -> source
        regsub {\.SI\([^()]*\)} $statement {.SI(scan_case_inverted)} statement
        append statement ";\n INVx1_ASAP7_75t_R scan_case_inverter (.A($source),\n    .Y(scan_case_inverted))"
        incr found
    }
    lset statements $index $statement
}
if {$found != 2} {
    puts "scan_chain_faults: found $found of the two flops ($broken, $inverted)"
    exit 1
}

set channel [open $output w]
puts -nonewline $channel [join $statements ";"]
close $channel
puts "chain 1 cut at $broken, chain 2 inverted at $inverted"
