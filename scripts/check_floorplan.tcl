# ============================================================================
# check_floorplan.tcl
# Placed design against floorplan and scan targets
# ============================================================================

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set level        $::env(LEVEL)
set flow_dir     [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $flow_dir $level setup.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(STAGE_DEF)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0
set checks   0

proc fail {what} {
    global failures
    incr failures
    puts "FAIL $what"
}

proc pass {what} {
    puts "pass $what"
}

proc judge {ok what} {
    global checks
    incr checks
    if {$ok} {
        pass $what
    } else {
        fail $what
    }
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc term_centre {term} {
    set box [$term getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_layer {term} {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            return [[$box getTechLayer] getName]
        }
    }
    return ""
}

proc bits {pattern} {
    set found {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$term getName]]} {
            lappend found $term
        }
    }
    return $found
}

proc bus_bits {name} {
    set found {}
    foreach term [[ord::get_db_block] getBTerms] {
        set term_name [$term getName]
        if {$term_name eq $name} {
            return [list $term]
        }
        if {[string first "$name\[" $term_name] == 0 && [regexp {\[([0-9]+)\]$} $term_name -> bit]} {
            lappend found [list $bit $term]
        }
    }
    set result {}
    foreach pair [lsort -integer -index 0 $found] {
        lappend result [lindex $pair 1]
    }
    return $result
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set die_w  [expr {$die_x1 - $die_x0}]
set die_h  [expr {$die_y1 - $die_y0}]
set tolerance 0.05

# Edge of a pin, by the die edge that it touches.
proc pin_edge {term} {
    global die_x0 die_y0 die_x1 die_y1 tolerance
    lassign [term_centre $term] x y
    if {$x - $die_x0 < 0.5} { return west }
    if {$die_x1 - $x < 0.5} { return east }
    if {$y - $die_y0 < 0.5} { return south }
    if {$die_y1 - $y < 0.5} { return north }
    return inside
}

# Pins of a list that are not on the edge within the y span.
proc misplaced {terms edge {low -1e9} {high 1e9}} {
    set wrong {}
    foreach term $terms {
        lassign [term_centre $term] x y
        set along [expr {$edge in {west east} ? $y : $x}]
        if {[pin_edge $term] ne $edge || $along < $low || $along > $high} {
            lappend wrong [$term getName]
        }
    }
    return $wrong
}

proc judge_pins {terms edge low high what} {
    if {[llength $terms] == 0} {
        judge 0 "$what: no such pins"
        return
    }
    set wrong [misplaced $terms $edge $low $high]
    judge [expr {[llength $wrong] == 0}] \
        "$what: [llength $terms] pins on the $edge edge[expr {[llength $wrong] ? ", wrong: [lrange $wrong 0 4]" : ""}]"
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area  0.0
set macro_area 0.0
set macros {}
set cells  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "info  utilization %.1f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
    $utilization $cell_area $macro_area $core_area]
set stage $::env(STAGE)
if {$level eq "rsr_channel" && $stage eq "1_floorplan"} {
    judge [expr {abs($utilization - 100.0 * $utilization_target) <= 1.0}] \
        [format "utilization %.1f%% of the scan netlist within 1 point of %.0f%%" \
             $utilization [expr {100.0 * $utilization_target}]]
}
if {$level eq "otley_rsr"} {
    judge [expr {abs($die_w / $die_h - $aspect) < 0.001}] [format "outline %.3f x %.3f um, ratio %.4f" $die_w $die_h [expr {$die_w / $die_h}]]
}

foreach inst [concat $macros $cells] {
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
    }
}
if {$stage ne "1_floorplan"} {
    judge [expr {![info exists unplaced]}] "every instance placed"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set overlaps {}
set halo_dbu [expr {round($macro_halo * $dbu) - 1}]
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo_dbu}]
    set y0 [expr {[$box yMin] - $halo_dbu}]
    set x1 [expr {[$box xMax] + $halo_dbu}]
    set y1 [expr {[$box yMax] + $halo_dbu}]
    foreach inst $cells {
        set cell [$inst getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
            lappend overlaps "[$inst getName] at [$macro getName]"
        }
    }
}
judge [expr {[llength $overlaps] == 0}] \
    "no cell within the $macro_halo um keep-out of a macro[expr {[llength $overlaps] ? ": [llength $overlaps], first [lindex $overlaps 0]" : ""}]"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc macro_row {macros} {
    set keyed {}
    foreach inst $macros {
        lappend keyed [list [[$inst getBBox] xMin] $inst]
    }
    set row {}
    foreach pair [lsort -integer -index 0 $keyed] {
        lappend row [lindex $pair 1]
    }
    return $row
}

