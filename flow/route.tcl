# ==============================================================================
# route.tcl  Detailed route and repair on extracted wires
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
load_stage global_route
set ::clock_tree_built 1
read_scene_views

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

set report_dir $out_dir/reports
set block [ord::get_db_block]

# No detailed routing over a global route with overflow
set channel [open $report_dir/global_route_overflow.rpt]
set overflow [lindex [read $channel] 1]
close $channel
if {$overflow > $route_overflow_allowed} {
    error "route: $overflow gcell edges over capacity after global routing, $route_overflow_allowed allowed"
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route \
    -output_drc $report_dir/route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1] \
    -verbose 1

set antennas [check_antennas -report_file $report_dir/route_antenna.rpt]
puts "route: $antennas antenna violations after detailed routing"

# ------------------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------------------

run_hook routed_repair

detailed_route -check_only -output_drc $report_dir/route_drc.rpt
puts "route: [detailed_route_num_drvs] router violations"
report_scenes $report_dir/route_slack.rpt

write_def $out_dir/5_route.def
save_stage route
