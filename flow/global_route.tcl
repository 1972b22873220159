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
# but still have free tracks, so the overflow is counted from the congestion
# markers that it stores in the database. A route that stores none leaves the
# markers of the route before it in place and writes those into its own
# report: the last route of run 32 stored none, and its report held the one
# edge of the first route. The markers are therefore cleared before each route
# and counted from the database after it.
proc clear_route_markers {report} {
    foreach category [[ord::get_db_block] getMarkerCategories] {
        if {[$category getName] eq "Global route"} {
            odb::dbMarkerCategory_destroy $category
        }
    }
    file delete -force $report
}

proc route_markers {} {
    set count 0
    foreach category [[ord::get_db_block] getMarkerCategories] {
        if {[$category getName] eq "Global route"} {
            set count [$category getMarkerCount]
        }
    }
    return $count
}

# Nets are routed without regard to slack: routed by slack, the critical nets
# kept their shortest routes through the few full edges, and 4 to 6 edges
# stayed over capacity (runs 18 to 20) where 2 did without (run 22).
clear_route_markers $report_dir/route_congestion.rpt
global_route -verbose -critical_nets_percentage 0 \
    -congestion_iterations $route_congestion_passes \
    -congestion_report_file $report_dir/route_congestion.rpt \
    -guide_file $out_dir/route_guides.txt

set overflow [route_markers]
puts "global_route: $overflow gcell edges over capacity after global routing"

estimate_parasitics -global_routing
report_scenes $report_dir/route_global_slack.rpt

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap

# Setup repair may remove a hold cell of the tree stage that lies on a late
# path. Those are listed, so that the hold lists stay complete.
set removed [open $report_dir/route_hold_removed.txt w]
set channel [open $report_dir/cts_hold_cells.txt]
foreach line [split [read $channel] "\n"] {
    if {[llength $line] && [$block findInst [lindex $line 0]] eq "NULL"} {
        puts $removed $line
    }
}
close $channel
close $removed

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
clear_route_markers $report_dir/global_route_congestion.rpt
global_route -allow_congestion -congestion_iterations $route_congestion_passes \
    -congestion_report_file $report_dir/global_route_congestion.rpt
set overflow [route_markers]
# The router writes no report without markers; the congestion map reads one
if {![file exists $report_dir/global_route_congestion.rpt]} {
    if {$overflow} {
        error "global_route: $overflow markers and no congestion report"
    }
    set channel [open $report_dir/global_route_congestion.rpt w]
    puts $channel "no gcell edge over capacity"
    close $channel
}
set channel [open $report_dir/global_route_overflow.rpt w]
puts $channel "overflow_gcell_edges $overflow"
close $channel
puts "global_route: $overflow gcell edges over capacity after repair"

# ------------------------------------------------------------------------------
# Gcell usage
# ------------------------------------------------------------------------------

# The gcell grid counts tracks taken by blockages and by the layer adjustments
# as used. The segments give the wires alone, so the congestion map can tell
# the two apart.
write_global_route_segments $report_dir/global_route_segments.txt

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "global_route: the route left no gcell grid"
}
set tech [ord::get_db_tech]
lassign [split $signal_layers -] bottom_layer top_layer
set grid_layers {}
for {set level [[$tech findLayer $bottom_layer] getRoutingLevel]} \
    {$level <= [[$tech findLayer $top_layer] getRoutingLevel]} {incr level} {
    lappend grid_layers [$tech findRoutingLayer $level]
}
set die [$block getDieArea]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]

set channel [open $report_dir/global_route_gcells.rpt w]
puts $channel "units [$block getDefUnits]"
puts $channel "x_edges [$grid getGridX] [$die xMax]"
puts $channel "y_edges [$grid getGridY] [$die yMax]"
set names {}
set heading {x y}
foreach layer $grid_layers {
    lappend names [$layer getName]:[$layer getDirection]
    lappend heading [$layer getName]_capacity [$layer getName]_usage
}
puts $channel "layers $names"
puts $channel "gcells $columns $rows"
puts $channel $heading
for {set y 0} {$y < $rows} {incr y} {
    for {set x 0} {$x < $columns} {incr x} {
        set line [list $x $y]
        foreach layer $grid_layers {
            lappend line [$grid getCapacity $layer $x $y] [$grid getUsage $layer $x $y]
        }
        puts $channel $line
    }
}
close $channel
puts "global_route: usage of $columns x $rows gcells on [llength $grid_layers] layers written"

set antennas [check_antennas -report_file $report_dir/route_antenna_global.rpt]
puts "global_route: $antennas antenna violations on global routes"

write_def $out_dir/5_global_route.def
save_stage global_route
