# ==============================================================================
# check_targets.tcl  Routed design against the area, Vt and ECO targets
# ==============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
source [file join [file dirname [file normalize [info script]]] pending.tcl]

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set database_path [setting TARGETS_DATABASE $out_dir/6_final.odb]
# The make target that runs the check, which names its rows in the pending list
set targets_check [setting TARGETS_CHECK targets]
set pending       [pending_rows $targets_check]
set flow_report   [setting TARGETS_REPORTS  $out_dir/reports]
set result        [setting TARGETS_RESULT   $out_dir/reports/targets.rpt]

set utilization_tolerance 1.0
set slvt_limit            32.0
# Rise of the hold uncertainty and the transition limit in the ECO
set hold_raise            5.0
set slew_limit            120.0
set eco_cell_limit        1000

# ------------------------------------------------------------------------------
# Rows of the report
# ------------------------------------------------------------------------------

set rows     {}
set failures 0

# A failed figure that a row of the pending list names is a listed miss: it
# is printed as MISS and leaves the check OPEN, not failed (scripts/pending.tcl)
set listed  {}
proc record {figure value limit pass} {
    global rows failures listed pending targets_check
    if {$pass} {
        set verdict PASS
    } elseif {[set key [pending_row $pending $targets_check $figure]] ne ""} {
        set verdict MISS
        lappend listed "$figure under $key"
    } else {
        set verdict FAIL
        incr failures
    }
    lappend rows [list $figure $value $limit $verdict]
    puts "check_targets: $verdict $figure $value"
}

# A figure that cannot be computed is a failure, never a zero
proc missing {figures reason} {
    global rows failures
    foreach figure $figures {
        lappend rows [list $figure - - FAIL]
        incr failures
    }
    puts "check_targets: FAIL $figures not computed: $reason"
}

# ------------------------------------------------------------------------------
# Database and timing
# ------------------------------------------------------------------------------

set start [clock seconds]
set_thread_count 4
if {![file exists $database_path]} {
    puts "check_targets: FAIL no database $database_path"
    exit 1
}
read_db $database_path

# An edit of the database, applied first to show that a faulty one fails
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}

set ::clock_tree_built 1
read_scene_views

# Extracted parasitics reach the timer through a SPEF file, deleted once read
file mkdir [file dirname $result]
set spef [file rootname $result].spef
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
file delete $spef

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Cell areas
# ------------------------------------------------------------------------------