if {$level eq "rsr_channel"} {
    # Pins are on the west edge in R0 and on the east edge in MY.
    set row [macro_row $macros]
    set orientations {}
    foreach inst $row {
        lappend orientations [$inst getOrient]
    }
    judge [expr {[llength $row] == 8}] "eight macros"
    judge [string match *ingress* [[lindex $row 0] getName]] "job table at the west end ([[lindex $row 0] getName])"
    judge [string match *publisher* [[lindex $row end] getName]] "reorder table at the east end ([[lindex $row end] getName])"
    judge [expr {$orientations eq {R0 MY R0 MY R0 MY R0 MY}}] "orientations west to east: $orientations"
    set faces {}
    foreach {left right} [lrange $row 1 end-1] {
        set gap [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
        if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0" || $gap < $min_strip} {
            lappend faces "[$left getName] to [$right getName] ([format %.1f $gap] um)"
        }
    }
    judge [expr {[llength $faces] == 0}] "staging macros in facing pairs with a logic channel of at least $min_strip um[expr {[llength $faces] ? ": $faces" : ""}]"
} else {
    set rows {}
    foreach inst $macros {
        dict lappend rows [[$inst getBBox] yMin] $inst
    }
    set ok [expr {[dict size $rows] == 4}]
    set gaps {}
    dict for {y members} $rows {
        set members [macro_row $members]
        if {[llength $members] != 2} {
            set ok 0
            continue
        }
        lassign $members a b
        lappend gaps [format %.2f [um [expr {[[$b getBBox] xMin] - [[$a getBBox] xMax]}]]]
        foreach inst $members {
            if {[$inst getOrient] ne "R0"} {
                set ok 0
            }
        }
        regexp {u_chan([0-9])} [$a getName] -> channel_a
        regexp {u_chan([0-9])} [$b getName] -> channel_b
        if {$channel_b != $channel_a + 1 || $channel_a % 2} {
            set ok 0
        }
    }
    judge $ok "partitions in four rows of two, row r holding channels 2r and 2r+1, all R0"
    set wide {}
    foreach gap $gaps {
        if {$gap > 12.0} {
            lappend wide $gap
        }
    }
    judge [expr {[llength $gaps] == 4 && [llength $wide] == 0}] "channels between the columns at most 12 um: $gaps"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set middle [expr {($die_y0 + $die_y1) / 2.0}]
set centre [expr {($die_x0 + $die_x1) / 2.0}]

if {$level eq "rsr_channel"} {
    set own_in {}
    foreach name {eng_tvalid eng_tdata eng_tkeep eng_tid eng_tlast job_valid job_tag job_entry eng_tuser} {
        set own_in [concat $own_in [bus_bits $name]]
    }
    set own_out {}
    foreach name {out_req_valid out_req_port out_req_flit out_dat_valid out_dat_port out_dat_flit} {
        set own_out [concat $own_out [bus_bits $name]]
    }
    judge_pins $own_in west $middle $die_y1 "own inputs, west upper half"
    judge_pins [concat [bus_bits eng_tready] [bus_bits job_ready]] west $middle $die_y1 "own ready outputs, west upper half"
    judge_pins [bus_bits thru_fwd_in] west $die_y0 $middle "feedthrough inputs, west lower half"
    judge_pins [bus_bits thru_bwd_out] west $die_y0 $middle "feedthrough backward outputs, west lower half"
    judge_pins $own_out east $die_y0 $middle "own outputs, east lower half"
    judge_pins [concat [bus_bits out_req_crd] [bus_bits out_dat_crd]] east $die_y0 $middle "credits, east lower half"
    judge_pins [bus_bits thru_fwd_out] east $middle $die_y1 "feedthrough outputs, east upper half"
    judge_pins [bus_bits thru_bwd_in] east $middle $die_y1 "feedthrough backward inputs, east upper half"

    # Each feedthrough bit at the height of the matching own port.
    set apart {}
    foreach pair [list [list $own_in [bus_bits thru_fwd_out]] [list $own_out [bus_bits thru_fwd_in]] \
                       [list [concat [bus_bits eng_tready] [bus_bits job_ready]] [bus_bits thru_bwd_in]] \
                       [list [concat [bus_bits out_req_crd] [bus_bits out_dat_crd]] [bus_bits thru_bwd_out]]] {
        lassign $pair own thru
        foreach a $own b [lrange $thru 0 [expr {[llength $own] - 1}]] {
            if {abs([lindex [term_centre $a] 1] - [lindex [term_centre $b] 1]) > 0.001} {
                lappend apart "[$a getName]/[$b getName]"
            }
        }
    }
    judge [expr {[llength $apart] == 0}] "feedthrough bits level with their own ports[expr {[llength $apart] ? ": [llength $apart], first [lindex $apart 0]" : ""}]"

    judge_pins [bus_bits clk] south [expr {$centre - 1.0}] [expr {$centre + 1.0}] "clk at the south centre"
    set south {}
    foreach name {rst_n test_mode scan_en scan_in scan_out cfg_valid cfg_write cfg_addr cfg_wdata cfg_ack cfg_rdata cfg_irq} {
        set south [concat $south [bus_bits $name]]
    }
    judge_pins $south south $die_x0 $die_x1 "reset, configuration and test ports"
} else {
    judge_pins [concat [bits eng*] [bits dsp_*]] west $die_y0 $die_y1 "engine channels and dispatcher link"
    for {set port 0} {$port < 4} {incr port} {
        set row [lsort -real [dict keys $rows]]
        set low  [um [lindex $row $port]]
        set high [expr {$low + [um [[[lindex $macros 0] getMaster] getHeight]]}]
        judge_pins [bits msh${port}_*] east $low $high "mesh port $port at the height of row $port"
    }
    judge_pins [concat [bits ahb_*] [bits fab_*]] north $die_x0 $die_x1 "AHB-Lite and fabric ports"
    # The clock trunk starts at the foot of the channel between the columns.
    set column_x [lsort -unique -real [lmap inst $macros {um [[$inst getBBox] xMin]}]]
    set channel_x0 [expr {[lindex $column_x 0] + [um [[[lindex $macros 0] getMaster] getWidth]]}]
    set channel_x1 [lindex $column_x end]
    judge_pins [bits clk] south $channel_x0 $channel_x1 "clk at the foot of the channel between the columns"
    judge_pins [bits rst_n] south [expr {$centre - 5.0}] [expr {$centre + 5.0}] "rst_n at the south centre"
    judge_pins [concat [bits test_mode] [bits scan_en] [bits scan_in*] [bits scan_out*]] south $die_x0 $die_x1 "test ports"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

proc layer_number {name} {
    return [string range $name 1 end]
}
set top_signal [layer_number [lindex [split $signal_layers -] 1]]
set high_pins {}
foreach term [$block getBTerms] {
    set layer [pin_layer $term]
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    if {$layer eq "" || [layer_number $layer] > $top_signal} {
        lappend high_pins "[$term getName] ($layer)"
    }
}
judge [expr {[llength $high_pins] == 0}] "signal pins on M$top_signal or below[expr {[llength $high_pins] ? ": [lrange $high_pins 0 4]" : ""}]"

set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL"} {
                dict set supply_layers [$layer getName] 1
            }
        }
    }
}
set top_supply [expr {$level eq "rsr_channel" ? 6 : 9}]
set too_high {}
foreach layer [dict keys $supply_layers] {
    if {[regexp {^M([0-9])$} $layer -> number] && $number > $top_supply} {
        lappend too_high $layer
    }
}
judge [expr {[llength $too_high] == 0 && [dict size $supply_layers] > 0}] \
    "supply grid on M$top_supply or below ([lsort [dict keys $supply_layers]])"
