# ============================================================================
# place.tcl
# Top-level placement, scan stitching and repair
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. lib common.tcl]
source [file join $flow_dir lib scan.tcl]
source [file join $flow_dir otley_rsr setup.tcl]

open_stage 1_floorplan
read_kit_libs $macro_libs
read_constraints

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

global_placement -skip_io -density $place_density

# Chain 32 holds the fabric-domain flops. Every other top flop is on clk and
# joins one of the 32 partition chains: the flops are taken in bands from
# south to north and cut into 32 segments, so that each segment lies near
# the row of its partition.
set main   {}
set fabric {}
set other  {}
foreach flop [scan_flops] {
    switch [clock_root $flop] {
        clk     { lappend main $flop }
        fab_clk { lappend fabric $flop }
        default { lappend other [$flop getName] }
    }
}
if {[llength $other]} {
    error "flops on no known clock: [lrange $other 0 9]"
}

set main [serpentine $main $scan_band 0]
set chains [expr {8 * $partition_chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * [llength $main] / $chains}]
    set last  [expr {($chain + 1) * [llength $main] / $chains - 1}]
    set segment [lrange $main $first $last]

    # The top segment comes first and the partition's chain last, so that
    # each chain ends at a partition's south edge, near the scan outputs. A
    # lockup latch ahead of the partition holds the segment's last bit for
    # half a cycle, because the partition's flops are clocked from the end
    # of its own tree.
    set channel [expr {$chain / $partition_chains}]
    set inner   [expr {$chain % $partition_chains}]
    set elements {}
    foreach flop $segment {
        lappend elements [list flop $flop]
    }
    lappend elements [list lockup clk] \
        [list block [[ord::get_db_block] findInst u_chan$channel] "scan_in\[$inner\]" "scan_out\[$inner\]"]
    stitch_chain "scan_in\[$chain\]" "scan_out\[$chain\]" $elements
}

set fabric [keep_sync_off_end [serpentine $fabric $scan_band 0] $sync_first_stage]
set elements {}
foreach flop $fabric {
    lappend elements [list flop $flop]
}
stitch_chain "scan_in\[$fabric_chain\]" "scan_out\[$fabric_chain\]" $elements
puts "scan: [llength $main] main flops in $chains chains, [llength $fabric] fabric flops in chain $fabric_chain"

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

place_and_repair $place_density

save_stage 2_place
report_stage 2_place
estimate_congestion 2_place
