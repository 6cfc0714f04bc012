# ============================================================================
# tie_block_inputs.tcl
# Copy of a netlist with one block input pin tied low
# ============================================================================
#
# Usage: tclsh scripts/tie_block_inputs.tcl INPUT OUTPUT PIN WIDTH COUNT

lassign $argv input output pin width count
if {$count eq ""} {
    puts stderr "usage: tclsh scripts/tie_block_inputs.tcl INPUT OUTPUT PIN WIDTH COUNT"
    exit 2
}
set channel [open $input r]
set text [read $channel]
close $channel

# Each connection .PIN( ... ) is found by matching its parentheses, since a
# concatenation or an escaped name can hold further brackets of its own.
set result ""
set position 0
set tied 0
set pattern "\\.\\s*[string map {[ \\[ ] \\]} $pin]\\s*\\("
while {[regexp -indices -start $position $pattern $text match]} {
    set open  [lindex $match 1]
    set depth 1
    set index [expr {$open + 1}]
    set length [string length $text]
    while {$depth > 0 && $index < $length} {
        set char [string index $text $index]
        if {$char eq "\\"} {
            # an escaped name runs to the next white space
            while {$index < $length && ![string is space [string index $text $index]]} {
                incr index
            }
            continue
        }
        if {$char eq "("} {
            incr depth
        } elseif {$char eq ")"} {
            incr depth -1
        }
        incr index
    }
    if {$depth != 0} {
        puts stderr "tie_block_inputs: unbalanced connection of $pin in $input"
        exit 1
    }
    append result [string range $text $position $open] "${width}'b0)"
    set position $index
    incr tied
}
append result [string range $text $position end]

if {$tied != $count} {
    puts stderr "tie_block_inputs: $tied connections of $pin in $input, $count expected"
    exit 1
}
set channel [open $output w]
puts -nonewline $channel $result
close $channel
puts "tie_block_inputs: $tied connections of $pin tied low"
