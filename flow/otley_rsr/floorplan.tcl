# ============================================================================
# floorplan.tcl
# Top-level outline, partitions, strips, pins, taps and grid
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. lib common.tcl]
source [file join $flow_dir lib scan.tcl]
source [file join $flow_dir otley_rsr setup.tcl]

read_kit_lefs $macro_lefs
read_kit_libs $macro_libs
read_verilog $::env(NETLIST)
link_design $design
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set swapped [swap_scan_flops scan_en]
puts "scan: $swapped flops swapped"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
        lappend partitions $inst
    }
}
if {[llength $partitions] != 8} {
    error "expected 8 copies of $partition, found [llength $partitions]"
}
set master [[lindex $partitions 0] getMaster]
set partition_width  [microns [$master getWidth]]
set partition_height [microns [$master getHeight]]
if {abs($partition_height / $height_grid - round($partition_height / $height_grid)) > 1e-6} {
    error "partition height $partition_height is off the $height_grid um grid"
}

# Four rows of two partitions, with the strips beside them, set the height.
# The width follows from the aspect ratio, and the crossbar strip takes what
# the partitions leave.
set die_height [expr {$south_margin + 4 * $partition_height + 3 * $partition_gap + $north_margin}]
set die_height [snap_up $die_height $height_grid]
set die_width  [snap_down [expr {$aspect * $die_height}] 0.054]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$die_width - $core_margin}]
set core_y1 [expr {$die_height - $core_margin}]

set column_x [list [snap_up [expr {$core_x0 + $west_strip}] $width_grid]]
lappend column_x [expr {[lindex $column_x 0] + $partition_width + $partition_gap}]
set east_x [expr {[lindex $column_x 1] + $partition_width}]
set east_strip [expr {$core_x1 - $east_x}]
if {$east_strip < $min_east_strip} {
    error [format "crossbar strip of %.1f um is under %.1f um" $east_strip $min_east_strip]
}
puts [format "outline: die %.3f x %.3f um, partitions %.3f x %.3f um, crossbar strip %.1f um" \
    $die_width $die_height $partition_width $partition_height $east_strip]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Row r holds channels 2r (column A) and 2r+1 (column B), from the south.
