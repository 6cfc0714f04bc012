# ============================================================================
# backend.tcl
# Top-level corners and clock tree figures
# ============================================================================

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Each corner takes the partition's own view for that corner, which the
# partition's shared list of macro views cannot give.
proc read_top_corner_libs {views partition} {
    source [file join $::env(LONGLIFE_DIR) corners.tcl]
    define_corners slow fast
    foreach lib [concat $SLOW_CELL_LIBS [file join $views ${partition}_slow.lib]] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $FAST_CELL_LIBS [file join $views ${partition}_fast.lib]] {
        read_liberty -corner fast $lib
    }
}

# ----------------------------------------------------------------------------
# Partition insertion delay
# ----------------------------------------------------------------------------

# The rising max_clock_tree_path that a timing view gives its clock pin at
# the sharpest clock edge of its table, in the view's own time unit, which
# is ps for the partition's views. A view without a tree gives 0.
proc view_insertion {lib_file pin_name} {
    set channel [open $lib_file r]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} {
        error "no pin $pin_name in $lib_file"
    }
    set end [string first "pin(" $text [expr {$start + 1}]]
    if {$end < 0} {
        set end [string length $text]
    }
    set body [string range $text $start $end]
    if {![regexp {max_clock_tree_path;.*?cell_rise[^\{]*\{\s*values\(\s*"\s*([-0-9.eE+]+)[,"]} $body -> insertion]} {
        return 0.0
    }
    return $insertion
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# The partitions' timing views count as registers to the timer, so they are
# left out here and reported by their clock pins.
proc top_registers {clock} {
    set cells {}
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
        if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
            lappend cells $cell
        }
    }
    return $cells
}

proc clock_register_pins {clock} {
    return [get_pins -of_objects [top_registers $clock] -filter "is_clock"]
}

proc partition_clock_pins {pin_name} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend pins [get_pins [$inst getName]/$pin_name]
        }
    }
    return $pins
}

# Registers of one clock that capture from an input or launch to an output,
# the clock, reset and test ports aside
proc clock_port_register_pins {clock skip_ports} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $skip_ports} {
            lappend inputs $port
        }
    }
    set names [dict create]
    foreach cell [top_registers $clock] {
        dict set names [get_full_name $cell] 1
    }
    set cells [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                      [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
    set seen [dict create]
    set pins {}
    foreach cell $cells {
        set name [get_full_name $cell]
        if {[dict exists $seen $name] || ![dict exists $names $name]} {
            continue
        }
        dict set seen $name 1
        lappend pins [get_pins -of_objects $cell -filter "is_clock"]
    }
    return $pins
}

proc arrival_pairs {pins} {
    set pairs {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            lappend pairs [list [get_full_name $pin] $arrival]
        }
    }
    return $pairs
}

proc arrival_list {pins} {
    return [lmap pair [arrival_pairs $pins] {lindex $pair 1}]
}

proc spread_row {name arrivals {offset 0.0}} {
    if {[llength $arrivals] == 0} {
        return [format "%-22s %8d %10s %10s %10s" $name 0 - - -]
    }
    set low  [expr {[tcl::mathfunc::min {*}$arrivals] + $offset}]
    set high [expr {[tcl::mathfunc::max {*}$arrivals] + $offset}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $offset}]
    return [format "%-22s %8d %10.1f %10.1f %10.1f" $name [llength $arrivals] $low $mean $high]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# For each clock: its registers, the partition clock pins as reached and as
# seen by the partitions' own registers through their views' insertion
# delay, the spread over both, and the port registers against their own
# mean.
proc report_top_clocks {path clocks partition_clock partition_pin insertion skip_ports window} {
    set channel [open $path w]
    puts $channel [format "partition insertion from the timing view: %.1f ps" $insertion]
    foreach clock $clocks {
        set registers [arrival_list [clock_register_pins $clock]]
        set pins      {}
        if {$clock eq $partition_clock} {
            set pins [arrival_list [partition_clock_pins $partition_pin]]
        }
        set port_pairs [arrival_pairs [clock_port_register_pins $clock $skip_ports]]
        set ports [lmap pair $port_pairs {lindex $pair 1}]

        puts $channel ""
        puts $channel "clock $clock"
        puts $channel [format "%-22s %8s %10s %10s %10s" pins count min_ps mean_ps max_ps]
        puts $channel [spread_row registers $registers]
        puts $channel [spread_row "partition pins" $pins]
        puts $channel [spread_row "partition registers" $pins $insertion]
        puts $channel [spread_row "port registers" $ports]

        set sinks $registers
        foreach arrival $pins {
            lappend sinks [expr {$arrival + $insertion}]
        }
        set spread 0.0
        if {[llength $sinks]} {
            set spread [expr {[tcl::mathfunc::max {*}$sinks] - [tcl::mathfunc::min {*}$sinks]}]
        }
        set outside {}
        set port_spread 0.0
        if {[llength $ports]} {
            set mean [expr {[tcl::mathop::+ {*}$ports] / [llength $ports]}]
            foreach pair $port_pairs {
                lassign $pair name arrival
                if {abs($arrival - $mean) > $window} {
                    lappend outside [format "  %-60s %8.1f" $name $arrival]
                }
            }
            set port_spread [expr {[tcl::mathfunc::max {*}$ports] - [tcl::mathfunc::min {*}$ports]}]
        }
        puts $channel [format "%-46s %8.1f" "spread over registers and partitions (ps)" $spread]
        puts $channel [format "%-46s %8.1f" "spread of port registers (ps)" $port_spread]
        puts $channel [format "%-46s %8d" "port registers over $window ps from their mean" [llength $outside]]
        foreach line [lrange $outside 0 19] {
            puts $channel $line
        }
        puts "clock $clock: spread [format %.1f $spread] ps, port registers [format %.1f $port_spread] ps, [llength $outside] outside $window ps"
    }
    close $channel
    report_clock_skew -digits 1 >> $path
}
