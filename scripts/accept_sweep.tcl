# ============================================================================
# accept_sweep.tcl
# Least acceptance rate per case over every burst size and draw
# ============================================================================
#
# Usage: tclsh scripts/accept_sweep.tcl PENDING REPORT DRAWS CASE LOG [CASE LOG ...]
#
# A case may be given with several logs, each of some of its draws. Its logs
# hold together one line "sweep CASE SIZE slots, draw D: RATE per 1,000" for
# every burst size of the case and every draw D from 1 to DRAWS, and for
# mixed jobs one such line for each of their two interleaves. A line missing,
# repeated or unread fails the case, as does a log of a run that did not
# pass. The report gives each case's least rate over all draws and the sizes
# where it falls, and the least over the first draw, the first quarter and
# the first half of the draws, which show how far more draws moved it.

set goal     990
set largest  240

lassign $argv pending_file report_file draws
set pairs [lrange $argv 3 end]
if {$pending_file eq "" || $report_file eq "" || ![string is integer -strict $draws] || $draws < 1
        || [llength $pairs] == 0 || [llength $pairs] % 2 != 0} {
    puts "FAIL usage: accept_sweep.tcl PENDING REPORT DRAWS CASE LOG \[CASE LOG ...\]"
    exit 1
}
set half    [expr {($draws + 1) / 2}]
set quarter [expr {($draws + 3) / 4}]

# Keys listed as open
set listed [dict create]
if {[catch {open $pending_file} channel]} {
    puts "FAIL cannot read $pending_file"
    exit 1
}
foreach line [split [read $channel] "\n"] {
    if {[regexp {^(accept-\S+)\s} $line -> key]} {
        dict set listed $key 1
    }
}
close $channel

# Sizes that a case must cover. With full keep every job of one or two
# beats takes two slots, so those cases have the even sizes only.
proc expected_sizes {case_name} {
    global largest
    set step [expr {[string match *-full $case_name] ? 2 : 1}]
    set sizes {}
    for {set size $step} {$size <= $largest} {incr size $step} {
        lappend sizes $size
    }
    return $sizes
}

set status 0
set rows {}

# Logs by case, in the order given. A case may have several logs, each of
# some of its draws.
set cases {}
foreach {case_name log} $pairs {
    dict lappend cases $case_name $log
}

