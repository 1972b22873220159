# ==============================================================================
# floorplan.tcl  Outline of the key resolver from its cell area
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_timing_views
read_verilog $::env(NETLIST)
link_design $design

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Cell area
# ------------------------------------------------------------------------------

proc master_area {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Flops are counted at the size of their scan twins, which they get next
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set name [$master getName]
    foreach {plain twin} $scan_twins {
        if {[string match "${plain}_*" $name]} {
            set name [string map [list $plain $twin] $name]
            break
        }
    }
    set cell_area [expr {$cell_area + [master_area [$db findMaster $name]]}]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

foreach lib [$db getLibs] {
    set found [$lib findSite $site_name]
    if {$found ne "NULL"} {
        set site $found
    }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

set core_area   [expr {($cell_area * $area_growth + $macro_area) / $utilization}]
set core_height [expr {sqrt($core_area / $aspect)}]

# The key-context column (two data macros and the tag) stands on the south edge
# and needs a tap row above it, so it sets the least height.
set column_height 0.0
foreach master {fakeram_256x64 fakeram_256x64 fakeram7_128x64} {
    set column_height [expr {$column_height + [[$db findMaster $master] getHeight] / double($dbu) + $row_height}]
}
set least_height [expr {$column_height + $tap_row_min + $macro_halo}]
if {$core_height < $least_height} {
    puts "floorplan: macros set the height, $least_height um against [format %.1f $core_height] um from area"
    set core_height $least_height
}

if {$core_height_fixed > 0} {
    set core_height $core_height_fixed
}
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]
set core_width  [expr {$core_width_fixed > 0 ? $core_width_fixed : $aspect * $core_height}]
set core_width  [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set report [open $out_dir/floorplan.rpt w]
puts $report [format "cell_area_um2      %10.1f" $cell_area]
puts $report [format "macro_area_um2     %10.1f" $macro_area]
puts $report [format "core_area_um2      %10.1f" [expr {$core_width * $core_height}]]
puts $report [format "core_width_um      %10.3f" $core_width]
puts $report [format "core_height_um     %10.3f" $core_height]
puts $report [format "planned_util_pct   %10.1f" [expr {100.0 * ($cell_area * $area_growth + $macro_area) / ($core_width * $core_height)}]]
close $report
puts [exec cat $out_dir/floorplan.rpt]

save_stage floorplan
