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

# The supply mesh would hide the cells, so the picture leaves it out.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}

set die [$block getDieArea]
set width_um [expr {double([$die dx]) / [$block getDbUnitsPerMicron]}]
save_image -resolution [expr {$width_um / 2400.0}] $::env(PICTURE)
