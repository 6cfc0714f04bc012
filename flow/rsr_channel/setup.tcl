# ============================================================================
# setup.tcl
# Channel partition settings
# ============================================================================

set design rsr_channel

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set macro_masters {fakeram_256x64 fakeram_256x128 fakeram7_256x34}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
    lappend macro_lefs $platform_dir/lef/$master.lef
    lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set signal_layers    M2-M6
set clock_layers     M5-M6
set side_pin_layer   M4
set south_pin_layer  M5

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The height grid is the strap pitch shared with the top's M8 mesh that also
# falls on the M4 track pitch, so every copy's pins and straps land on the
# top's tracks and straps.
set utilization_target 0.62
set strap_pitch      5.4
set height_grid      10.8
set width_grid       0.432
set core_margin_x    0.432
set core_margin_y    0.54
set south_corridor   10.0

# Block frame around the partitions, as the top lays it out: four rows of
# two, a west strip, a channel between the columns, the crossbar strip and
# the margins. The partition takes the height at which the block comes out
# at its aspect ratio.
set block_aspect     1.5
set frame_width      [expr {2 * 2.16 + 8.0 + 10.8 + 90.0}]
set frame_height     [expr {2 * 2.16 + 2 * 10.8 + 3 * 10.8}]
set macro_halo       2.0
set pin_channel      24.0
set min_strip        14.0
set west_share       0.55
set tap_distance     25.0
set tap_master       TAPCELL_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width       0.018
set rail_pitch       0.54
set m5_width         0.12
set m5_pitch         2.7
set m5_offset        0.3
set m6_width         0.288
set m6_offset        0.81

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains      4
set scan_band        5.4
set sync_first_stage *stage1*

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set slvt_share       0.25
set place_density    0.66
set area_price       10
set thru_repeater    BUFx12f_ASAP7_75t_SL
set thru_step        3.0
set thru_reach       120.0
set thru_climb_reach 100.0
set thru_layers      M5-M6
set port_reach       5.0
set lane_strip       25.0

# Output buffers from the smallest up, and the share of the 60 ps limit
# that their edge may take at the pin before routing
set output_buffers    {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f}
set output_slew_share 0.75
set max_data_slew     60.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree takes large SLVT buffers. Every stage of it is derated apart on
# the two sides of a path, so insertion delay costs slack one for six. SLVT
# took the tree from about 430 to 370 ps, at under 2% of the cells.
set clock_port        clk
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers     {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_cluster     48

# A gate over more registers than this is copied by location before the tree
# is built. Each stream-context gate clocks 435 registers spread over about
# 225 x 102 um, and its subtree had set the whole tree 12 to 16 levels deep.
set gate_sinks        64

# ICGx1 slewed 44 to 59 ps into the root of its subtree, against the 40 ps
# clock limit. ICGx3 met it and took about 20 ps off the tree.
set clock_gate_master ICGx3_ASAP7_75t_R

# Clock leaf nets with a pin over the 40 ps clock slew limit at the slow
# corner, where the flow times, are split; the limit is judged at the
# typical corner, where the clock slews were about 1.18 times lower on the
# routed database of run R35. Far sinks of a leaf net are split off to a
# copy of its buffer: a larger driver took the worst typical slew only
# from 43.4 to 42.0 ps, as the wire to the far sinks sets it. The splits
# are made in one round. A second round on run R35's database split the
# net under the CRC clock gate of record information table entry 5, whose
# pins slew 41.3 ps at the typical corner after the first round (under
# 40 ps before it), and made those registers up to 47 ps later, which
# took the partition's skew from 58.2 to 88.9 ps against 60 ps; after one
# round those 9 pins stay over the limit by the flow's extraction (3 in
# sign-off, at up to 40.226 ps).
set clock_slew_aim     40.0
set clock_split_rounds 1

set clock_wire_layer  M5
set clock_max_skew    60.0
set port_clock_window 30.0
set macro_clock_pin   clk
set test_controls     {scan_en test_mode}
set hold_modes        {func shift}
set hold_margin       6.0

# The kit's delay cells are barred from every other repair and freed for
# hold alone, where one of them stands in for a chain of buffers.
set hold_cells        {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Functional hold is repaired even where it takes setup slack, because the
# shift mode repair would otherwise mend the same ends without seeing it.
set hold_over_setup   1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_adjustments {M2 0.25 M3 0.15 M4 0.15 M5 0.0 M6 0.0}

# Global routes are longer than the placement estimates, and the test
# enables came out over the transition limit once routed. Their repair on
# global routes keeps this share of the limit in hand.
set route_slew_margin 10

# The global router sent feedthrough stretches round crowded M6 gcells, up
# to 270 um of wire for an 82 um stretch, which then carried 56 fF and
# slewed 430 ps. Each planned net is held to a tenth over its pins' span,
# plus the via stacks at its ends.
set planned_allowance 1.1
set planned_extra     5.0

# Wire of a trunk net on a signal layer this close to one of its pins is
# counted as the way into that pin.
set pin_access        0.5

set extraction_rules  $platform_dir/rcx_patterns.rules

# Each round of repair on extracted wires routes the changed nets again,
# which took the detailed router half an hour to settle at this size, so
# none is run until the placed timing is closer.
set extracted_rounds  0

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fill goes in after routing, so plain fillers are used. Decap cells carry
# M1 that can break spacing to the wires already in place. Every flavour is
# listed, because a gap takes the filler of its neighbours' implant.
set fill_cells        {}
foreach flavour {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
