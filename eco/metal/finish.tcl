# ==============================================================================
# finish.tcl  Metal revision's database, checks and timing
# ==============================================================================

source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow settings.tcl]

set report_dir $out_dir/reports
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Database from the spliced DEF, which stays as it is
# ------------------------------------------------------------------------------

set start [clock seconds]
set_thread_count 4
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $out_dir/6_final.def
set block [ord::get_db_block]

check_placement -verbose -report_file_name $report_dir/metal_placement.rpt
detailed_route -check_only -output_drc $report_dir/metal_drc.rpt
set violations [detailed_route_num_drvs]
set antennas   [check_antennas -report_file $report_dir/metal_antenna.rpt]
run_hook wiring_check
puts "finish: $violations router violations, $antennas antenna violations, $faults wiring faults"
if {$violations || $faults} {
    error "finish: $violations router violations and $faults wiring faults"
}

write_db      $out_dir/6_final.odb
write_verilog -remove_cells [get_lib_cells $filler_cells] $out_dir/6_final.v

# ------------------------------------------------------------------------------
# Timing at the ECO's targets
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] scenes.tcl]
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/6_final.spef
read_spef  $out_dir/6_final.spef

report_scenes $report_dir/metal_slack.rpt

# Endpoints that the patch changed, after
set channel [open $out_dir/patches.txt]
set table [open $report_dir/metal_endpoints.rpt w]
puts $table [format "%-44s %10s %10s" endpoint setup_ss hold_ff]
foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] ne "changed"} continue
    regsub {^register:} [lindex $line 1] {} pin
    set setup [get_property [lindex [find_timing_paths -to [get_pins $pin] -path_delay max -scenes func_slow] 0] slack]
    set hold  [get_property [lindex [find_timing_paths -to [get_pins $pin] -path_delay min -scenes func_fast] 0] slack]
    puts $table [format "%-44s %10.1f %10.1f" $pin $setup $hold]
}
close $channel
close $table
puts [exec cat $report_dir/metal_endpoints.rpt]

# Hold at FF in both modes, and slew at SS, before sign-off
report_checks -path_delay min -scenes {func_fast shift_fast} -group_path_count 10 -digits 1 \
    > $report_dir/metal_hold_fast.rpt
report_check_types -max_slew -scenes {func_slow shift_slow} -violators -digits 1 > $report_dir/metal_slew.rpt
puts "finish: done in [expr {[clock seconds] - $start}] s"
