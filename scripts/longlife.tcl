# ============================================================================
# longlife.tcl
# Long-life derates and limits from the installed kit
# ============================================================================
#
# Usage: tclsh scripts/longlife.tcl OUTDIR
#
# Writes OUTDIR/longlife.sdc, OUTDIR/corners.tcl, OUTDIR/corners.mk and
# OUTDIR/kit.txt. Every file in OUTDIR is generated; edit this script instead.

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set outdir [lindex $argv 0]
if {$outdir eq "" || [llength $argv] != 1} {
    puts stderr "usage: tclsh scripts/longlife.tcl OUTDIR"
    exit 2
}

set kit_dir  [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set flavours {RVT LVT SLVT}
set families {AO INVBUF OA SIMPLE SEQ}
set corners  {slow SS typical TT fast FF}
set macros   {fakeram_256x64 fakeram_256x128 fakeram7_256x34}

set ocv         0.05
set aging       0.06
set typical_ocv 0.10
set data_slew   60.0
set clock_slew  40.0

# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------

proc fail {message} {
    puts stderr "longlife: $message"
    exit 1
}

proc read_liberty_text {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    if {[catch {
        set channel [open $path rb]
        if {[string match *.gz $path]} {
            zlib push gunzip $channel
        }
        fconfigure $channel -translation auto
        set text [read $channel]
        close $channel
    } message]} {
        fail "cannot read $path: $message"
    }
    if {![regexp {^\s*(/\*.*?\*/\s*)?library\s*\(} $text]} {
        fail "$path is not a Liberty library"
    }
    return $text
}

# Times in ps and loads in fF, whatever the file uses
proc time_scale {path text} {
    if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
        fail "$path gives no time_unit"
    }
    return [expr {$unit eq "ns" ? 1000.0 : 1.0}]
}

proc liberty_facts {path} {
    set text  [read_liberty_text $path]
    set scale [time_scale $path $text]
    foreach key {nom_voltage nom_temperature default_max_transition} {
        if {![regexp "$key\\s*:\\s*(\[-0-9.eE+\]+)" $text -> value]} {
            fail "$path gives no $key"
        }
        dict set facts $key $value
    }
    dict set facts default_max_transition \
        [expr {[dict get $facts default_max_transition] * $scale}]
    set least_pin {}
    foreach {-> value} [regexp -all -inline {\n\s*max_transition\s*:\s*([0-9.eE+-]+)} $text] {
        set value [expr {$value * $scale}]
        if {$least_pin eq "" || $value < $least_pin} {
            set least_pin $value
        }
    }
    dict set facts least_pin_transition $least_pin
    dict set facts cells [llength [regexp -all -inline {\n\s*cell\s*\(} $text]]
    dict set facts kit_derate [regexp {ocv_derate|timing_derate|k_factor_derate} $text]
    return $facts
}

# ----------------------------------------------------------------------------
# Cell libraries by corner
# ----------------------------------------------------------------------------

# The release of each family is the one its slow view carries, so the three
# corners of a family always come from one release.
proc family_file {kit_dir family flavour corner release} {
    set pattern "asap7sc7p5t_${family}_${flavour}_${corner}_nldm_${release}.lib*"
    set found [lsort [glob -nocomplain -directory $kit_dir $pattern]]
    if {[llength $found] != 1} {
        fail "expected one file for $pattern in $kit_dir, found [llength $found]"
    }
    return [lindex $found 0]
}

set library_facts [dict create]
set libraries     [dict create slow {} typical {} fast {}]

foreach flavour $flavours {
    foreach family $families {
        set slow_glob "asap7sc7p5t_${family}_${flavour}_SS_nldm_*.lib*"
        set slow_views [glob -nocomplain -directory $kit_dir $slow_glob]
        if {[llength $slow_views] != 1} {
            fail "expected one slow view for $family $flavour, found [llength $slow_views]"
        }
        regexp {_nldm_([0-9]+)\.lib} [file tail [lindex $slow_views 0]] -> release
        foreach {role corner} $corners {
            set path [family_file $kit_dir $family $flavour $corner $release]
            dict set library_facts $path [liberty_facts $path]
            dict lappend libraries $role $path
        }
    }
}

# ----------------------------------------------------------------------------
# Macro views
# ----------------------------------------------------------------------------

set slow_reference [lindex [dict get $libraries slow] 0]
set slow_voltage   [dict get $library_facts $slow_reference nom_voltage]
set slow_celsius   [dict get $library_facts $slow_reference nom_temperature]

set macro_views [dict create]
foreach macro $macros {
    set path [file join $kit_dir $macro.lib]
    set facts [liberty_facts $path]
    dict set library_facts $path $facts
    set views [glob -nocomplain -directory $kit_dir "${macro}_*.lib*"]
    set typical_only [expr {[llength $views] == 0
        && [dict get $facts nom_voltage] != $slow_voltage}]
    dict set macro_views $macro [dict create path $path typical_only $typical_only]
}

# ----------------------------------------------------------------------------
# Derates and limits
# ----------------------------------------------------------------------------

set early_cell [expr {1.0 - $ocv}]
set late_net   [expr {1.0 + $ocv}]
set late_cell  [expr {(1.0 + $ocv) * (1.0 + $aging)}]
set early_typical [expr {1.0 - $typical_ocv}]
set late_typical  [expr {(1.0 + $typical_ocv) * (1.0 + $aging)}]

# Limits below the specification's stay as the kit gives them
set kit_least_default {}
set kit_least_pin     {}
set kit_derates       {}
dict for {path facts} $library_facts {
    set value [dict get $facts default_max_transition]
    if {$kit_least_default eq "" || $value < $kit_least_default} {
        set kit_least_default $value
    }
    set value [dict get $facts least_pin_transition]
    if {$value ne "" && ($kit_least_pin eq "" || $value < $kit_least_pin)} {
        set kit_least_pin $value
    }
    if {[dict get $facts kit_derate]} {
        lappend kit_derates [file tail $path]
    }
}
if {[llength $kit_derates]} {
    fail "derate tables in [join $kit_derates {, }] are not handled"
}
set data_limit  [expr {min($data_slew, $kit_least_default)}]
set clock_limit [expr {min($clock_slew, $data_limit)}]

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

file mkdir $outdir
set banner_rule "# [string repeat = 76]"

# A file is written only when its content changes, so that later stages
# see no new date for the same content.
proc write_file {path text} {
    if {[file exists $path]} {
        set channel [open $path r]
        set old [read $channel]
        close $channel
        if {$old eq $text} {
            return
        }
    }
    set temporary $path.tmp
    set channel [open $temporary w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $temporary $path
}

# SDC fragment
set sdc "$banner_rule\n# longlife.sdc\n# Long-life derates and transition limits\n$banner_rule\n"
append sdc "# Generated by scripts/longlife.tcl from the installed kit. Do not edit.\n\n"
append sdc "# cell and net derates\n"
append sdc [format "set_timing_derate -early -cell_delay %.4f\n" $early_cell]
append sdc [format "set_timing_derate -late  -cell_delay %.4f\n" $late_cell]
append sdc [format "set_timing_derate -early -net_delay  %.4f\n" $early_cell]
append sdc [format "set_timing_derate -late  -net_delay  %.4f\n" $late_net]
append sdc "\n# typical-only macro views\n"
append sdc "# These views have no slow or fast corner, so they take the wider typical\n"
append sdc "# derate with the aging term on top. The guard keeps a level that holds\n"
append sdc "# none of them from naming a missing cell.\n"
dict for {macro view} $macro_views {
    if {![dict get $view typical_only]} {
        continue
    }
    append sdc "if {\[llength \[get_lib_cells -quiet */$macro\]\]} {\n"
    append sdc [format "    set_timing_derate -early -cell_delay %.4f \[get_lib_cells */%s\]\n" $early_typical $macro]
    append sdc [format "    set_timing_derate -late  -cell_delay %.4f \[get_lib_cells */%s\]\n" $late_typical $macro]
    append sdc "}\n"
}
append sdc "\n# transition limits\n"
append sdc [format "set_max_transition %.1f \[current_design\]\n" $data_limit]
append sdc [format "set_max_transition -clock_path %.1f \[all_clocks\]\n" $clock_limit]
write_file [file join $outdir longlife.sdc] $sdc

# Library lists
set tcl "$banner_rule\n# corners.tcl\n# Liberty views by corner role\n$banner_rule\n"
append tcl "# Generated by scripts/longlife.tcl from the installed kit. Do not edit.\n\n"
set mk "$banner_rule\n# corners.mk\n# Liberty views by corner role\n$banner_rule\n"
append mk "# Generated by scripts/longlife.tcl from the installed kit. Do not edit.\n\n"
foreach role {slow typical fast} {
    set name "[string toupper $role]_CELL_LIBS"
    append tcl "set $name {\n"
    append mk "$name = \\\n"
    foreach path [dict get $libraries $role] {
        append tcl "    $path\n"
        append mk "    $path \\\n"
    }
    append tcl "}\n"
    append mk "\n"
}
append tcl "set MACRO_LIBS {\n"
append mk "MACRO_LIBS = \\\n"
dict for {macro view} $macro_views {
    append tcl "    [dict get $view path]\n"
    append mk "    [dict get $view path] \\\n"
}
append tcl "}\n"
append mk "\n"
write_file [file join $outdir corners.tcl] $tcl
write_file [file join $outdir corners.mk] $mk

# Kit summary
set report "Views read from $kit_dir\n\n"
append report [format "%-48s %6s %6s %9s %9s %6s\n" view volts degC dflt_ps pin_ps cells]
dict for {path facts} $library_facts {
    append report [format "%-48s %6s %6s %9.1f %9s %6d\n" [file tail $path] \
        [dict get $facts nom_voltage] [dict get $facts nom_temperature] \
        [dict get $facts default_max_transition] \
        [dict get $facts least_pin_transition] [dict get $facts cells]]
}
append report "\nSlow corner: $slow_voltage V, $slow_celsius C\n"
append report [format "Cell derates: early %.4f, late %.4f\n" $early_cell $late_cell]
append report [format "Net derates: early %.4f, late %.4f\n" $early_cell $late_net]
append report [format "Typical-only macros: early %.4f, late %.4f\n" $early_typical $late_typical]
append report [format "Transition: data %.1f ps, clock %.1f ps (kit least default %.1f ps, least pin %s ps)\n" \
    $data_limit $clock_limit $kit_least_default $kit_least_pin]
write_file [file join $outdir kit.txt] $report

puts "longlife: wrote [file normalize $outdir]"
