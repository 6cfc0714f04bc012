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
# Strips
# ----------------------------------------------------------------------------

# The dispatcher keeps to the west strip, the crossbar and the registers to
# the east strip. Synthesis leaves module names on the registers only, so
# each gate joins the strip of the registers that it is wired to, found by
# spreading the registers' strips over the nets, one logic level a pass.
# Nets of the clocks, resets and test controls are too wide to say anything.
proc strip_of_cells {patterns passes} {
    set block  [ord::get_db_block]
    set labels [dict create]
    foreach inst [$block getInsts] {
        dict for {strip pattern_list} $patterns {
            foreach pattern $pattern_list {
                if {[string match $pattern [$inst getName]]} {
                    dict set labels $inst $strip
                }
            }
        }
    }
    for {set pass 0} {$pass < $passes} {incr pass} {
        set found [dict create]
        foreach inst [$block getInsts] {
            if {[dict exists $labels $inst] || [[$inst getMaster] isBlock]} {
                continue
            }
            set votes [dict create]
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {[dict exists $labels $neighbour]} {
                        dict incr votes [dict get $labels $neighbour]
                    }
                }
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
    return $labels
}

proc strip_region {name box members} {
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
    puts "region $name: [llength $members] cells"
}

set labels [strip_of_cells {west_strip {u_dispatch*} east_strip {u_xbar* u_regs*}} 16]
set members [dict create west_strip {} east_strip {}]
dict for {inst strip} $labels {
    dict lappend members $strip $inst
}
strip_region west_strip [list $core_x0 $core_y0 [lindex $column_x 0] $core_y1] [dict get $members west_strip]
strip_region east_strip [list $east_x $core_y0 $core_x1 $core_y1] [dict get $members east_strip]

# The reset synchronizer stands by the rst_n pin at the south centre, below
# the partitions, so that rst_n reaches its first stage within a period.
set reset_sync {}
foreach inst [$block getInsts] {
    if {[string match u_reset_sync* [$inst getName]]} {
        lappend reset_sync $inst
    }
}
set centre [expr {$die_width / 2.0}]
strip_region reset_sync [list [expr {$centre - 10.0}] $core_y0 [expr {$centre + 10.0}] \
    [expr {$south_margin - $macro_halo}]] $reset_sync

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# An engine port meets a partition pin on the west edge of column A, either
# an own input or the feedthrough to column B, and is placed at its height.
# The search follows the port's net through port buffers.
proc partition_pin_y {port} {
    global partition
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set next "NULL"
        foreach term [$net getITerms] {
            set inst   [$term getInst]
            set master [[$inst getMaster] getName]
            if {$master eq $partition} {
                set box [$term getBBox]
                return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
            if {[regexp {^(BUF|HB)} $master]} {
                set other [expr {[$term isOutputSignal] ? "A" : "Y"}]
                set next [[$inst findITerm $other] getNet]
            }
        }
        set net $next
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

# South edge: clock and reset at the centre, test controls beside them, and
# the scan ports under the partition columns.
place_edge_pins clk south $edge_pin_layer [expr {$centre - 0.5}] [expr {$centre + 0.5}]
place_edge_pins {rst_n test_mode scan_en} south $edge_pin_layer [expr {$centre - 4.0}] [expr {$centre - 1.0}]
set scan_pins {}
foreach in [port_bits scan_in] out [port_bits scan_out] {
    lappend scan_pins $in $out
}
place_edge_pins $scan_pins south $edge_pin_layer [expr {[lindex $column_x 0] + 5.0}] [expr {$centre - 10.0}]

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
add_pdn_connect -grid core -layers {M5 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The M8 and M9 straps run on over the partitions, and each partition's M6
# pin straps meet the M8 straps above them along their whole overlap.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition
add_pdn_connect -grid partitions -layers {M6 M8}
pdngen

save_stage 1_floorplan
puts [design_figures]