for {set channel 0} {$channel < 8} {incr channel} {
    set inst [$block findInst "u_chan$channel"]
    if {$inst eq "NULL"} {
        error "no partition u_chan$channel"
    }
    set row    [expr {$channel / 2}]
    set column [expr {$channel % 2}]
    set y [expr {$south_margin + $row * ($partition_height + $partition_gap)}]
    place_macro -macro_name u_chan$channel -location [list [lindex $column_x $column] $y] \
        -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Placement regions
# ----------------------------------------------------------------------------

# Synthesis leaves unit names on the registers only. Each register is given
# a region by its name, and each gate joins the region of the cells that
# drive it or that it drives, found by spreading the labels over the nets one
# logic level a pass. The stage registers between units come last and take
# only the logic that feeds them alone, so that no unit's logic follows them
# away. Nets of the clocks, resets and test controls are too wide to say
# anything. The regions steer global placement and are dropped before repair.
proc region_labels {rules stages passes} {
    set block  [ord::get_db_block]
    set labels [dict create]
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        foreach {region pattern} $rules {
            if {[regexp $pattern $name]} {
                dict set labels $inst $region
                break
            }
        }
    }
    set named [dict create]
    foreach inst [dict keys $labels] {
        dict set named $inst 1
    }

    # The units spread first, and the stages take what is left in front of
    # their registers.
    foreach phase {units stages} {
        for {set pass 0} {$pass < $passes} {incr pass} {
            set found [dict create]
            foreach inst [$block getInsts] {
                if {[dict exists $labels $inst] || [[$inst getMaster] isBlock]} {
                    continue
                }

                # Drivers and loads count, cells that share a driver do not.
                # In the units' turn a gate that feeds stage registers alone
                # waits for the stages, and a gate fed by a stage register is
                # left to the placer, because its loads may lie in several
                # units.
                set votes [dict create]
                set fed_by_stage 0
                set stage_load   0
                set unit_load    0
                foreach term [$inst getITerms] {
                    set net [$term getNet]
                    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} {
                        continue
                    }
                    set output [$term isOutputSignal]
                    foreach other [$net getITerms] {
                        set neighbour [$other getInst]
                        if {$neighbour eq $inst || ![dict exists $labels $neighbour]} {
                            continue
                        }
                        set region [dict get $labels $neighbour]
                        set stage  [expr {$region in $stages}]
                        set load   [expr {$output && [$other isInputSignal]}]
                        set driver [expr {!$output && [$other isOutputSignal]}]
                        if {$stage && $driver} {
                            set fed_by_stage 1
                        }
                        if {$load} {
                            if {$stage} {
                                set stage_load 1
                            } else {
                                set unit_load 1
                            }
                        }
                        if {$phase eq "units" ? (!$stage && ($load || $driver)) : ($stage && $load)} {
                            dict incr votes $region
                        }
                    }
                }
                if {$phase eq "units" && ($fed_by_stage || ($stage_load && !$unit_load))} {
                    continue
                }
                if {[dict size $votes]} {
                    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
                    dict set found $inst $best
                }
            }
            if {[dict size $found] == 0} {
                break
            }
            set labels [dict merge $labels $found]
        }
    }

    # A gate whose loads all lie in one region goes there, and the cones
    # behind such gates follow it back to their registers. The votes leave
    # a gate by its far register wherever the near one drives a net too
    # wide to count, such as a grant into the gather, and the wire then
    # runs out to the gate and back, or once for each port. A gate that
    # drives a partition pin goes to its driver instead, because a row's
    # pins are reached from that row's own stage, not from the next stage
    # down the configuration pipeline. A gate that the votes left to the
    # placer and that a stage register drives is taken in the same way,
    # because a mux between a stage register and its unit was otherwise
    # placed by the stage, and its select ran out to it and back.
    for {set pass 0} {$pass < $passes} {incr pass} {
        set moved 0
        foreach inst [$block getInsts] {
            if {[dict exists $named $inst] || [[$inst getMaster] isBlock]} {
                continue
            }
            set region [expr {[dict exists $labels $inst] ? [dict get $labels $inst] : ""}]
            set load_regions   {}
            set driver_regions {}
            set unlabelled     0
            set partition_load 0
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} {
                    continue
                }
                set output [$term isOutputSignal]
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} {
                        continue
                    }
                    if {!$output && [$other isOutputSignal] && [dict exists $labels $neighbour]} {
                        lappend driver_regions [dict get $labels $neighbour]
                    }
                    if {!$output || ![$other isInputSignal]} {
                        continue
                    }
                    if {[[$neighbour getMaster] isBlock]} {
                        set partition_load 1
                    } elseif {[dict exists $labels $neighbour]} {
                        lappend load_regions [dict get $labels $neighbour]
                    } else {
                        set unlabelled 1
                    }
                }
            }
            set load_regions   [lsort -unique $load_regions]
            set driver_regions [lsort -unique $driver_regions]
            if {$region eq ""} {
                set staged 0
                foreach driver $driver_regions {
                    if {$driver in $stages} {
                        set staged 1
                    }
                }
                if {!$staged || $partition_load} {
                    continue
                }
            }
            set target $region
            if {$partition_load} {
                if {[llength $driver_regions] == 1} {
                    set target [lindex $driver_regions 0]
                }
            } elseif {!$unlabelled && [llength $load_regions] == 1} {
                set target [lindex $load_regions 0]
            }
            if {$target ne $region} {
                dict set labels $inst $target
                incr moved
            }
        }
        if {$moved == 0} {
            break
        }
        puts "regions: $moved gates moved to their loads or drivers"
    }
    return $labels
}

