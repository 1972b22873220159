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

# The egress queue and output register stay east of the list channel: in the
# strip between the list macros and the east pins, and under the east list
# column. Left free, they spread west as far as the context macros, and the
# late seg_ready input could not reach their clock gates. Under the mouth of
# the list channel they crowded its routes, and in the strip alone they were
# packed too tightly to route.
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
set east_column [$core xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    if {[[$inst getBBox] xMax] == $list_east} {
        set east_column [expr {min($east_column, [[$inst getBBox] xMin])}]
    }
}
set halo   [expr {round($macro_halo * [$block getDefUnits])}]
set region [odb::dbRegion_create $block egress_band]
odb::dbBox_create $region [expr {$list_east + $halo}] [$core yMin] [$core xMax] [$core yMax]
odb::dbBox_create $region $east_column [$core yMin] [expr {$list_east + $halo}] [expr {$list_south - $halo}]
set group [odb::dbGroup_create $region egress_band]
set members 0
foreach inst [$block getInsts] {
    if {[string match u_egress.* [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
puts "place: $members egress cells east of the list channel"

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement -timing_driven \
    -density      $place_density \
    -pad_left     $place_pad \
    -pad_right    $place_pad

save_stage place
