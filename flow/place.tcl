# ==============================================================================
# place.tcl  Timing-driven global placement
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
load_stage scan_swap
read_timing_views
read_mode func

set_routing_layers -signal $signal_layers -clock $clock_layers
# Clock wires are estimated on M5, where the tree will run
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Egress region
# ------------------------------------------------------------------------------

# The egress queue and output register stay in the strip between the list
# macros and the east pins, and in a band along the south edge under the list
# macros. Left free, they spread west as far as the context macros, and the
# late seg_ready input could not reach their clock gates. The band stops short
# of the list channel's mouth, which they crowded when it reached the macros,
# and spans both columns, since under the east column alone they crowded the
# region's edge.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set list_east  [$core xMin]
set list_south [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    set box [$inst getBBox]
    set list_east  [expr {max($list_east, [$box xMax])}]
    set list_south [expr {min($list_south, [$box yMin])}]
}
set list_west [$core xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        set list_west [expr {min($list_west, [[$inst getBBox] xMin])}]
    }
}
set channel_mouth [expr {round($list_mouth * [$block getDefUnits])}]
set halo   [expr {round($macro_halo * [$block getDefUnits])}]
set region [odb::dbRegion_create $block egress_band]
odb::dbBox_create $region [expr {$list_east + $halo}] [$core yMin] [$core xMax] [$core yMax]
odb::dbBox_create $region $list_west [$core yMin] [expr {$list_east + $halo}] [expr {$list_south - $halo - $channel_mouth}]
set group [odb::dbGroup_create $region egress_band]
set members 0
foreach inst [$block getInsts] {
    if {[string match u_egress.* [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
puts "place: $members egress cells beside and under the list macros"

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement -timing_driven \
    -density      $place_density \
    -pad_left     $place_pad \
    -pad_right    $place_pad

save_stage place
