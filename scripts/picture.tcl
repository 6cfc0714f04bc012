# ============================================================================
# picture.tcl
# Layout picture of a stage from its DEF
# ============================================================================

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram_256x128 fakeram7_256x34} {
    read_lef $platform_dir/lef/$master.lef
}
if {$::env(LEVEL) eq "otley_rsr"} {
    read_lef [file join $::env(PARTITION_VIEWS) rsr_channel.lef]
}
read_def $::env(STAGE_DEF)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The supply mesh and the partition's strap pins would hide the cells, so
# the picture leaves them out.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        foreach term [$net getBTerms] {
            foreach pin [$term getBPins] {
                odb::dbBPin_destroy $pin
            }
        }
    }
}

# Fill cells cover the routed stages, so they are left out as well.
foreach inst [$block getInsts] {
    if {[string match {FILLER*} [[$inst getMaster] getName]] || [string match {DECAP*} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}

# Cells narrower than about two pixels are not drawn, so a large level is
# drawn at the partition's scale rather than at a fixed width.
set die [$block getDieArea]
set width_um [expr {double([$die dx]) / [$block getDbUnitsPerMicron]}]
save_image -resolution [expr {min($width_um / 2400.0, 0.14)}] $::env(PICTURE)