proc placement_region {name box members} {
    set block  [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    set dbu [$block getDbUnitsPerMicron]
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        set previous [$inst getGroup]
        if {$previous ne "NULL"} {
            $previous removeInst $inst
        }
        $group addInst $inst
    }
    if {[llength $members] == 0} {
        error "region $name has no cells"
    }
    puts [format "region %-14s %7d cells in %6.1f x %6.1f um at (%.1f, %.1f)" \
        $name [llength $members] [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0]
}

# Rows and columns of the partitions
proc row_bottom {row} {
    global south_margin partition_height partition_gap
    return [expr {$south_margin + $row * ($partition_height + $partition_gap)}]
}
set west_x1    [expr {[lindex $column_x 0] - $macro_halo}]
set channel_x0 [expr {[lindex $column_x 0] + $partition_width + $macro_halo}]
set channel_x1 [expr {[lindex $column_x 1] - $macro_halo}]
set queue_x0   [expr {$east_x + $macro_halo}]
set queue_x1   [snap_down [expr {$east_x + $queue_share * $east_strip}] $width_grid]
set port_x0    [snap_down [expr {$core_x1 - $port_share * $east_strip}] $width_grid]
set dsp_y      [expr {[row_bottom 2] - $partition_gap / 2.0}]

set boxes [dict create]
set rules {}

# The reset synchronizer stands by the rst_n pin at the south centre, below
# the partitions, so that rst_n reaches its first stage within a period.
set centre [expr {$die_width / 2.0}]
dict set boxes reset_sync [list [expr {$centre - 10.0}] $core_y0 [expr {$centre + 10.0}] \
    [expr {$south_margin - $macro_halo}]]
lappend rules reset_sync {^u_reset_sync\.}

# Each row's reset and configuration stages stand in the channel between
# its two partitions, at the row's south edge where the partitions' cfg_
# and rst_n pins are.
for {set row 0} {$row < 4} {incr row} {
    set y0 [expr {max($core_y0, [row_bottom $row] - $partition_gap + $macro_halo)}]
    dict set boxes row${row}_stage [list $channel_x0 $y0 $channel_x1 [expr {[row_bottom $row] + $stage_height}]]
    lappend rules row${row}_stage "^(row${row}_cfg_|(row|stage)_reset_q\\\[$row\\\])"
}

# Engine slices, west strip: channels 2r and 2r+1 along the west edge of
# row r, between their pins and the partitions' west pins. The dispatcher
# takes the inner part of the strip.
set slice_x1 [snap_down [expr {$core_x0 + $slice_strip}] $width_grid]
for {set row 0} {$row < 4} {incr row} {
    dict set boxes slice_row$row [list $core_x0 [row_bottom $row] $slice_x1 \
        [expr {[row_bottom $row] + $partition_height}]]
    foreach channel [list [expr {2 * $row}] [expr {2 * $row + 1}]] {
        lappend rules slice_row$row "^g_slice\\\[$channel\\\]\\."
    }
}

# Dispatcher, west strip: the input stage at the dsp_ pins between rows 1
# and 2, one pair stage at the boundary of the two rows that it feeds, so
# that the wire to it and the wires from it to the far ends of both rows
# are about equal, and each row's open queues beside that row.
set input_y0 [expr {$dsp_y - $dispatch_band / 2.0}]
set input_y1 [expr {$dsp_y + $dispatch_band / 2.0}]
set pair_y {}
for {set pair 0} {$pair < 2} {incr pair} {
    lappend pair_y [expr {[row_bottom [expr {2 * $pair + 1}]] - $partition_gap / 2.0}]
}
set cuts [list $core_y0 \
    [expr {[lindex $pair_y 0] - $dispatch_band / 2.0}] [expr {[lindex $pair_y 0] + $dispatch_band / 2.0}] \
    $input_y0 $input_y1 \
    [expr {[lindex $pair_y 1] - $dispatch_band / 2.0}] [expr {[lindex $pair_y 1] + $dispatch_band / 2.0}] \
    $core_y1]
foreach name {dispatch_row0 dispatch_pair0 dispatch_row1 dispatch_input dispatch_row2 dispatch_pair1 dispatch_row3} \
        y0 [lrange $cuts 0 end-1] y1 [lrange $cuts 1 end] {
    dict set boxes $name [list $slice_x1 $y0 $west_x1 $y1]
}
for {set pair 0} {$pair < 2} {incr pair} {
    lappend rules dispatch_pair$pair "^u_dispatch\\.(pair_(word|push)\\\[$pair\\\]|pair_reset_q\\\[$pair\\\])"
}
for {set channel 0} {$channel < 8} {incr channel} {
    set row [expr {$channel / 2}]
    lappend rules dispatch_row$row "^u_dispatch\\.g_queue\\\[$channel\\\]\\."
}
for {set row 0} {$row < 4} {incr row} {
    lappend rules dispatch_row$row "^u_dispatch\\.row_reset_q\\\[$row\\\]"
}
lappend rules dispatch_input {^u_dispatch\.}

# Crossbar, east strip: the input queues of channels 2r and 2r+1 at row r
# beside column B's east edge, each port's output, credit and link
# registers at row p beside its mesh pins, and the arbiters, grants,
# candidate flits and credit counters in the middle, between rows 1 and 2.
for {set row 0} {$row < 4} {incr row} {
    set y0 [expr {$row ? [row_bottom $row] - $partition_gap / 2.0 : $core_y0}]
    set y1 [expr {$row < 3 ? [row_bottom $row] + $partition_height + $partition_gap / 2.0 : $core_y1}]
    dict set boxes port_row$row  [list $port_x0 $y0 $core_x1 $y1]

    # A queue's request registers take the band of its row that faces the
    # middle, because the arbitration, which is their whole load, stands
    # there with about seven levels of logic behind their wires. Its
    # occupancy goes with them, because the pop from the middle feeds both.
    if {$row < 2} {
        dict set boxes request_row$row [list $queue_x0 [expr {$y1 - $request_band}] $queue_x1 $y1]
        set y1 [expr {$y1 - $request_band}]
    } else {
        dict set boxes request_row$row [list $queue_x0 $y0 $queue_x1 [expr {$y0 + $request_band}]]
        set y0 [expr {$y0 + $request_band}]
    }
    dict set boxes queue_row$row [list $queue_x0 $y0 $queue_x1 $y1]
    lappend rules port_row$row "^u_xbar\\.(u_(req|dat)_lane\\.(g_output\\\[$row\\\]|credit_pulse\\\[$row\\\])|link_up_q\\\[$row\\\])"
    foreach channel [list [expr {2 * $row}] [expr {2 * $row + 1}]] {
        lappend rules request_row$row "^u_xbar\\.u_(req|dat)_lane\\.g_queue\\\[$channel\\\]\\.u_queue\\.((head|second)_request_q|filled)"
        lappend rules queue_row$row "^u_xbar\\.u_(req|dat)_lane\\.g_queue\\\[$channel\\\]\\."
    }
    lappend rules queue_row$row "^u_xbar\\.row_reset_q\\\[$row\\\]"
}
dict set boxes crossbar_middle [list $queue_x1 [expr {$dsp_y - $partition_height / 2.0}] \
    $port_x0 [expr {$dsp_y + $partition_height / 2.0}]]
lappend rules crossbar_middle {^u_xbar\.}

# Registers at the north end of the east strip, under the AHB-Lite pins
dict set boxes registers [list $queue_x1 [row_bottom 3] $port_x0 $core_y1]

# The configuration bus runs about 380 um from the registers to row 3's
# stage in the channel between the columns, both ways, and a single wire of
# that length missed the period after repair. The bus registers of the
# registers unit therefore stand halfway, under row 3's south edge, which
# splits the run in two.
set bus_x [expr {($channel_x0 + $channel_x1 + 2 * $queue_x1) / 4.0}]
dict set boxes config_bus [list [expr {$bus_x - $config_span / 2.0}] [expr {[row_bottom 3] - $partition_gap + $macro_halo}] \
    [expr {$bus_x + $config_span / 2.0}] [expr {[row_bottom 3] - $macro_halo}]]
lappend rules config_bus {^u_regs\.u_config\.(valid_q|cfg_write_q|cfg_addr_q|cfg_wdata_q|channel_ack|channel_rdata|irq_q)}
lappend rules registers {^u_regs\.}

set labels  [region_labels $rules {row0_stage row1_stage row2_stage row3_stage config_bus} 16]

# A port register selects among the eight candidate flits by an AND-OR,
# which the labels would pull out to the port's row. Kept in the middle
# beside the candidates, it sends one wire a bit to each port instead of
# eight.
set kept 0
dict for {inst region} $labels {
    if {![string match port_row* $region]} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^u_xbar\.(u_(req|dat)_lane\.(g_output|credit_pulse)|link_up_q)} $name]} {
        continue
    }
    set at_pin 0
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]]} {
            set at_pin 1
        }
    }
    if {!$at_pin} {
        dict set labels $inst crossbar_middle
        incr kept
    }
}
puts "regions: $kept port select gates kept in the middle"

