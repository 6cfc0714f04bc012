# ============================================================================
# scan_chains.tcl
# Scan chain lengths traced through a structural netlist
# ============================================================================
#
# Usage: tclsh scripts/scan_chains.tcl NETLIST CHAINS OUTPUT_DIR [BLOCK_NETLIST]
#
# Writes scan_lengths.svh, a testbench include with each chain's flop
# count, and scan_chains.txt, each chain's elements in shift order. A chain
# that crosses a hardened block adds the block's own chain, traced in
# BLOCK_NETLIST.

lassign $argv netlist chain_count output_dir block_netlist
if {$output_dir eq "" || ![string is integer -strict $chain_count]} {
    puts stderr "usage: tclsh scripts/scan_chains.tcl NETLIST CHAINS OUTPUT_DIR \[BLOCK_NETLIST\]"
    exit 2
}

# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

proc net_name {text} {
    return [string trim [string map {\\ ""} $text]]
}

# Bits of a connection, most significant first as Verilog writes them.
proc connection_bits {text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\{"} {
        set bits {}
        foreach part [split [string range $text 1 end-1] ,] {
            lappend bits [net_name $part]
        }
        return $bits
    }
    return [list [net_name $text]]
}

# Reads one module. Only the cells that a chain passes through are kept:
# scan flops, lockup latches, buffers, inverters and hardened blocks.
proc read_netlist {path} {
    if {[catch {open $path r} channel]} {
        puts "FAIL cannot read $path"
        exit 1
    }
    set text [read $channel]
    close $channel
    set design [dict create module "" cells {} loads {}]
    set loads [dict create]
    set cells [dict create]
    regexp {module\s+(\S+)\s*\(} $text -> module
    dict set design module $module

    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> target source]} {
            dict lappend loads [net_name $source] [list assign [net_name $target]]
            continue
        }
        if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_]\S*)\s*\((.*)\)$} $statement -> cell name body]} {
            continue
        }
        if {![regexp {^(SDF|DLL|BUF|HB|INV|CKINV)} $cell] && $cell ne $::block_module} {
            continue
        }
        set name [net_name $name]
        set pins [dict create]
        foreach {-> pin connection} [regexp -all -inline {\.([A-Za-z_][A-Za-z0-9_]*)\s*\(([^()]*)\)} $body] {
            set bits [connection_bits $connection]
            set width [llength $bits]
            if {$width == 1} {
                dict set pins $pin [lindex $bits 0]
            } else {
                for {set index 0} {$index < $width} {incr index} {
                    dict set pins "$pin\[[expr {$width - 1 - $index}]\]" [lindex $bits $index]
                }
            }
        }
        dict set cells $name [list $cell $pins]
        dict for {pin net} $pins {
            if {$pin in {SI D A} || [string match scan_in* $pin]} {
                dict lappend loads $net [list $name $pin]
            }
        }
    }
    dict set design cells $cells
    dict set design loads $loads
    return $design
}

# ----------------------------------------------------------------------------
# Chain walk
# ----------------------------------------------------------------------------

# Next element after a net, through buffers, inverters and assignments:
# {port}, {flop NAME NET}, {lockup NAME NET}, {block NAME CHAIN NET} or
# {end}. The inversions on the path to it are added to ::inversions.
proc next_element {design net end_port} {
    set cells [dict get $design cells]
    set loads [dict get $design loads]
    set queue [list [list $net 0]]
    set seen [dict create]
    while {[llength $queue] && [dict size $seen] < 4096} {
        lassign [lindex $queue 0] net parity
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        if {$net eq $end_port} {
            incr ::inversions $parity
            return [list port]
        }
        if {![dict exists $loads $net]} {
            continue
        }
        foreach load [dict get $loads $net] {
            lassign $load name pin
            if {$name eq "assign"} {
                lappend queue [list $pin $parity]
                continue
            }
            lassign [dict get $cells $name] cell pins
            set element {}
            if {[string match SDF* $cell] && $pin eq "SI"} {
                set element [list flop $name [dict get $pins QN]]
            } elseif {[string match DLL* $cell] && $pin eq "D"} {
                set element [list lockup $name [dict get $pins Q]]
            } elseif {$cell eq $::block_module && [regexp {^scan_in\[([0-9]+)\]$} $pin -> inner]} {
                set element [list block $name $inner [dict get $pins "scan_out\[$inner\]"]]
            } elseif {[regexp {^(BUF|HB)} $cell] && $pin eq "A"} {
                lappend queue [list [dict get $pins Y] $parity]
            } elseif {[regexp {^(INV|CKINV)} $cell] && $pin eq "A"} {
                lappend queue [list [dict get $pins Y] [expr {$parity + 1}]]
            }
            if {[llength $element]} {
                incr ::inversions $parity
                return $element
            }
        }
    }
    return [list end]
}

# Flop count of a chain, or -1 where it does not reach its scan output.
proc trace_chain {design chain block_lengths} {
    set net "scan_in\[$chain\]"
    set end_port "scan_out\[$chain\]"
    set flops 0
    set ::inversions 0
    set ::lockups 0
    set ::blocks {}
    set ::elements {}
    set visited [dict create]
    while {1} {
        set element [next_element $design $net $end_port]
        switch [lindex $element 0] {
            port {
                return $flops
            }
            flop {
                if {[dict exists $visited [lindex $element 1]]} {
                    set ::fault "loops at [lindex $element 1]"
                    return -1
                }
                dict set visited [lindex $element 1] 1
                lappend ::elements [lindex $element 1]
                incr flops
                set net [lindex $element 2]
            }
            lockup {
                incr ::lockups
                lappend ::elements [lindex $element 1]
                set net [lindex $element 2]
            }
            block {
                lassign $element kind name inner net
                set inner_length [lindex $block_lengths $inner]
                if {$inner_length eq "" || $inner_length < 0} {
                    set ::fault "enters $name on a broken chain $inner"
                    return -1
                }
                incr flops $inner_length
                incr ::inversions [lindex $::block_inversions $inner]
                lappend ::blocks "$name/$inner"
                lappend ::elements "$name/scan_in\[$inner\]"
            }
            end {
                set ::fault "stops after $flops flops"
                return -1
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Chains of the block and of the level
# ----------------------------------------------------------------------------

set block_module ""
set block_lengths {}
set block_inversions {}
if {$block_netlist ne ""} {
    set block [read_netlist $block_netlist]
    set block_module [dict get $block module]
    for {set chain 0} {[dict exists [dict get $block loads] "scan_in\[$chain\]"]} {incr chain} {
        lappend block_lengths [trace_chain $block $chain {}]
        lappend block_inversions $::inversions
    }
    puts "info  $block_module chains: $block_lengths"
}

set design [read_netlist $netlist]
set lengths {}
set failures 0
file mkdir $output_dir
set listing [open [file join $output_dir scan_chains.txt] w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set ::fault ""
    set length [trace_chain $design $chain $block_lengths]
    lappend lengths $length
    puts $listing "$chain $::elements"
    if {$length < 0} {
        incr failures
        puts "FAIL netlist chain $chain: $::fault"
        continue
    }
    set through [expr {[llength $::blocks] ? ", through [join $::blocks {, }]" : ""}]
    puts "info  netlist chain $chain: $length flops, $::lockups lockup latches, $::inversions inverters$through"
}
close $listing

set channel [open [file join $output_dir scan_lengths.svh] w]
puts $channel "localparam int SCAN_CHAINS = $chain_count;"
puts $channel "localparam int SCAN_LENGTH \[SCAN_CHAINS\] = '\{[join $lengths {, }]\};"
close $channel
exit [expr {$failures ? 1 : 0}]
