# ==============================================================================
# spares.tcl  Spare cell groups over the standard-cell area
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
load_stage place

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Free area
# ------------------------------------------------------------------------------

set halo      [expr {round($macro_halo * $dbu)}]
set spare_gap [expr {round($spare_macro_gap * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc blocked_at {x y} {
    global blocked
    foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# A group keeps its distance from the macros' sides, where their pins and
# hold buffers crowd the channels; in a narrow channel it takes the middle
proc clear_of_macros {site} {
    global blocked core spare_gap
    lassign $site x y
    set left  [$core xMin]
    set right [$core xMax]
    foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if {$y < $y0 || $y > $y1} continue
        if {$x1 <= $x} {
            set left [expr {max($left, $x1)}]
        } elseif {$x0 >= $x} {
            set right [expr {min($right, $x0)}]
        }
    }
    if {$right - $left < 2 * $spare_gap} {
        set x [expr {($left + $right) / 2}]
    } elseif {$x - $left < $spare_gap} {
        set x [expr {$left + $spare_gap}]
    } elseif {$right - $x < $spare_gap} {
        set x [expr {$right - $spare_gap}]
    }
    list $x $y
}

# Standard cells as global placement left them, off the macros
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    # Legalization moves the few cells that global placement left on a macro
    if {![blocked_at $x $y]} {
        lappend cells [list $x $y]
    }
}

# ------------------------------------------------------------------------------
# Group sites
# ------------------------------------------------------------------------------

# A grid at the pitch, without the points that fall on a macro or its halo,
# then a group at the cell farthest from every group until each cell lies
# within the reach
set columns [expr {int(ceil(double([$core dx]) / $dbu / $spare_pitch))}]
set rows    [expr {int(ceil(double([$core dy]) / $dbu / $spare_pitch))}]
set step_x  [expr {double([$core dx]) / $columns}]
set step_y  [expr {double([$core dy]) / $rows}]
set sites {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
        set y [expr {round([$core yMin] + ($row + 0.5) * $step_y)}]
        if {![blocked_at $x $y]} {
            lappend sites [clear_of_macros [list $x $y]]
        }
    }
}
set grid_sites [llength $sites]

set reach [expr {round($spare_reach * $dbu)}]
set nearest [lmap cell $cells {expr {1 << 40}}]
proc cover {site} {
    global cells nearest
    lassign $site sx sy
    set index 0
    foreach cell $cells {
        lassign $cell x y
        set distance [expr {abs($x - $sx) + abs($y - $sy)}]
        if {$distance < [lindex $nearest $index]} {
            lset nearest $index $distance
        }
        incr index
    }
}
foreach site $sites {
    cover $site
}
while 1 {
    set farthest 0
    set far_index -1
    set index 0
    foreach distance $nearest {
        if {$distance > $farthest} {
            set farthest $distance
            set far_index $index
        }
        incr index
    }
    if {$farthest <= $reach} break
    set site [clear_of_macros [lindex $cells $far_index]]
    lappend sites $site
    cover $site
}
puts [format "spares: %d groups, %d on the grid of %.1f x %.1f um, largest distance %.1f um before legalization" \
    [llength $sites] $grid_sites [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] [expr {double($farthest) / $dbu}]]

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# Every input is tied low through the group's tie cell and every output is
# left open. The gates and ties are held from repair and sizing; the flop is
# not, because the tree builder stops on a held sink, and it joins the
# ungated clock and the scan chains as every other flop does.
set clock_net   [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master  [$db findMaster $spare_tie]
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]

# A group inside a placement region joins the region's group, since the
# legalizer keeps every other cell out of it
proc region_group_at {x y} {
    global block
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                return [lindex [$region getGroups] 0]
            }
        }
    }
    return NULL
}

set report [open $out_dir/spares.rpt w]
set area 0.0
set spare_cells 0
set index 0
foreach site $sites {
    lassign $site x y
    set group spare_$index
    set row_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]

    set tie [odb::dbInst_create $block $tie_master ${group}_tie]
    set tie_net [odb::dbNet_create $block ${group}_tie_low]
    [$tie findITerm L] connect $tie_net
    set members [list $tie]

    dict for {kind count} $spare_kinds {
        set master [$db findMaster $kind]
        if {$master eq "NULL"} {
            error "spares: no cell $kind"
        }
        set short [lindex [split $kind _] 0]
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block $master ${group}_${short}_$copy]
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                set iterm [$inst findITerm [$mterm getName]]
                switch [$mterm getName] {
                    CLK     { $iterm connect $clock_net }
                    SE      { $iterm connect $scan_enable }
                    SI      {}
                    default { $iterm connect $tie_net }
                }
            }
            lappend members $inst
        }
    }

    $tie_net setDoNotTouch 1
    foreach inst $members {
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
    }

    # Two rows, half the width each, so that the group takes fewer tracks of
    # one row
    set width 0
    foreach inst $members {
        incr width [[$inst getMaster] getWidth]
    }
    set half  [expr {$width / 2}]
    set start [expr {max([$core xMin], min([$core xMax] - $half, $x - $half / 2))}]
    set left  $start
    set below [expr {max([$core yMin], $row_y - $row_height)}]
    set place_y $row_y
    foreach inst $members {
        if {$left - $start >= $half && $place_y == $row_y} {
            set left $start
            set place_y $below
        }
        $inst setLocation $left $place_y
        $inst setPlacementStatus PLACED
        incr left [[$inst getMaster] getWidth]
        incr spare_cells
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set region_group [region_group_at $x $y]
    if {$region_group ne "NULL"} {
        foreach inst $members {
            $region_group addInst $inst
        }
    }
    puts $report [format "%-10s %10.3f %10.3f %3d" $group [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [llength $members]]
    incr index
}
close $report
global_connect
puts [format "spares: %d cells, %.1f um2" $spare_cells $area]

save_stage spares
