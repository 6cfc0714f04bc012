# ============================================================================
# setup.tcl
# Top-level settings
# ============================================================================

set design    otley_rsr
set partition rsr_channel

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set partition_views $::env(PARTITION_VIEWS)
set macro_lefs [list [file join $partition_views $partition.lef]]
set corner_name [string tolower [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "SLOW"}]]
set macro_libs [list [file join $partition_views ${partition}_$corner_name.lib]]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set signal_layers    M2-M7
set clock_layers     M6-M7
set side_pin_layer   M4
set edge_pin_layer   M5

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Partition rows stand on the partition's height grid, so that their pins
# meet the top's M4 tracks and their M6 straps meet the M8 straps.
set aspect           1.5
set height_grid      10.8
set width_grid       0.432
set core_margin      2.16
set south_margin     10.8
set north_margin     10.8
set partition_gap    10.8
set west_strip       20.0
set slice_strip      10.0
set min_east_strip   40.0
set macro_halo       1.0
set queue_share      0.4
set port_share       0.2
set stage_height     40.0
set request_band     20.0
set config_span      40.0
set dispatch_band    30.0
set scan_pin_span    24.0
set clock_pin_gap    1.0
set tap_distance     25.0
set tap_master       TAPCELL_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set strap_pitch      5.4
set rail_width       0.018
set rail_pitch       0.54
set m5_width         0.12
set m5_pitch         5.4
set m5_offset        0.3
set m7_width         0.288
set m7_pitch         10.8
set m7_gap           0.08
set m7_cut_pitch     {0.34 0.08}
set stack_cut_pitch  {0.08 0.08}
set stack_max_rows   7
set m8_width         1.6
set m9_width         1.6
set m9_pitch         10.8
set m9_offset        2.0

# Maximum width of each grid layer across its direction, from the kit's
# design rules. The floorplan fails on a grid shape that is wider.
set grid_max_widths  {M4 0.48 M5 0.48 M6 0.64 M7 0.64 M8 2.0 M9 2.0}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set partition_chains 4
set fabric_chain     32
set scan_band        5.4
set scan_link_reach  20.0
set sync_first_stage *stage1*

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set slvt_share       0.25
set place_density    0.60
set area_price       10

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The trunk is laid by script from the clk pin to the partitions' clk pins
# and the leaf roots (trunk.tcl), and the tree builder grows only the leaf
# trees. A trunk inverter stands at most the reach from the next, because
# INVx13 over 80 um of M6 or M7 keeps the edge near the 40 ps clock limit.
# Clusters of 48 sinks left 64 ps at the registers against the 40 ps clock
# limit, and clusters of 16 left 24 ps. The skew limit is that of each leaf
# tree. With the clock gates' delay in the balance, a limit of 40 ps left
# the port registers 34.5 ps apart on the placement estimates, against
# 47.0 ps at 80 ps (run R28).
set clock_ports       {clk fab_clk}
set trunk_port        clk
set trunk_buffer      BUFx24_ASAP7_75t_SL
set trunk_inverter    INVx13_ASAP7_75t_SL
set trunk_reach       80.0
set trunk_width       3
set trunk_spacing     2

# A trunk inverter that drives two runs sees twice the load, and the first
# inverters after such a branch point slewed 44 to 51 ps against the 40 ps
# clock limit. Each run from a branch point starts with half a reach.
set trunk_branch_lead 0.5

set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers     {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_cluster     16
set clock_diameter    30.0
set clock_wire_layer  M6
set clock_max_skew    40.0
set gate_sinks        16
set clock_gate_master ICGx3_ASAP7_75t_R
set port_clock_window 30.0
set partition_clock   clk
set partition_pin     clk
set test_controls     {scan_en test_mode}
set hold_modes        {func shift}
set hold_margin       6.0

# The placement estimates put the registers' clock about 75 ps later at the
# fast corner than the routed tree does, and every port path's hold gap
# grows with that latency. Hold repaired there left the engine inputs 57 ps
# over their margin once routed (run R28), which cost them about three
# times as much setup. The tree stage repairs hold to this margin, and the
# global routes take the rest.
set tree_hold_margin  -40.0

# Hold on the column A inputs takes about 100 ps at the fast corner, which
# buffers gave as chains of seven and crowded the 8 um west strip to a
# global-route overflow of 99. One hold cell stands in for such a chain.
# The SLVT hold cells take about 2.0 times their fast-corner delay at the
# slow corner with the derates, against 2.35 for RVT, so the engine inputs
# pay less setup for the same hold (worst setup -277.9 to -236.4 ps before
# the ECO stage, run R28).
set hold_cells        {HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_adjustments {M2 0.25 M3 0.15 M4 0.15 M5 0.0 M6 0.0 M7 0.0}
set route_slew_margin 10
set extraction_rules  $platform_dir/rcx_patterns.rules
# Repair on extracted wires is the ECO stage's, so the finish stage makes
# none.
set extracted_rounds  0

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Gaps between cells of one threshold flavour take fill of that flavour, so
# fill from the R cells alone stops at the first gap among LVT cells
# (DPL-0050).
set fill_cells        {}
foreach flavour {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
