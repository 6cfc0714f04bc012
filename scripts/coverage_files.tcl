# ============================================================================
# coverage_files.tcl
# Line and branch coverage of each RTL file
# ============================================================================
#
# Usage: tclsh scripts/coverage_files.tcl COVERAGE_DIR [PERCENT]
#
# Reads the simulator's coverage points of every bench run under
# COVERAGE_DIR/line0. A point counts once over all runs and all instances
# of its module. A point stands for the source lines of its statement or
# arm, and a line is covered when any point on it was reached. A branch arm
# is covered when its own point was. Functions that only set constants
# run at elaboration, so their points are not counted.

lassign $argv coverage_dir limit
if {$coverage_dir eq ""} {
    puts stderr "usage: tclsh scripts/coverage_files.tcl COVERAGE_DIR \[PERCENT\]"
    exit 2
}
if {$limit eq ""} {
    set limit 90.0
}

# Sign-off's own figures for the whole level, from its report
set report [file join [file dirname $coverage_dir] report.json]
if {![catch {open $report r} channel]} {
    package require json
    set verdict [json::json2dict [read $channel]]
    close $channel
    if {[dict exists $verdict checks coverage items]} {
        foreach item [dict get $verdict checks coverage items] {
            if {[dict get $item name] in {lines branches}} {
                puts "[string toupper [dict get $item status]] [dict get $item name]: [lindex [split [dict get $item text] ";"] 0]"
            }
        }
    }
}

set runs [glob -nocomplain -directory [file join $coverage_dir line0] *.dat]
if {[llength $runs] == 0} {
    puts "FAIL no coverage data in $coverage_dir/line0"
    exit 1
}

# ----------------------------------------------------------------------------
# Constant functions
# ----------------------------------------------------------------------------

# {first last} line ranges of the functions of a file that are called only
# from parameter and localparam declarations
proc constant_ranges {file} {
    if {[catch {open $file r} channel]} {
        return {}
    }
    set source [split [read $channel] "\n"]
    close $channel
    set ranges {}
    set number 0
    foreach text $source {
        incr number
        if {[regexp {^\s*function\y.*?(\w+)\s*;} $text -> name]} {
            set first $number
        }
        if {[regexp {^\s*endfunction} $text] && [info exists first]} {
            set constant 1
            set called 0
            set line 0
            foreach other $source {
                incr line
                if {($line < $first || $line > $number) && [regexp "\\m$name\\s*\\(" $other]} {
                    set called 1
                    if {![regexp {\m(localparam|parameter)\M} $other]} {
                        set constant 0
                    }
                }
            }
            if {$constant && $called} {
                lappend ranges [list $first $number]
            }
            unset first
        }
    }
    return $ranges
}

proc in_ranges {line ranges} {
    foreach range $ranges {
        if {$line >= [lindex $range 0] && $line <= [lindex $range 1]} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Points
# ----------------------------------------------------------------------------

set constant [dict create]
set skipped  [dict create]

set lines    [dict create]
set branches [dict create]
foreach run $runs {
    set channel [open $run r]
    fconfigure $channel -translation binary
    while {[gets $channel record] >= 0} {
        if {![regexp {^C '(.*)' ([0-9]+)$} $record -> key count]} {
            continue
        }
        set fields [dict create]
        foreach field [split $key \x01] {
            lassign [split $field \x02] name value
            if {$name ne ""} {
                dict set fields $name $value
            }
        }
        if {![dict exists $fields f] || ![regexp {(rtl/[^/]+)$} [dict get $fields f] -> file]} {
            continue
        }
        set line [dict get $fields l]
        set type [dict get $fields t]
        if {![dict exists $constant $file]} {
            dict set constant $file [constant_ranges $file]
        }
        if {[in_ranges $line [dict get $constant $file]]} {
            dict set skipped [list $file $line [dict get $fields n] $type] 1
            continue
        }
        set hit  [expr {$count > 0}]
        if {$type ni {line branch}} {
            continue
        }
        set span $line
        if {[dict exists $fields S]} {
            set span [dict get $fields S]
        }
        foreach part [split $span ,] {
            lassign [split $part -] from to
            if {$to eq ""} {
                set to $from
            }
            for {set covered $from} {$covered <= $to} {incr covered} {
                set line_key [list $file $covered]
                if {![dict exists $lines $line_key] || $hit} {
                    dict set lines $line_key $hit
                }
            }
        }
        if {$type eq "branch"} {
            set arm [list $file $line [dict get $fields n] [dict get $fields o]]
            if {![dict exists $branches $arm] || $hit} {
                dict set branches $arm $hit
            }
        }
    }
    close $channel
}

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

proc tally {points} {
    set totals [dict create]
    dict for {key hit} $points {
        set file [lindex $key 0]
        dict incr totals "$file all"
        if {$hit} {
            dict incr totals "$file hit"
        }
    }
    return $totals
}

proc share {totals file} {
    set all [expr {[dict exists $totals "$file all"] ? [dict get $totals "$file all"] : 0}]
    set hit [expr {[dict exists $totals "$file hit"] ? [dict get $totals "$file hit"] : 0}]
    set percent [expr {$all ? 100.0 * $hit / $all : 100.0}]
    return [list $percent $hit $all]
}

set line_totals   [tally $lines]
set branch_totals [tally $branches]
set files {}
dict for {key hit} $lines {
    lappend files [lindex $key 0]
}
set total_lines [dict size $lines]
set total_hit 0
dict for {key hit} $lines {
    incr total_hit $hit
}
set total_arms [dict size $branches]
set arms_hit 0
dict for {key hit} $branches {
    incr arms_hit $hit
}
puts [format "info all files: lines %.2f%% (%d of %d), branches %.2f%% (%d of %d), %d points in constant functions not counted" \
    [expr {100.0 * $total_hit / max(1, $total_lines)}] $total_hit $total_lines \
    [expr {100.0 * $arms_hit / max(1, $total_arms)}] $arms_hit $total_arms [dict size $skipped]]
set failures 0
foreach file [lsort -unique $files] {
    lassign [share $line_totals $file] line_percent line_hit line_all
    lassign [share $branch_totals $file] branch_percent branch_hit branch_all
    set ok [expr {$line_percent >= $limit && $branch_percent >= $limit}]
    if {!$ok} {
        incr failures
    }
    puts [format "%s %-28s lines %5.1f%% (%d of %d), branches %5.1f%% (%d of %d)" \
        [expr {$ok ? "PASS" : "FAIL"}] $file $line_percent $line_hit $line_all \
        $branch_percent $branch_hit $branch_all]
}
exit [expr {$failures ? 1 : 0}]