set members [dict create]
dict for {inst region} $labels {
    dict lappend members $region $inst
}
dict for {region box} $boxes {
    placement_region $region $box [expr {[dict exists $members $region] ? [dict get $members $region] : {}}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# An engine port meets a partition pin on the west edge of column A, either
# an own pin or the feedthrough to or from column B, through its slice, and
# is placed at the height of that pin. The search follows the port's net
# through the slice's registers and gates, nearest cells first: forward
# from an input, backward from engN_tready.
proc partition_pin_y {port} {
    global partition
    set term [[ord::get_db_block] findBTerm $port]
    set forward [expr {[$term getIoType] eq "INPUT"}]
    set front [list [$term getNet]]
    set seen [dict create]
    for {set depth 0} {$depth < 6 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal] == $forward} {
                    continue
                }
                set inst [$pin getInst]
                if {[[$inst getMaster] getName] eq $partition} {
                    set box [$pin getBBox]
                    return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
                }
                if {[dict exists $seen [$inst getName]]} {
                    continue
                }
                dict set seen [$inst getName] 1
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] == $forward && ![$other isClocked] &&
                            [$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set front $next
    }
    return ""
}

set unmatched {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {![string match eng* $name]} {
        continue
    }
    set y [partition_pin_y $name]
    if {$y eq ""} {
        lappend unmatched $name
        continue
    }
    place_pin -pin_name $name -layer $side_pin_layer -location [list 0 $y] -force_to_die_boundary
}
if {[llength $unmatched]} {
    error "engine ports that meet no partition pin: [lrange $unmatched 0 9]"
}

