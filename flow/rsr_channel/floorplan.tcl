# ============================================================================
# floorplan.tcl
# Channel partition outline, macros, pins, taps and grid
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. lib common.tcl]
source [file join $flow_dir lib scan.tcl]
source [file join $flow_dir rsr_channel setup.tcl]

read_kit_lefs $macro_lefs
read_kit_libs $macro_libs
read_verilog $::env(NETLIST)
link_design $design
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# The swap comes first so that the outline is sized on the scan netlist.
set swapped [swap_scan_flops scan_en]
puts "scan: $swapped flops swapped"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set macro_height [expr {max($macro_height, [microns [$master getHeight]])}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Two partitions side by side and the frame make the block's width, four
# rows and the frame its height, so the aspect ratio gives a quadratic in
# the partition height. The staging macros hang from the core's top edge,
# and a corridor of rows below them carries the south pins and the
# west-to-east logic, which sets the least height.
set core_area [expr {($cell_area + $macro_area) / $utilization_target}]
set linear    [expr {$block_aspect * $frame_height - $frame_width}]
set height    [expr {(-$linear + sqrt($linear * $linear + 32.0 * $block_aspect * $core_area)) / (8.0 * $block_aspect)}]
set least     [expr {$macro_height + $south_corridor + 2 * $core_margin_y}]
set die_height  [snap_up [expr {max($height, $least)}] $height_grid]
set core_height [expr {$die_height - 2 * $core_margin_y}]
set core_width  [expr {$core_area / $core_height}]
set die_width   [snap_up [expr {$core_width + 2 * $core_margin_x}] $width_grid]
set core_width  [expr {$die_width - 2 * $core_margin_x}]
puts [format "outline: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
                     [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc macros_of {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc expect {insts count what} {
    if {[llength $insts] != $count} {
        error "expected $count $what, found [llength $insts]"
    }
    return $insts
}

set job_table [expect [macros_of fakeram_256x64 *ingress*] 1 "job table"]
set reorder   [expect [macros_of fakeram_256x64 *publisher*] 1 "reorder table"]
set data      [expect [macros_of fakeram_256x128 *staging*] 4 "staging data macros"]
set check     [expect [macros_of fakeram7_256x34 *staging*] 2 "staging check macros"]

# Data flows west to east: job table at the ingress, then the staging group
# as three facing pairs with their logic in the channel between the pins,
# then the reorder table. Every fakeram has its pins on its west edge in R0,
# so MY turns them east. Macros of a row stand back to back where no channel
# lies between them.
set row [list \
    [list $job_table              R0 0] \
    [list [lindex $data 0]        MY 0] \
    [list [lindex $data 1]        R0 $pin_channel] \
    [list [lindex $check 0]       MY 0] \
    [list [lindex $check 1]       R0 $pin_channel] \
    [list [lindex $data 2]        MY 0] \
    [list [lindex $data 3]        R0 $pin_channel] \
    [list $reorder                MY 0]]

set row_width 0.0
foreach item $row {
    lassign $item inst orientation gap
    set row_width [expr {$row_width + [microns [[$inst getMaster] getWidth]] + $gap}]
}
set spare      [expr {$core_width - $row_width}]
set west_strip [snap_down [expr {$spare * $west_share}] $width_grid]
set east_strip [expr {$spare - $west_strip}]
if {$west_strip < $min_strip || $east_strip < $min_strip} {
    error [format "macro row of %.1f um leaves strips of %.1f and %.1f um" $row_width $west_strip $east_strip]
}

# The macros' M4 obstructions count as wide metal, which needs 0.072 um to
# other M4. Back to back macros snapped to the placement grid stood 0.032
# um apart, and the router marked each such seam, so they stand at least
# that spacing apart.
set macro_spacing 0.072

set core_top [expr {$die_height - $core_margin_y}]
set x [expr {$core_margin_x + $west_strip}]
foreach item $row {
    lassign $item inst orientation gap
    set master [$inst getMaster]
    set x [snap_up [expr {$x + max($gap, $macro_spacing)}] 0.048]
    set y [snap_down [expr {$core_top - [microns [$master getHeight]]}] 0.048]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + [microns [$master getWidth]]}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Own inputs and the feedthrough outputs share the upper half, own outputs
# and the feedthrough inputs the lower half. Slot i of each half holds bit i
# of the bundles on both edges, so a feedthrough bit leaves at the height
# where the matching own port enters the neighbour.
set own_inputs {}
foreach name {eng_tvalid eng_tdata eng_tkeep eng_tid eng_tlast job_valid job_tag job_entry eng_tuser} {
    set own_inputs [concat $own_inputs [port_bits $name]]
}
set own_outputs {}
foreach name {out_req_valid out_req_port out_req_flit out_dat_valid out_dat_port out_dat_flit} {
    set own_outputs [concat $own_outputs [port_bits $name]]
}
set thru_in  [port_bits thru_fwd_in]
set thru_out [port_bits thru_fwd_out]
set bundle   [llength $thru_in]
if {[llength $own_inputs] > $bundle || [llength $own_outputs] != $bundle
    || [llength $thru_out] != $bundle} {
    error "bundles of [llength $own_inputs], [llength $own_outputs] and $bundle bits do not line up"
}
while {[llength $own_inputs] < $bundle} {
    lappend own_inputs ""
}

# Each ready output stands next to its valid input, because the registers
# between the two pins have little time on either side. The backward
# feedthrough bits take the same slots on the east edge.
set west_upper $own_inputs
set east_upper $thru_out
foreach {valid ready bit} {eng_tvalid eng_tready 0 job_valid job_ready 1} {
    set slot [expr {[lsearch -exact $west_upper $valid] + 1}]
    set west_upper [linsert $west_upper $slot $ready]
    set east_upper [linsert $east_upper $slot [lindex [port_bits thru_bwd_in] $bit]]
}
set west_lower [concat $thru_in [port_bits thru_bwd_out]]
set east_lower [concat $own_outputs out_req_crd out_dat_crd]

set middle [expr {$die_height / 2.0}]
set edge_gap 1.0
place_edge_pins $west_upper west $side_pin_layer [expr {$middle + $edge_gap}] [expr {$die_height - $edge_gap}]
place_edge_pins $east_upper east $side_pin_layer [expr {$middle + $edge_gap}] [expr {$die_height - $edge_gap}]
place_edge_pins $west_lower west $side_pin_layer $edge_gap [expr {$middle - $edge_gap}]
place_edge_pins $east_lower east $side_pin_layer $edge_gap [expr {$middle - $edge_gap}]

# South edge: clock at the centre with reset and test controls beside it,
# each chain's ends under its quarter of the core, and the configuration bus
# between the third and fourth chains.
set centre [expr {$die_width / 2.0}]
place_edge_pins clk south $south_pin_layer [expr {$centre - 0.5}] [expr {$centre + 0.5}]
place_edge_pins {rst_n test_mode scan_en} south $south_pin_layer [expr {$centre - 4.0}] [expr {$centre - 1.0}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set at [expr {$core_margin_x + $core_width * (2 * $chain + 1) / (2.0 * $scan_chains)}]
    place_edge_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south $south_pin_layer $at [expr {$at + 1.0}]
}
set cfg_pins {}
foreach name {cfg_valid cfg_write cfg_addr cfg_wdata cfg_ack cfg_rdata cfg_irq} {
    set cfg_pins [concat $cfg_pins [port_bits $name]]
}
place_edge_pins $cfg_pins south $south_pin_layer \
    [expr {$core_margin_x + $core_width * 0.66}] [expr {$core_margin_x + $core_width * 0.84}]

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

# The M6 straps are the partition's supply pins. VDD and VSS lie half a
# pitch apart so that each meets a strap of its own net in the top's mesh.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$m5_pitch / 2 - $m5_width}] \
    -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$strap_pitch / 2 - $m6_width}] \
    -pitch $strap_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The macros' supply pins run on M4 and meet the M5 straps above them.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

save_stage 1_floorplan
puts [design_figures]
