# ============================================================================
# design_report_faults.tcl
# Breaks a placed partition for the design report
# ============================================================================

# Two in five cells become SLVT, and a clock buffer at the clk pin gets a
# trunk wire on M3. The SLVT share and the trunk layers must both fail.
set db    [ord::get_db]
set block [ord::get_db_block]

set index 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem flavour] || [regexp {^(TAPCELL|SDF|DLL|ICG)} $name]} {
        continue
    }
    incr index
    set faster [$db findMaster ${stem}SL]
    if {$index % 5 < 2 && $faster ne "NULL"} {
        $inst swapMaster $faster
    }
}

# Clock buffer between the clk pin and its loads
set root   [[$block findBTerm clk] getNet]
set leaf   [odb::dbNet_create $block case_clock_leaf]
set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] case_clock_buffer]
foreach iterm [$root getITerms] {
    $iterm disconnect
    $iterm connect $leaf
}
[$buffer findITerm A] connect $root
[$buffer findITerm Y] connect $leaf
set pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [lindex [$pin getBoxes] 0]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
$buffer setLocation $x [expr {$y + 10000}]
$buffer setPlacementStatus PLACED

# Trunk wire from the pin upward on M3
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $root]
$encoder newPath [[$db getTech] findLayer M3] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 10000}]
$encoder end