# The dispatcher link enters in the channel between rows 1 and 2, at the
# middle of the west strip.
set dsp_pins [concat dsp_valid dsp_ready [port_bits dsp_data]]
set row2_y [expr {$south_margin + 2 * ($partition_height + $partition_gap)}]
place_edge_pins $dsp_pins west $side_pin_layer [expr {$row2_y - $partition_gap}] $row2_y

# Mesh port r leaves the east edge at the height of row r.
for {set port 0} {$port < 4} {incr port} {
    set names {}
    foreach name {link_up req_valid req_flit req_crd dat_valid dat_flit dat_crd} {
        set names [concat $names [port_bits msh${port}_$name]]
    }
    set y [expr {$south_margin + $port * ($partition_height + $partition_gap)}]
    place_edge_pins $names east $side_pin_layer [expr {$y + 1.0}] [expr {$y + $partition_height - 1.0}]
}

# AHB-Lite, fabric clock and interrupt on the north edge over the registers.
set north_pins {fab_clk fab_rst_n fab_irq}
foreach name {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot
              ahb_hwdata ahb_hready ahb_hreadyout ahb_hresp ahb_hrdata} {
    set north_pins [concat $north_pins [port_bits $name]]
}
place_edge_pins $north_pins north $edge_pin_layer [expr {$east_x + 2.0}] [expr {$core_x1 - 2.0}]