if {$level eq "rsr_channel"} {
    set pin_layers {}
    foreach name {VDD VSS} {
        set term [$block findBTerm $name]
        if {$term ne "NULL"} {
            foreach pin [$term getBPins] {
                foreach box [$pin getBoxes] {
                    dict set pin_layers [[$box getTechLayer] getName] 1
                }
            }
        }
    }
    judge [expr {[dict keys $pin_layers] eq {M6}}] "supply pins on M6 straps ([dict keys $pin_layers])"
}
judge [expr {$signal_layers eq ($level eq "rsr_channel" ? "M2-M6" : "M2-M7")}] "signal layers $signal_layers"
judge [expr {$clock_layers eq ($level eq "rsr_channel" ? "M5-M6" : "M6-M7")}] "clock trunk layers $clock_layers"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A chain is followed from its input port through buffers and inverters,
# which repair puts in as pairs, to the next scan
# input (a flop's SI, a latch's D or a partition's scan_in) and on from that
# element's output, until it reaches a scan output port.
proc next_element {net} {
    set queue [list $net]
    set seen  [dict create]
    while {[llength $queue] && [dict size $seen] < 4096} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT" && [string match scan_out* [$port getName]]} {
                return [list port [$port getName]]
            }
        }
        foreach term [$net getITerms] {
            set inst   [$term getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$term getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                return [list flop $inst [[$inst findITerm QN] getNet]]
            }
            if {[string match DLL* $master] && $pin eq "D"} {
                return [list lockup $inst [[$inst findITerm Q] getNet]]
            }
            if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> bit]} {
                return [list block $inst [[$inst findITerm "scan_out\[$bit\]"] getNet]]
            }
            if {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return [list end]
}

