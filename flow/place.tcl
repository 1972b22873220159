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
# macros and the east pins, and in a band under the list macros. Left free,
# they spread west as far as the context macros, and the late seg_ready input
# could not reach their clock gates. The band stops short of the list
# channel's mouth, which they crowded when it reached the macros, and spans
# both columns, since under the east column alone they crowded the region's
# edge. Its height holds the egress cells at the placement density, so that
# the rest of the south-east stays open to other cells (run 18 left about
# 90 x 40 um there empty).
set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDefUnits]
set list_east  [$core xMin]
set list_west  [$core xMax]
set list_south [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    set box [$inst getBBox]
    set list_east  [expr {max($list_east, [$box xMax])}]
    set list_west  [expr {min($list_west, [$box xMin])}]
    set list_south [expr {min($list_south, [$box yMin])}]
}

set egress_area 0.0
foreach inst [$block getInsts] {
    if {[string match u_egress.* [$inst getName]]} {
        set master [$inst getMaster]
        set egress_area [expr {$egress_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
}

set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set halo       [expr {round($macro_halo * $dbu)}]
set band_top   [expr {$list_south - $halo - round($list_mouth * $dbu)}]
set band_right [expr {$list_east + $halo}]
set band_width [expr {double($band_right - $list_west) / $dbu}]
set band_rows  [expr {ceil($egress_area / ($place_density * $band_width) / $row_height)}]
set band_rows  [expr {max($band_rows, 2)}]
set band_floor [expr {max([$core yMin], $band_top - round($band_rows * $row_height * $dbu))}]

set region [odb::dbRegion_create $block egress_band]
odb::dbBox_create $region $band_right [$core yMin] [$core xMax] [$core yMax]
odb::dbBox_create $region $list_west $band_floor $band_right $band_top
set group [odb::dbGroup_create $region egress_band]
set members 0
foreach inst [$block getInsts] {
    if {[string match u_egress.* [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
puts [format "place: %d egress cells of %.1f um2, band %.1f x %.1f um" $members $egress_area $band_width \
    [expr {double($band_top - $band_floor) / $dbu}]]

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# The range banks of the walks raised the placed utilization from 53% to 57%,
# and the global routes then left one or two gcell edges over capacity at the
# macro corners, so placement also makes room for routes
global_placement -timing_driven -routability_driven \
    -density      $place_density \
    -pad_left     $place_pad \
    -pad_right    $place_pad

save_stage place