# South edge: clk at the foot of the channel between the columns, where the
# trunk starts up the channel, and reset and test controls at the centre.
# The top has no routing over the partitions to spare, so the scan ports lie
# where their chains begin and end: under the channel on both sides of clk,
# up which the upper rows' chains run and where each row's first chain
# starts, under row 0's partitions for that row's other chains, whose
# column-B chains start in the crossbar strip, and under the crossbar strip
# for the fabric chain.
set channel_middle [expr {($channel_x0 + $channel_x1) / 2.0}]
place_edge_pins clk south $edge_pin_layer [expr {$channel_middle - 0.5}] [expr {$channel_middle + 0.5}]
place_edge_pins {rst_n test_mode scan_en} south $edge_pin_layer [expr {$centre - 4.0}] [expr {$centre - 1.0}]
set scan_groups [dict create]
foreach in [port_bits scan_in] out [port_bits scan_out] {
    regexp {\[([0-9]+)\]} $in -> chain
    if {$chain == 0} {
        dict lappend scan_groups channel $in
        dict lappend scan_groups column_a $out
    } elseif {$chain >= 2 * $partition_chains && $chain != $fabric_chain} {
        dict lappend scan_groups channel $in $out
    } elseif {$chain < $partition_chains} {
        dict lappend scan_groups column_a $in $out
    } elseif {$chain < 2 * $partition_chains} {
        dict lappend scan_groups east $in
        dict lappend scan_groups column_b $out
    } else {
        dict lappend scan_groups east $in $out
    }
}
set channel_pins [dict get $scan_groups channel]
set half [expr {[llength $channel_pins] / 2}]
place_edge_pins [lrange $channel_pins 0 [expr {$half - 1}]] south $edge_pin_layer \
    [expr {$channel_middle - $scan_pin_span / 2.0}] [expr {$channel_middle - $clock_pin_gap}]
place_edge_pins [lrange $channel_pins $half end] south $edge_pin_layer \
    [expr {$channel_middle + $clock_pin_gap}] [expr {$channel_middle + $scan_pin_span / 2.0}]
place_edge_pins [dict get $scan_groups column_a] south $edge_pin_layer \
    [expr {[lindex $column_x 0] + 5.0}] [expr {$channel_x0 - 5.0}]
place_edge_pins [dict get $scan_groups column_b] south $edge_pin_layer \
    [expr {$centre + 5.0}] [expr {$east_x - 5.0}]
place_edge_pins [dict get $scan_groups east] south $edge_pin_layer \
    [expr {$east_x + 2.0}] [expr {$core_x1 - 2.0}]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M8 straps take the height of the partitions' M6 pin straps, read from
# the partition's own pins, VDD and VSS half a pitch apart. A stripe offset
# places the centre of its first strap, which is the ground.
proc strap_centre {master net} {
    foreach term [$master getMTerms] {
        if {[$term getName] ne $net} {
            continue
        }
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                if {[[$box getTechLayer] getName] eq "M6"} {
                    return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
                }
            }
        }
    }
    error "$net of [$master getName] has no M6 strap"
}
set local_m8_offset [expr {fmod([strap_centre $master VSS], $strap_pitch)}]
set m8_offset [expr {fmod($south_margin + $local_m8_offset - $core_y0 + 2 * $strap_pitch, $strap_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$m5_pitch / 2 - $m5_width}] \
    -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$strap_pitch / 2 - $m8_width}] \
    -pitch $strap_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
    -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stack from M5 to M8 passes V6 and V7, whose cuts need 45 nm of