proc area {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Hold repair lists the buffers that it added, one instance and master a line
set hold_names   {}
set hold_removed 0
set hold_problem ""
foreach file [list $flow_report/cts_hold_cells.txt $flow_report/route_hold_cells.txt] {
    if {![file exists $file]} {
        set hold_problem "no hold cell list $file"
        break
    }
    set channel [open $file]
    set number 0
    foreach line [split [read $channel] "\n"] {
        incr number
        if {[string trim $line] eq ""} continue
        if {[catch {llength $line} fields] || $fields != 2} {
            set hold_problem "line $number of $file is not an instance and a master: $line"
            break
        }
        dict set hold_names [lindex $line 0] 1
    }
    close $channel
    if {$hold_problem ne ""} break
}

# Hold cells of the tree stage that setup repair removed later
set removed_list $flow_report/route_hold_removed.txt
if {$hold_problem eq "" && ![file exists $removed_list]} {
    set hold_problem "no list of removed hold cells $removed_list"
} elseif {$hold_problem eq ""} {
    set channel [open $removed_list]
    foreach line [split [read $channel] "\n"] {
        if {[llength $line] && [dict exists $hold_names [lindex $line 0]]} {
            incr hold_removed
        }
    }
    close $channel
}

set cells         0
set slvt_cells    0
set cell_area     0.0
set tap_area      0.0
set macro_area    0.0
set hold_count    0
set hold_area     0.0
set spare_cells   0
set spare_area    0.0
set spare_groups  {}
set placed_cells  {}
set found_names   {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set type   [$master getType]
    if {$type eq "CORE_SPACER"} continue
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area $master]}]
        continue
    }
    if {$type eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + [area $master]}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [area $master]}]
    set box [$inst getBBox]
    set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> group]} {
        incr spare_cells
        set spare_area [expr {$spare_area + [area $master]}]
        dict lappend spare_groups $group $centre
    } else {
        lappend placed_cells $centre
    }
    if {[string match *_SL $name]} {
        incr slvt_cells
    }

    # Every delay cell counts as a hold cell, listed or not
    set hold [dict exists $hold_names [$inst getName]]
    if {$hold} {
        dict set found_names [$inst getName] 1
    }
    foreach pattern $hold_cells {
        if {[string match $pattern $name]} {
            set hold 1
        }
    }
    if {$hold} {
        incr hold_count
        set hold_area [expr {$hold_area + [area $master]}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

if {$cells == 0 || $core_area <= 0} {
    missing {utilization_pct slvt_cells_pct hold_cell_area_pct} "no standard cells or no core in $database_path"
} else {
    set utilization_pct [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
    set target [expr {100.0 * $utilization}]
    record core_area_um2      [format %.1f $core_area]  -  1
    record cell_area_um2      [format %.1f $cell_area]  -  1
    record tap_area_um2       [format %.1f $tap_area]   -  1
    record macro_area_um2     [format %.1f $macro_area] -  1
    record utilization_pct    [format %.2f $utilization_pct] \
        [format "%.0f +- %.0f" $target $utilization_tolerance] \
        [expr {abs($utilization_pct - $target) <= $utilization_tolerance}]

    set slvt_pct [expr {100.0 * $slvt_cells / $cells}]
    record standard_cells     $cells      -  1
    # Spares serve no function until a metal change uses them, so the count
    # compared with the size estimate leaves them out
    record function_cells     [expr {$cells - $spare_cells}] -  1
    record spare_cells        $spare_cells -  1
    record spare_groups       [dict size $spare_groups] -  1
    set spare_pct [expr {100.0 * $spare_area / $cell_area}]
    record spare_area_um2     [format %.1f $spare_area] -  1
    record spare_area_pct     [format %.2f $spare_pct] "1 to 2" [expr {$spare_pct >= 1.0 && $spare_pct <= 2.0}]
    if {[dict size $spare_groups]} {
        set centres {}
        dict for {group members} $spare_groups {
            set x 0
            set y 0
            foreach member $members {
                incr x [lindex $member 0]
                incr y [lindex $member 1]
            }
            lappend centres [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
        }
        set farthest 0
        foreach cell $placed_cells {
            lassign $cell x y
            set nearest [expr {1 << 40}]
            foreach {group_x group_y} $centres {
                set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
                if {$distance < $nearest} {
                    set nearest $distance
                }
            }
            if {$nearest > $farthest} {
                set farthest $nearest
            }
        }
        record spare_distance_um  [format %.1f [expr {double($farthest) / $dbu}]] -  1
    }
    record slvt_cells         $slvt_cells -  1
    record slvt_cells_pct     [format %.2f $slvt_pct] [format "<= %.0f" $slvt_limit] \
        [expr {$slvt_pct <= $slvt_limit}]

    if {$hold_problem ne ""} {
        missing {hold_cells hold_cell_area_pct} $hold_problem
    } else {
        set hold_pct [expr {100.0 * $hold_area / $cell_area}]
        # A listed name that the database lacks, and that no repair removed,
        # means lists of another run
        set absent [expr {[dict size $hold_names] - [dict size $found_names] - $hold_removed}]
        record hold_cells_removed $hold_removed -  1
        record hold_cells_listed  [dict size $hold_names] -  1
        record hold_listed_absent $absent 0 [expr {$absent == 0}]
        record hold_cells         $hold_count -  1
        record hold_cell_area_um2 [format %.1f $hold_area] -  1
        record hold_cell_area_pct [format %.2f $hold_pct] [format "< %.0f" $hold_area_limit] \
            [expr {$hold_pct < $hold_area_limit}]
    }
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# Registers that a port reaches, or that reach a port, through logic alone.
# Macros and clock gates are no sinks of the tree and are left out.
set ports    [get_ports {req_* seg_* fab_*}]
set reached  [concat [get_fanout -from $ports -endpoints_only] [get_fanin -to $ports -startpoints_only]]
set flops    {}
foreach cell [all_registers -edge_triggered -cells] {
    dict set flops [get_full_name $cell] 1
}
set port_clock_pins {}
foreach pin $reached {
    if {[get_property $pin is_port]} continue
    set cell [get_property $pin instance]
    set name [get_full_name $cell]
    if {![dict exists $flops $name] || [get_property $cell is_macro]} continue
    set gate 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        if {[get_property $out is_clock]} {
            set gate 1
        }
    }
    if {$gate} continue
    foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
        dict set port_clock_pins [get_full_name $clock_pin] $clock_pin
    }
}

# Latency of the rising edge, midway between early and late, at each corner
set latencies {}
set unread {}
foreach {corner scene} {ss func_slow ff func_fast} {
    dict for {name pin} $port_clock_pins {
        with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
        if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
            lappend unread $name
            continue
        }
        dict lappend latencies [list $clock $corner] [expr {($early + $late) / 2.0}]
    }
}
if {[llength $unread]} {
    missing port_register_latency "no rising clock arrival at [llength $unread] port registers, first [lindex $unread 0]"
}
foreach clock {clk clk_fab} {
    if {![dict exists $latencies [list $clock ss]] || ![dict exists $latencies [list $clock ff]]} {
        missing [list ${clock}_ss_insertion_ps ${clock}_ss_skew_ps ${clock}_ff_insertion_ps ${clock}_ff_skew_ps] \
            "no port register on $clock"
        continue
    }
    record ${clock}_port_registers [llength [dict get $latencies [list $clock ss]]] - 1
    foreach corner {ss ff} {
        set values [dict get $latencies [list $clock $corner]]
        set least  [tcl::mathfunc::min {*}$values]
        set most   [tcl::mathfunc::max {*}$values]
        set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        record ${clock}_${corner}_insertion_ps [format %.1f $mean]  -  1
        record ${clock}_${corner}_earliest_ps  [format %.1f $least] -  1
        record ${clock}_${corner}_latest_ps    [format %.1f $most]  -  1
        record ${clock}_${corner}_skew_ps      [format %.1f [expr {$most - $least}]] -  1
    }
}

# ------------------------------------------------------------------------------
# ECO exposure
# ------------------------------------------------------------------------------

# Endpoints that the raised hold uncertainty fails, in any mode and corner
set exposed {}
set exposure_known 1
foreach scene [sta::scenes] {
    set scene_name [$scene name]
    if {![llength [find_timing_paths -path_delay min -scenes $scene_name]]} {
        missing hold_exposed_$scene_name "no hold check timed in $scene_name"
        set exposure_known 0
        continue
    }
    set count 0
    foreach end [find_timing_paths -path_delay min -scenes $scene_name -slack_max $hold_raise \
            -group_path_count 1000000 -endpoint_path_count 1] {
        if {[get_property $end slack] < $hold_raise} {
            dict set exposed [get_full_name [get_property $end endpoint]] 1
            incr count
        }
    }
    record hold_exposed_$scene_name $count - 1
}
record hold_exposed_endpoints [dict size $exposed] - 1

# Nets with a pin above the ECO's transition limit at any corner. Both modes
# hold the scan ports constant, which hides the scan enable tree that sign-off
# times, so they are freed here: held, the count of run 33 was 4 nets where
# the ECO script counted 49 at SS.
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en scan_mode}]
}
set_scene func_slow
set slow_nets {}
set timed_pins 0
foreach pin [concat [get_pins */*] [get_ports *]] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    incr timed_pins
    if {$slew <= $slew_limit} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
        dict set slow_nets [get_full_name $net] 1
    }
}
if {$timed_pins} {
    record slow_nets [dict size $slow_nets] - 1
} else {
    missing slow_nets "no pin has a slew"
    set exposure_known 0
}

# Predicted ECO cells: one hold buffer for each exposed endpoint plus one
# resized or added cell for each slow net
set eco_cells [expr {[dict size $exposed] + [dict size $slow_nets]}]
if {$exposure_known} {
    record eco_cells_predicted $eco_cells "<= $eco_cell_limit" [expr {$eco_cells <= $eco_cell_limit}]
} else {
    missing eco_cells_predicted "the exposure is incomplete"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set channel [open $result w]
puts $channel "# $database_path"
puts $channel [format "%-28s %12s %12s  %s" figure value limit result]
foreach row $rows {
    puts $channel [format "%-28s %12s %12s  %s" {*}$row]
}
close $channel
puts [exec cat $result]
puts "check_targets: [expr {[clock seconds] - $start}] s"

foreach key [pending_unused $pending] {
    puts "check_targets: FAIL nothing fails under the pending row $key of $pending_path; remove it"
    incr failures
}
foreach miss $listed {
    puts "check_targets: listed miss $miss: [dict get $pending [lindex $miss end]]"
}
if {$failures} {
    puts "check_targets: $failures failures"
    exit 1
}
if {[llength $listed]} {
    puts "check_targets: OPEN, listed misses: [llength $listed]"
} else {
    puts "check_targets: PASS"
}
