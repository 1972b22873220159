# ==============================================================================
# macros.tcl  SRAM macro placement along the data flow
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
load_stage floorplan

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_w [expr {double([$core dx]) / $dbu}]
set core_h [expr {double([$core dy]) / $dbu}]

set row        [lindex [$block getRows] 0]
set site_width [expr {double([[$row getSite] getWidth]) / $dbu}]
set row_height [expr {double([[$row getSite] getHeight]) / $dbu}]

# ------------------------------------------------------------------------------
# Queries and grid
# ------------------------------------------------------------------------------

# Instances of one master, sorted by name so that bit slices keep their order
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc macro_size {master} {
    global dbu
    set cell [[ord::get_db] findMaster $master]
    list [expr {double([$cell getWidth]) / $dbu}] [expr {double([$cell getHeight]) / $dbu}]
}

# Core-relative um to a site and row, rounded down or up
proc grid_x {x {up 0}} {
    global site_width
    set steps [expr {$x / $site_width}]
    expr {($up ? ceil($steps - 1e-6) : floor($steps + 1e-6)) * $site_width}
}
proc grid_y {y {up 0}} {
    global row_height
    set steps [expr {$y / $row_height}]
    expr {($up ? ceil($steps - 1e-6) : floor($steps + 1e-6)) * $row_height}
}

proc put {inst x y orientation} {
    global core_x core_y
    place_macro -macro_name [$inst getName] \
        -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] \
        -orientation $orientation
    $inst setPlacementStatus FIRM
}

proc expect {count list what} {
    if {[llength $list] != $count} {
        error "macros: expected $count $what, found [llength $list]"
    }
}

# ------------------------------------------------------------------------------
# Key-context cache, west of centre on the south edge
# ------------------------------------------------------------------------------

set context_data [macros_of fakeram_256x64]
set context_tag  [macros_of fakeram7_128x64]
expect 4 $context_data "context data macros"
expect 1 $context_tag  "context tag macro"
lassign [macro_size fakeram_256x64]  data_w data_h
lassign [macro_size fakeram7_128x64] tag_w tag_h

# West column faces east (MY), east column faces west (R0), both into one
# channel. The block moves west of its share when the centre would be too
# narrow for the walk stacks and two tap rows.
lassign [macro_size fakeram7_64x256]   line_w line_h
lassign [macro_size fakeregfile_64x64] stack_w stack_h
set least_gap [expr {$tap_row_min + 2 * $macro_halo}]
set list_west [expr {$core_w - $east_band - 2 * $line_w - $list_channel}]
set centre_x  [expr {$list_west - 2 * $least_gap - $stack_w - 2 * $data_w - $tag_w - $context_channel - 1.0}]
set west_x    [grid_x [expr {min($context_west * $core_w, $centre_x)}]]
set east_x   [grid_x [expr {$west_x + $data_w + $context_channel}] 1]
set second_y [grid_y $data_h 1]
put [lindex $context_data 0] $west_x 0         MY
put [lindex $context_data 1] $west_x $second_y MY
put [lindex $context_data 2] $east_x 0         R0
put [lindex $context_data 3] $east_x $second_y R0
# The tag macro stands against the back of the east column on the south
# edge, pins east. On top of a column it left only 40 um of height for the
# traffic between the west and east halves, which overflowed there.
# The two macros' M4 blockages stand far enough apart for the wide-metal
# spacing; rounded to the grid they were 0.02 um apart (run 15)
set tag_x [grid_x [expr {$east_x + $data_w + $macro_spacing}] 1]
put [lindex $context_tag 0] $tag_x 0 MY
set context_east [expr {$tag_x + $tag_w}]

# ------------------------------------------------------------------------------
# List-segment cache, north-east against the north edge
# ------------------------------------------------------------------------------

set list_data [macros_of fakeram7_64x256]
set list_tag  [macros_of fakeram7_64x28]
expect 4 $list_data "list data macros"
expect 1 $list_tag  "list tag macro"
lassign [macro_size fakeram7_64x28] ltag_w ltag_h

set list_east_x [grid_x [expr {$core_w - $east_band - $line_w}]]
set list_west_x [grid_x [expr {$list_east_x - $list_channel - $line_w}]]
set top_y       [grid_y [expr {$core_h - $line_h}]]
set lower_y     [grid_y [expr {$top_y - $line_h}]]
put [lindex $list_data 0] $list_west_x $top_y   MY
put [lindex $list_data 1] $list_west_x $lower_y MY
put [lindex $list_data 2] $list_east_x $top_y   R0
put [lindex $list_data 3] $list_east_x $lower_y R0

# Line tag under the mouth of the channel, pins west toward the walker
set ltag_x [grid_x [expr {$list_west_x + $line_w + ($list_channel - $ltag_w) / 2}]]
put [lindex $list_tag 0] $ltag_x [grid_y [expr {$lower_y - $ltag_h}]] R0

# ------------------------------------------------------------------------------
# Walk stacks, centre
# ------------------------------------------------------------------------------

set stacks [macros_of fakeregfile_64x64]
expect 2 $stacks "walk stack macros"
# One above the other, pins west, with a gap between them. Abutted they made
# a wall 56 um high across the centre, which horizontal routes overflowed.
# Back to back, the east-facing one had its logic on its west side.
set stack_x [grid_x [expr {($context_east + $list_west_x - $stack_w) / 2}]]
set stack_y [grid_y [expr {($core_h - $stack_gap) / 2 - $stack_h}]]
put [lindex $stacks 0] $stack_x $stack_y R0
put [lindex $stacks 1] $stack_x [grid_y [expr {($core_h + $stack_gap) / 2}] 1] R0

# ------------------------------------------------------------------------------
# Gaps
# ------------------------------------------------------------------------------

# A row beside a macro that is narrower than a tap row gets no taps
foreach {what gap} [list \
        "context channel"      [expr {$east_x - $west_x - $data_w}] \
        "context to stacks"    [expr {$stack_x - $context_east}] \
        "stacks to list"       [expr {$list_west_x - $stack_x - $stack_w}] \
        "list channel"         [expr {$list_east_x - $list_west_x - $line_w}] \
        "list to east edge"    [expr {$core_w - $list_east_x - $line_w + $macro_halo}] \
        "context to west edge" [expr {$west_x + $macro_halo}]] {
    puts [format "macros: %-22s %7.2f um" $what $gap]
    if {$gap < $least_gap - 0.01} {
        error "macros: the $what is $gap um, under $least_gap um"
    }
}

save_stage macros
