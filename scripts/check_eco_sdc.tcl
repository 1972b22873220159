# ==============================================================================
# check_eco_sdc.tcl  ECO constraints against the base's, as read
# ==============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set database_path   [setting CHECK_DATABASE  build/mkr/6_final.odb]
set written_dir     [setting CHECK_OUT       build/mkr_eco/reports/sdc_check]
set eco_sdc(func)   [setting CHECK_FUNC_SDC  eco/mkr_eco_func.sdc]
set eco_sdc(shift)  [setting CHECK_SHIFT_SDC eco/mkr_eco_shift.sdc]
set base_sdc(func)  constraints/mkr_func.sdc
set base_sdc(shift) constraints/mkr_shift.sdc

set hold_uncertainty 10.0
set max_transition   120.0

set failures 0
proc fail {text} {
    global failures
    incr failures
    puts "check_eco_sdc: FAIL $text"
}

# Lines as written by the timer, comments dropped and continued lines joined
proc written_lines {file} {
    set channel [open $file]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    set lines {}
    foreach line [split $text "\n"] {
        set line [regsub -all {\s+} [string trim $line] " "]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend lines $line
    }
    return $lines
}

# ------------------------------------------------------------------------------
# Both revisions' constraints, read and written again by the timer
# ------------------------------------------------------------------------------

if {![file exists $database_path]} {
    puts "check_eco_sdc: FAIL no database $database_path"
    exit 1
}
set_thread_count 4
read_db $database_path
set ::clock_tree_built 1
read_timing_views
file mkdir $written_dir

foreach mode {func shift} {
    foreach revision {base eco} {
        set sdc [set ${revision}_sdc($mode)]
        if {![file exists $sdc]} {
            fail "no constraints $sdc"
            continue
        }
        read_sdc -mode ${revision}_$mode $sdc
        write_sdc -mode ${revision}_$mode $written_dir/${revision}_$mode.sdc
    }
}
if {$failures} {
    exit 1
}

# ------------------------------------------------------------------------------
# The two ECO values, and every other line equal
# ------------------------------------------------------------------------------

set hold_pattern       {^set_clock_uncertainty -hold (\S+) (.+)$}
set transition_pattern {^set_max_transition (\S+) \[current_design\]$}

foreach mode {func shift} {
    set compared {}
    foreach revision {base eco} {
        set lines [written_lines $written_dir/${revision}_$mode.sdc]
        set clocks {}
        set held   {}
        set limits {}
        set kept   {}
        foreach line $lines {
            if {[regexp {^create_clock -name (\S+)} $line -> clock]} {
                lappend clocks $clock
            }
            if {[regexp $hold_pattern $line -> value clock]} {
                dict set held $clock $value
                lappend kept "set_clock_uncertainty -hold VALUE $clock"
            } elseif {[regexp $transition_pattern $line -> value]} {
                lappend limits $value
                lappend kept "set_max_transition VALUE \[current_design\]"
            } else {
                lappend kept $line
            }
        }
        if {![llength $clocks]} {
            fail "$mode: no clock in the $revision constraints as read"
        }
        puts "check_eco_sdc: $mode $revision: [llength $lines] lines, hold uncertainty [dict values $held], max transition $limits"
        dict set compared $revision $kept

        if {$revision ne "eco"} continue
        foreach clock $clocks {
            if {![dict exists $held $clock]} {
                fail "$mode: clock $clock has no hold uncertainty"
            } elseif {abs([dict get $held $clock] - $hold_uncertainty) > 1e-6} {
                fail "$mode: hold uncertainty of $clock is [dict get $held $clock] ps, not $hold_uncertainty"
            }
        }
        if {[llength $limits] != 1} {
            fail "$mode: [llength $limits] maximum transitions on the design, not one"
        } elseif {abs([lindex $limits 0] - $max_transition) > 1e-6} {
            fail "$mode: maximum transition is [lindex $limits 0] ps, not $max_transition"
        }
    }

    # Lines that one revision has more often than the other
    set counts {}
    foreach revision {base eco} {
        foreach line [dict get $compared $revision] {
            dict update counts $line count {
                if {![info exists count]} {
                    set count {0 0}
                }
                lset count [expr {$revision eq "eco"}] [expr {[lindex $count [expr {$revision eq "eco"}]] + 1}]
            }
        }
    }
    set differing 0
    dict for {line count} $counts {
        lassign $count base eco
        if {$base == $eco} continue
        incr differing
        if {$differing <= 10} {
            puts "check_eco_sdc: $mode: base $base, eco $eco times: $line"
        }
    }
    if {$differing} {
        fail "$mode: $differing lines differ from the base beyond the two ECO values"
    }
}

if {$failures} {
    puts "check_eco_sdc: FAIL $failures faults"
    exit 1
}
puts "check_eco_sdc: PASS"