dict for {case_name logs} $cases {
    set key accept-$case_name

    # Run outcomes
    set lines {}
    set broken 0
    foreach log $logs {
        if {[catch {open $log} channel]} {
            puts "FAIL $key: no log $log"
            set broken 1
            continue
        }
        set log_lines [split [read $channel] "\n"]
        close $channel
        set passed [expr {[lsearch -regexp $log_lines {^BENCH PASS$}] >= 0}]
        set failed [expr {[lsearch -regexp $log_lines {^BENCH FAIL}] >= 0}]
        set exited [expr {[lsearch -exact $log_lines "exit 0"] >= 0}]
        if {!$passed || $failed || !$exited} {
            puts "FAIL $key: the simulation did not pass ($log)"
            foreach line [lsearch -all -inline -regexp $log_lines {^BENCH FAIL|^exit }] {
                puts "  $line"
            }
            set broken 1
            continue
        }
        lappend lines {*}$log_lines
    }
    if {$broken} {
        set status 1
        continue
    }

    # Rates by size, interleave and draw
    set rates [dict create]
    set unread 0
    set repeated {}
    foreach line $lines {
        if {![string match "sweep *" $line] || [string match "sweep *: at least *" $line]} {
            continue
        }
        if {![regexp {^sweep (\S+) (\d+) slots(?:, (\d+) interleaved)?, draw (\d+): (\d+) per 1,000$} $line \
                  -> name size interleave draw rate]
                || $name ne $case_name} {
            puts "FAIL $key: unread line '$line'"
            set unread 1
            continue
        }
        set way [expr {$interleave eq "" ? 1 : $interleave}]
        if {[dict exists $rates $size $way/$draw]} {
            lappend repeated "$size slots, draw $draw"
        }
        dict set rates $size $way/$draw [list $draw $rate]
    }
    # Mixed jobs run two interleaves at every size
    set ways [expr {[string match *mixed-jobs $case_name] ? 2 : 1}]
    set expected [expected_sizes $case_name]
    set missing {}
    set short {}
    foreach size $expected {
        if {![dict exists $rates $size]} {
            lappend missing $size
            continue
        }
        set seen [dict get $rates $size]
        set kinds [lsort -unique [lmap entry [dict keys $seen] {lindex [split $entry /] 0}]]
        set complete [expr {[llength $kinds] == $ways}]
        foreach way $kinds {
            for {set draw 1} {$draw <= $draws} {incr draw} {
                if {![dict exists $seen $way/$draw]} {
                    set complete 0
                }
            }
        }
        if {!$complete || [dict size $seen] != $ways * $draws} {
            lappend short $size
        }
    }
    set extra {}
    foreach size [dict keys $rates] {
        if {[lsearch -exact -integer $expected $size] < 0} {
            lappend extra $size
        }
    }
    if {$unread || [llength $missing] != 0 || [llength $extra] != 0 || [llength $short] != 0
            || [llength $repeated] != 0} {
        if {[llength $missing] != 0} {
            puts "FAIL $key: [llength $missing] sizes not measured, first [lrange $missing 0 4]"
        }
        if {[llength $short] != 0} {
            puts "FAIL $key: [llength $short] sizes without $draws draws of each interleave, first [lrange $short 0 4]"
        }
        if {[llength $repeated] != 0} {
            puts "FAIL $key: bursts measured twice, first [join [lrange $repeated 0 2] {; }]"
        }
        if {[llength $extra] != 0} {
            puts "FAIL $key: sizes outside the sweep [lrange [lsort -integer $extra] 0 4]"
        }
        set status 1
        continue
    }

    # Least rate and where it occurs, over all draws, the first draw and the
    # first half of the draws
    set least 1000
    set first 1000
    set early 1000
    set middle 1000
    set at {}
    dict for {size seen} $rates {
        dict for {entry pair} $seen {
            lassign $pair draw rate
            if {$draw == 1 && $rate < $first} {
                set first $rate
            }
            if {$draw <= $quarter && $rate < $early} {
                set early $rate
            }
            if {$draw <= $half && $rate < $middle} {
                set middle $rate
            }
            if {$rate < $least} {
                set least $rate
                set at {}
            }
            if {$rate == $least && [lsearch -exact -integer $at $size] < 0} {
                lappend at $size
            }
        }
    }
    set at [lsort -integer $at]
    set where [join [lrange $at 0 5] ", "]
    if {[llength $at] > 6} {
        append where " and [expr {[llength $at] - 6}] more"
    }
    set bursts 0
    dict for {size seen} $rates {
        incr bursts [dict size $seen]
    }
    lappend rows [list $case_name [llength $expected] $bursts $least $first $early $middle $where]

    if {$least >= $goal} {
        puts "PASS $key: at least $least per 1,000 over [llength $expected] sizes and $draws draws ($bursts bursts)"
        if {[dict exists $listed $key]} {
            puts "FAIL $key meets $goal but is listed in $pending_file"
            set status 1
        }
    } else {
        puts "FAIL $key: $least per 1,000 at $where slots over $draws draws, at least $goal expected"
        if {![dict exists $listed $key]} {
            puts "FAIL $key is not in $pending_file"
            set status 1
        }
    }
}

# Report
set channel [open $report_file w]
puts $channel "$draws draws a size: the least rate over all draws, and over the first 1, $quarter and $half draws"
puts $channel [format "%-32s %5s %7s %5s %5s %5s %5s  %s" case sizes bursts least 1 $quarter $half "at slots"]
foreach row $rows {
    lassign $row case_name sizes bursts least first early middle where
    puts $channel [format "%-32s %5d %7d %5d %5d %5d %5d  %s" $case_name $sizes $bursts $least $first $early $middle \
                       $where]
}
close $channel

exit $status
