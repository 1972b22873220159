# ==============================================================================
# finish.tcl  Fillers, final checks and hand-off views
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
load_stage electrical
set ::clock_tree_built 1
read_scene_views

set report_dir $out_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $report_dir/final_placement.rpt

# ------------------------------------------------------------------------------
# Final checks
# ------------------------------------------------------------------------------

detailed_route -check_only -output_drc $report_dir/final_drc.rpt
set violations [detailed_route_num_drvs]
set antennas   [check_antennas -report_file $report_dir/final_antenna.rpt]
run_hook wiring_check
puts "finish: $violations router violations, $antennas antenna violations, $faults wiring faults"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
save_stage finish
write_db      $out_dir/6_final.odb
write_def     $out_dir/6_final.def
write_verilog -remove_cells [get_lib_cells $filler_cells] $out_dir/6_final.v

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

# The extracted parasitics reach every scene only when read back from SPEF
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/6_final.spef
read_spef  $out_dir/6_final.spef
report_scenes $report_dir/final_slack.rpt

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -digits 1 > $report_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_drv.rpt
report_clock_skew -digits 1 > $report_dir/final_skew.rpt
report_clock_latency -digits 1 > $report_dir/final_latency.rpt
report_wire_length -summary > $report_dir/final_wire_length.rpt

# Slowest clock pin edge at the slow corner, which bounds the typical one
set worst_slew 0.0
set worst_pin  ""
foreach pin [all_registers -clock_pins] {
    sta::with_output_to_variable text {
        report_slews -scenes func_slow -digits 2 $pin
    }
    foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
        if {$value > $worst_slew} {
            set worst_slew $value
            set worst_pin  [get_full_name $pin]
        }
    }
}

# Cells, area and hold cells. Delay cells are barred outside hold repair, so
# every one counts, with the buffers that hold repair added.
set hold_names {}
foreach file [list $report_dir/cts_hold_cells.txt $report_dir/route_hold_cells.txt] {
    if {![file exists $file]} continue
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[llength $line]} {
            dict set hold_names [lindex $line 0] 1
        }
    }
    close $channel
}
set cells      0
set cell_area  0.0
set hold_area  0.0
set macro_area 0.0
set tap_area   0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match FILLER* [$master getName]]} continue
    if {[string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    set hold_cell [expr {[dict exists $hold_names [$inst getName]]}]
    foreach pattern $hold_cells {
        if {[string match $pattern [$master getName]]} {
            set hold_cell 1
        }
    }
    if {$hold_cell} {
        set hold_area [expr {$hold_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set summary [open $report_dir/final_summary.rpt w]
puts $summary [format "placed_cells            %10d" $cells]
puts $summary [format "cell_area_um2           %10.1f" $cell_area]
puts $summary [format "tap_area_um2            %10.1f" $tap_area]
puts $summary [format "macro_area_um2          %10.1f" $macro_area]
puts $summary [format "utilization_pct         %10.1f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $summary [format "hold_cell_area_um2      %10.1f" $hold_area]
puts $summary [format "hold_cell_share_pct     %10.2f" [expr {100.0 * $hold_area / $cell_area}]]
puts $summary [format "clock_pin_slew_ss_ps    %10.1f" $worst_slew]
puts $summary [format "router_violations       %10d" $violations]
puts $summary [format "antenna_violations      %10d" $antennas]
puts $summary [format "wiring_faults           %10d" $faults]
close $summary
puts [exec cat $report_dir/final_summary.rpt]
puts "finish: slowest clock pin edge at the slow corner on $worst_pin"
puts [exec cat $report_dir/final_skew.rpt]