set plain_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]] && ![string match scan_lockup* [$inst getName]]} {
        incr plain_flops
    }
}
judge [expr {$plain_flops == 0}] "every register a scan flop ($plain_flops not)"

if {$stage eq "1_floorplan"} {
    puts "$checks checks, $failures failed"
    exit [expr {$failures ? 1 : 0}]
}

set expected_chains [expr {$level eq "rsr_channel" ? $scan_chains : 33}]
set flops_seen [dict create]
set chains_ok 0
set chain_faults {}
foreach term [bus_bits scan_in] {
    set name [$term getName]
    regexp {\[([0-9]+)\]} $name -> chain
    set net [$term getNet]
    set length 0
    set last ""
    while {1} {
        if {$net eq "NULL"} {
            lappend chain_faults "chain $chain open after $length"
            break
        }
        set element [next_element $net]
        switch [lindex $element 0] {
            port {
                if {[lindex $element 1] ne "scan_out\[$chain\]"} {
                    lappend chain_faults "chain $chain ends at [lindex $element 1]"
                } elseif {$last ne "" && [string match $sync_first_stage [$last getName]]} {
                    lappend chain_faults "chain $chain ends on synchronizer stage [$last getName]"
                } elseif {$length == 0} {
                    lappend chain_faults "chain $chain is empty"
                } else {
                    incr chains_ok
                }
                break
            }
            flop {
                set inst [lindex $element 1]
                if {[dict exists $flops_seen [$inst getName]]} {
                    lappend chain_faults "chain $chain loops at [$inst getName]"
                    break
                }
                dict set flops_seen [$inst getName] $chain
                set last $inst
                set net [lindex $element 2]
                incr length
            }
            lockup - block {
                set net [lindex $element 2]
                set last ""
                incr length
            }
            end {
                lappend chain_faults "chain $chain stops after $length elements"
                break
            }
        }
    }
    puts "info  chain $chain: $length elements"
}
judge [expr {$chains_ok == $expected_chains && [llength $chain_faults] == 0}] \
    "$chains_ok of $expected_chains scan chains complete[expr {[llength $chain_faults] ? ": [lrange $chain_faults 0 3]" : ""}]"

set loose 0
set total 0
set enable_faults 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    incr total
    if {![dict exists $flops_seen [$inst getName]]} {
        incr loose
    }
    set net [[$inst findITerm SE] getNet]
    set inversions 0
    for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            break
        }
        set driver "NULL"
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        set master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net "NULL"
            break
        }
        if {[regexp {^(INV|CKINV)} $master]} {
            incr inversions
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq "NULL" || $inversions % 2 || [llength [$net getBTerms]] == 0
        || [[lindex [$net getBTerms] 0] getName] ne "scan_en"} {
        incr enable_faults
    }
}
judge [expr {$total > 0 && $loose == 0}] "every scan flop on a chain ($total flops, $loose left out)"
judge [expr {$enable_faults == 0}] "every scan enable driven from scan_en through a buffer tree ($enable_faults not)"

puts "$checks checks, $failures failed"
if {$failures} {
    exit 1
}