# spacing where the default arrays leave 34. Its cut rows are limited,
# because a full array under the 1.6 um M8 strap lands M6 as tall as the
# strap, and M6 may be at most 0.64 um across.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_max_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The M8 and M9 straps run on over the partitions. Each partition's M6 pin
# straps meet the M8 straps above them through vertical M7 straps, not
# through via stacks along their whole overlap, because each such stack
# holds an M7 bar that closes every vertical track over the partition to
# the clock and the signals.
# The drop analysis draws a partition's current at the middle of each of
# its pin straps, and 3.4 um of pin strap to the nearest M7 strap dropped
# 20.9 mV there (run R22). The M7 straps therefore stand in pairs, one of
# each rail, close together and with a pair over the middle of the
# partition. The offset places the first strap's centre.
set m7_offset [expr {fmod(($partition_width - $m7_width - $m7_gap) / 2, $m7_pitch)}]
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition
add_pdn_stripe -grid partitions -layer M7 -width $m7_width -spacing $m7_gap \
    -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m7_cut_pitch
add_pdn_connect -grid partitions -layers {M7 M8}
pdngen

# ----------------------------------------------------------------------------
# Grid widths
# ----------------------------------------------------------------------------

# Touching shapes of one net merge in the layout, so each layer's shapes
# are joined into groups by a sweep along x, and a group is measured
# across the layer's direction. M8 and M9 hold only straps and the
# landings inside them, so their shapes are measured alone.
set tech        [ord::get_db_tech]
set grid_report [file join $layout_dir 1_floorplan.grid.rpt]
set grid_faults 0
set report [open $grid_report w]
puts $report [format "%-6s %-4s %8s %10s %10s %8s" layer net groups widest_um limit_um over]
foreach net {VDD VSS} {
    set shapes [dict create]
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            foreach piece [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}] {
                set layer [[$piece getTechLayer] getName]
                if {[dict exists $grid_max_widths $layer]} {
                    dict lappend shapes $layer [list [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax]]
                }
            }
        }
    }
    dict for {layer limit} $grid_max_widths {
        set boxes  [expr {[dict exists $shapes $layer] ? [dict get $shapes $layer] : {}}]
        set across [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"}]
        set groups {}
        if {$layer in {M8 M9}} {
            set groups $boxes
        } else {
            set open {}
            foreach box [lsort -integer -index 0 $boxes] {
                lassign $box x0 y0 x1 y1
                set still {}
                foreach group $open {
                    lassign $group gx0 gy0 gx1 gy1
                    if {$gx1 < $x0} {
                        lappend groups $group
                    } elseif {$gy0 <= $y1 && $gy1 >= $y0} {
                        set x0 [expr {min($x0, $gx0)}]
                        set y0 [expr {min($y0, $gy0)}]
                        set x1 [expr {max($x1, $gx1)}]
                        set y1 [expr {max($y1, $gy1)}]
                    } else {
                        lappend still $group
                    }
                }
                set open [linsert $still end [list $x0 $y0 $x1 $y1]]
            }
            set groups [concat $groups $open]
        }
        set widest 0.0
        set over   0
        foreach group $groups {
            lassign $group x0 y0 x1 y1
            set width  [microns [expr {$across ? $y1 - $y0 : $x1 - $x0}]]
            set widest [expr {max($widest, $width)}]
            if {$width > $limit + 1e-6} {
                incr over
            }
        }
        puts $report [format "%-6s %-4s %8d %10.3f %10.3f %8d" $layer $net [llength $groups] $widest $limit $over]
        incr grid_faults $over
    }
}
close $report
if {$grid_faults} {
    error "grid: $grid_faults shapes wider than their layer allows, see $grid_report"
}

save_stage 1_floorplan
puts [design_figures]
