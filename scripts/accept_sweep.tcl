# ============================================================================
# accept_sweep.tcl
# Least acceptance rate per case over every burst size
# ============================================================================
#
# Usage: tclsh scripts/accept_sweep.tcl PENDING REPORT CASE LOG [CASE LOG ...]

set goal     990
set largest  240

lassign $argv pending_file report_file
set pairs [lrange $argv 2 end]
if {$pending_file eq "" || $report_file eq "" || [llength $pairs] == 0 || [llength $pairs] % 2 != 0} {
    puts "FAIL usage: accept_sweep.tcl PENDING REPORT CASE LOG \[CASE LOG ...\]"
    exit 1
}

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

foreach {case_name log} $pairs {
    set key accept-$case_name

    # Run outcome
    if {[catch {open $log} channel]} {
        puts "FAIL $key: no log $log"
        set status 1
        continue
    }
    set lines [split [read $channel] "\n"]
    close $channel
    set passed [expr {[lsearch -regexp $lines {^BENCH PASS$}] >= 0}]
    set failed [expr {[lsearch -regexp $lines {^BENCH FAIL}] >= 0}]
    set exited [expr {[lsearch -exact $lines "exit 0"] >= 0}]
    if {!$passed || $failed || !$exited} {
        puts "FAIL $key: the simulation did not pass ($log)"
        foreach line [lsearch -all -inline -regexp $lines {^BENCH FAIL|^exit }] {
            puts "  $line"
        }
        set status 1
        continue
    }

    # Rates by size
    set rates [dict create]
    set unread 0
    foreach line $lines {
        if {![string match "sweep *" $line] || [string match "sweep *: at least *" $line]} {
            continue
        }
        if {![regexp {^sweep (\S+) (\d+) slots(?:, \d+ interleaved)?: (\d+) per 1,000$} $line -> name size rate]
                || $name ne $case_name} {
            puts "FAIL $key: unread line '$line'"
            set unread 1
            continue
        }
        dict lappend rates $size $rate
    }
    set expected [expected_sizes $case_name]
    set missing {}
    foreach size $expected {
        if {![dict exists $rates $size]} {
            lappend missing $size
        }
    }
    set extra {}
    foreach size [dict keys $rates] {
        if {[lsearch -exact -integer $expected $size] < 0} {
            lappend extra $size
        }
    }
    if {$unread || [llength $missing] != 0 || [llength $extra] != 0} {
        if {[llength $missing] != 0} {
            puts "FAIL $key: [llength $missing] sizes not measured, first [lrange $missing 0 4]"
        }
        if {[llength $extra] != 0} {
            puts "FAIL $key: sizes outside the sweep [lrange [lsort -integer $extra] 0 4]"
        }
        set status 1
        continue
    }

    # Least rate and where it occurs
    set least 1000
    set at {}
    dict for {size values} $rates {
        foreach rate $values {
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
    dict for {size values} $rates {
        incr bursts [llength $values]
    }
    lappend rows [list $case_name [llength $expected] $bursts $least $where]

    if {$least >= $goal} {
        puts "PASS $key: at least $least per 1,000 over [llength $expected] sizes ($bursts bursts)"
        if {[dict exists $listed $key]} {
            puts "FAIL $key meets $goal but is listed in $pending_file"
            set status 1
        }
    } else {
        puts "FAIL $key: $least per 1,000 at $where slots, at least $goal expected"
        if {![dict exists $listed $key]} {
            puts "FAIL $key is not in $pending_file"
            set status 1
        }
    }
}

# Report
set channel [open $report_file w]
puts $channel [format "%-32s %6s %7s %6s  %s" case sizes bursts least "at slots"]
foreach row $rows {
    lassign $row case_name sizes bursts least where
    puts $channel [format "%-32s %6d %7d %6d  %s" $case_name $sizes $bursts $least $where]
}
close $channel

exit $status
