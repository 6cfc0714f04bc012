# ============================================================================
# remove_outputs.tcl
# Copy of a netlist with top outputs turned into wires
# ============================================================================
#
# Usage: tclsh scripts/remove_outputs.tcl INPUT OUTPUT TOP PORT...

lassign $argv input output top
set ports [lrange $argv 3 end]
if {[llength $ports] == 0} {
    puts stderr "usage: tclsh scripts/remove_outputs.tcl INPUT OUTPUT TOP PORT..."
    exit 2
}
set channel [open $input r]
set text [read $channel]
close $channel

# Top module header and body
set start_pattern "(^|\n)\\s*module\\s+\\\\?[string map {. \\.} $top]\\s*\\("
if {![regexp -indices $start_pattern $text start]} {
    puts stderr "remove_outputs: no module $top in $input"
    exit 1
}
set header_end [string first ";" $text [lindex $start 1]]
set body_end [string first "endmodule" $text $header_end]
set header [string range $text [lindex $start 1] $header_end]
set body [string range $text [expr {$header_end + 1}] [expr {$body_end - 1}]]

foreach port $ports {
    set before $header
    regsub "(\\(|,)\\s*$port\\s*(,|\\))" $header {\1\2} header
    regsub {\(,} $header "(" header
    regsub {,\)} $header ")" header
    regsub {,\s*,} $header "," header
    if {$header eq $before} {
        puts stderr "remove_outputs: $port is not a port of $top"
        exit 1
    }
    if {![regsub "(^|\n)(\\s*)output(\\s+(wire\\s+)?(\\\[\[^\\\]\]*\\\]\\s*)?)$port\\s*;" $body "\\1\\2wire\\3$port;" body]} {
        puts stderr "remove_outputs: no output declaration of $port"
        exit 1
    }
}

set text "[string range $text 0 [lindex $start 1]][string range $header 1 end]$body[string range $text $body_end end]"
set channel [open $output w]
puts -nonewline $channel $text
close $channel
