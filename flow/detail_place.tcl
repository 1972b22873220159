# ==============================================================================
# detail_place.tcl  Repair, legalization and placed timing
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
load_stage scan_stitch
read_timing_views
read_mode func

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

set report_dir $out_dir/reports
file mkdir $report_dir

# Failing endpoints by unit, the first level of the instance name
proc report_units {file} {
    sta::with_output_to_variable found {
        report_checks -path_delay max -format end -slack_max 0 -group_path_count 100000 -digits 1
    }
    set worst {}
    set count {}
    foreach line [split $found "\n"] {
        if {![regexp {^(\S+)\s.*\s(-[0-9.]+)\s+\(VIOLATED\)} $line -> endpoint slack]} continue
        set unit [lindex [split $endpoint ./] 0]
        if {![string match u_* $unit]} {
            set unit top
        }
        dict incr count $unit
        if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
            dict set worst $unit $slack
        }
    }
    set summary [open $file w]
    puts $summary [format "%-22s %10s %12s" unit endpoints worst_ps]
    foreach unit [lsort [dict keys $worst]] {
        puts $summary [format "%-22s %10d %12.1f" $unit [dict get $count $unit] [dict get $worst $unit]]
    }
    close $summary
    puts [exec cat $file]
}

# ------------------------------------------------------------------------------
# Electrical repair and legalization
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

set_placement_padding -global -left $place_pad -right $place_pad
detailed_placement

# Timing as the logic gives it, before any timing repair
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 30 -fields {slew cap fanout} -digits 1 \
    > $report_dir/placed_setup_unrepaired.rpt
report_wns -digits 1
report_tns -digits 1
report_units $report_dir/placed_units_unrepaired.rpt

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Logic and pins stay as synthesized, so that equivalence holds by sizes and
# buffers alone. The price of area is raised because the stock one stopped
# 70 ps short on paths that a few more buffers closed.
set_opt_config -area_per_period $area_per_period
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 30 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/placed_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/placed_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $report_dir/placed_drv.rpt
report_design_area > $report_dir/placed_area.rpt
report_wns -digits 1
report_tns -digits 1
report_design_area
report_units $report_dir/placed_units.rpt

write_def $out_dir/3_place.def
save_stage detail_place
