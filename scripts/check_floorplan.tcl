# ==============================================================================
# check_floorplan.tcl  Placed design against the floorplan and scan plan
# ==============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
source $flow_dir/netlist.tcl
source [file join [file dirname [file normalize [info script]]] pending.tcl]
set pending [pending_rows floorplan-check]
set listed  {}
load_stage detail_place

# An edit of the layout, applied first to show that a faulty one fails
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set failures 0

proc fail {text} {
    global failures
    puts "check_floorplan: FAIL $text"
    incr failures
}
proc um {value} {
    format %.2f [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# Cells, taps and macros over the core; placement leaves the clock tree and
# repair to come, so it may lie below the target but not above it
set used 0.0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set used [expr {$used + double([$box dx]) * [$box dy]}]
}
set util [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
puts [format "check_floorplan: utilization %.1f%%" $util]
if {$util > 100 * $utilization + 1.0 || $util < 100 * $utilization - 8.0} {
    set text [format "utilization %.1f%% is not near %.0f%%" $util [expr {100 * $utilization}]]
    set key [pending_row $pending floorplan-check utilization_pct]
    if {$key ne ""} {
        # A listed miss (scripts/pending.tcl)
        puts "check_floorplan: MISS $text, listed under $key: [dict get $pending $key]"
        lappend listed $key
    } else {
        fail $text
    }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set halo [expr {round($macro_halo * $dbu)}]
set least [expr {round(($tap_row_min + $macro_halo) * $dbu)}]
set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]
foreach macro $macros {
    set name [$macro getName]
    set box  [$macro getBBox]
    set orientation [$macro getOrient]
    if {$orientation ni {R0 MY}} {
        fail "macro $name is $orientation, not R0 or MY"
    }

    # Pins face their logic: the cells on the macro's nets lie on its pin side.
    # Clock, enable and other wide nets say nothing of the side and are skipped.
    set sum 0.0
    set count 0
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} continue
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $macro || [[$inst getMaster] isBlock]} continue
            set sum [expr {$sum + [[$inst getBBox] xCenter]}]
            incr count
        }
    }
    if {$count} {
        set side [expr {$sum / $count - [$box xCenter]}]
        if {($orientation eq "R0" && $side > [$box dx]) || ($orientation eq "MY" && $side < -[$box dx])} {
            fail "macro $name faces away from its logic ($orientation, logic at [um [expr {round($side)}]] um)"
        }
    }

    # Flush with the core edge, or a tap row and halo away from it
    foreach {edge gap} [list \
            west  [expr {[$box xMin] - [$core xMin]}] east  [expr {[$core xMax] - [$box xMax]}] \
            south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]] {
        if {$gap >= $row_height && $gap < $least} {
            fail "macro $name is [um $gap] um from the $edge edge, neither flush nor a tap row away"
        }
    }
}

# No cell in a halo
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            fail "cell [$inst getName] lies in the halo of [$macro getName]"
        }
    }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net  [$bterm getNet]
    set supply [expr {$net ne "NULL" && [$net getSigType] in {POWER GROUND}}]
    set wanted ""
    foreach edge {west east north south} {
        foreach group $pin_groups($edge) {
            if {[string match "${group}*" $name] && ([string index $group end] eq "_" || [regexp "^${group}(\\\[\[0-9\]+\\\])?\$" $name])} {
                set wanted $edge
            }
        }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                if {$layer ne "M9"} {
                    fail "supply pin $name on $layer, not M9"
                }
                continue
            }
            set edge ""
            if {[$box xMin] == [$die xMin]} { set edge west }
            if {[$box xMax] == [$die xMax]} { set edge east }
            if {[$box yMax] == [$die yMax]} { set edge north }
            if {[$box yMin] == [$die yMin]} { set edge south }
            if {$wanted eq "" || $edge ne $wanted} {
                fail "pin $name on the '$edge' edge, expected '$wanted'"
            } elseif {$layer ni $pin_layers($edge)} {
                fail "pin $name on $layer, expected one of $pin_layers($edge)"
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

# Signals stop at M7, and M8 and M9 carry only the supplies
if {$signal_layers ne "M2-M7" && ![string match *-M7 $signal_layers]} {
    fail "signal layers are $signal_layers, not up to M7"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[$shape isVia]} continue
            if {[[$shape getTechLayer] getName] in {M8 M9}} {
                fail "signal net [$net getName] has wire on [[$shape getTechLayer] getName]"
                break
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Each chain is followed from its scan_in port through SI pins to scan_out,
# across the buffers and inverters that repair may have put on its nets,
# clock inverters among them (repair put a CKINVDCx20 on a chain's link).
# A link from a flop whose output also drives a wide repair tree can lie
# deep in that tree: up to 16 levels are searched.
proc reached {net} {
    set pins {}
    set ports {}
    set front [list $net]
    for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
        set next {}
        foreach wire $front {
            foreach bterm [$wire getBTerms] {
                lappend ports [$bterm getName]
            }
            foreach iterm [$wire getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend pins $inst
                } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                    set out [[$inst findITerm Y] getNet]
                    if {$out ne "NULL"} {
                        lappend next $out
                    }
                }
            }
        }
        set front $next
    }
    list $pins $ports
}

set chained {}
set lengths {}
dict for {clock chains} $scan_chains {
    foreach chain $chains {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set clocks {}
        set ended 0
        while {$net ne "NULL"} {
            lassign [reached $net] pins ports
            if {"scan_out\[$chain\]" in $ports} {
                set ended 1
            }
            if {[llength $pins] != 1 || [dict exists $chained [lindex $pins 0]]} break
            set flop [lindex $pins 0]
            dict set chained $flop 1
            dict set clocks [clock_root [$flop findITerm CLK]] 1
            incr length
            set net [[$flop findITerm QN] getNet]
        }
        if {!$ended} {
            fail "chain $chain does not reach scan_out\[$chain\]"
        }
        if {[dict keys $clocks] ne [list $clock]} {
            fail "chain $chain holds clocks [dict keys $clocks], expected $clock"
        }
        dict lappend lengths $clock $length
        puts "check_floorplan: chain $chain on $clock, $length flops"
    }
}
dict for {clock counts} $lengths {
    if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
        fail "chains on $clock are unbalanced: $counts"
    }
}
if {[llength [dict values $scan_chains]] == 0 || [llength [concat {*}[dict values $scan_chains]]] != 8} {
    fail "the plan has [llength [concat {*}[dict values $scan_chains]]] chains, not 8"
}
set loose 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained $inst]} {
        incr loose
    }
}
if {$loose} {
    fail "$loose scan flops are in no chain"
}

foreach key [pending_unused $pending] {
    fail "nothing fails under the pending row $key of $pending_path; remove it"
}
if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
if {[llength $listed]} {
    puts "check_floorplan: OPEN, listed misses: [llength $listed]"
} else {
    puts "check_floorplan: PASS"
}
