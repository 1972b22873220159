# ==============================================================================
# global_route.tcl  Global route and repair on its wires
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
load_stage cts
set ::clock_tree_built 1
read_scene_views

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

set report_dir $out_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# The router goes on past gcell edges that are over their adjusted capacity
# but still have free tracks, so the overflow is counted from its report.
# Nets are routed without regard to slack: routed by slack, the critical nets
# kept their shortest routes through the few full edges, and 4 to 6 edges
# stayed over capacity (runs 18 to 20) where 2 did without (run 22).
global_route -verbose -critical_nets_percentage 0 \
    -congestion_iterations $route_congestion_passes \
    -congestion_report_file $report_dir/route_congestion.rpt \
    -guide_file $out_dir/route_guides.txt

set channel [open $report_dir/route_congestion.rpt]
set overflow [regexp -all {violation type} [read $channel]]
close $channel
puts "global_route: $overflow gcell edges over capacity after global routing"

estimate_parasitics -global_routing
report_scenes $report_dir/route_global_slack.rpt

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap

# Hold cells are freed for the rest of the stage, whose repairs alone use them
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
set hold_list [open $report_dir/route_hold_cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        puts $hold_list "[$inst getName] [[$inst getMaster] getName]"
    }
}
close $hold_list

detailed_placement
optimize_mirroring
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
report_scenes $report_dir/route_repaired_slack.rpt

# ------------------------------------------------------------------------------
# Overflow after repair
# ------------------------------------------------------------------------------

# The incremental route has no report of its own, so the repaired design is
# routed again in full. Detailed routing refuses a design with overflow.
global_route -allow_congestion -congestion_iterations $route_congestion_passes \
    -congestion_report_file $report_dir/global_route_congestion.rpt
set channel [open $report_dir/global_route_congestion.rpt]
set overflow [regexp -all {violation type} [read $channel]]
close $channel
set channel [open $report_dir/global_route_overflow.rpt w]
puts $channel "overflow_gcell_edges $overflow"
close $channel
puts "global_route: $overflow gcell edges over capacity after repair"

set antennas [check_antennas -report_file $report_dir/route_antenna_global.rpt]
puts "global_route: $antennas antenna violations on global routes"

write_def $out_dir/5_global_route.def
save_stage global_route
