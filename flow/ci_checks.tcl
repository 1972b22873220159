# ==============================================================================
# ci_checks.tcl  Constraint, macro and supply checks on the placed design
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
load_stage detail_place
read_timing_views
set_routing_layers -signal $signal_layers -clock $clock_layers

set failures 0
proc fail {text} {
    global failures
    puts "ci_checks: FAIL $text"
    incr failures
}

# ------------------------------------------------------------------------------
# Constraints in each mode
# ------------------------------------------------------------------------------

# Names that match nothing are warned about while the file is read, and the
# make target fails on those lines of this log.
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
puts "ci_checks: reading mode $mode"
read_mode $mode
estimate_parasitics -placement
sta::with_output_to_variable found {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
if {[string trim $found] ne ""} {
    fail "check_setup in $mode:\n$found"
}
puts "ci_checks: $mode worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box  [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
sta::with_output_to_variable found { check_placement -verbose }
if {[regexp -nocase {violation|error|fail} $found]} {
    fail "check_placement:\n$found"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open
        }
    }
}
if {$open} {
    fail "$open supply pins are unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} result]} {
        fail "power grid of $net: $result"
    }
}

if {$failures} {
    puts "ci_checks: $failures failures"
    exit 1
}
puts "ci_checks: PASS"
