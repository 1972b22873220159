# ==============================================================================
# cts.tcl  Clock trees, SRAM clock taps and repair
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
load_stage detail_place
read_scene_views

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

set report_dir $out_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Clock and arrival of its rising edge at a pin in one scene, midway between
# early and late, in ps
proc clock_arrival {pin {scene func_slow}} {
    sta::with_output_to_variable text {
        report_arrival -scene $scene -digits 3 $pin
    }
    if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return [list $clock [expr {($early + $late) / 2}]]
    }
    return {}
}

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder would give the SRAMs a tree of their own, balanced apart
# from the registers. Their clock pins are taken off and hung on the register
# tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        dict lappend macro_clocks $inst [list [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "cts: [dict size $macro_clocks] SRAMs taken off the clock nets"

# ------------------------------------------------------------------------------
# Register trees
# ------------------------------------------------------------------------------

# A leaf cluster of 35 registers spread over 31 um reached 77.7 ps at the
# slow corner once routed (run 24), so clusters are bounded in span
set clock_cluster_span 20
clock_tree_synthesis \
    -buf_list   $clock_buffers \
    -root_buf   $clock_root_buffer \
    -max_skew   $clock_max_skew \
    -max_slew   $clock_max_slew \
    -sink_clustering_max_diameter $clock_cluster_span \
    -apply_ndr  root_only
report_cts -out_file $report_dir/cts_tree.rpt

set ::clock_tree_built 1

# ------------------------------------------------------------------------------
# Long nets of the largest clock buffer split in two
# ------------------------------------------------------------------------------

# The root net of a gated clock whose registers spread over the die runs from
# the largest clock buffer to four or five tree buffers up to 120 um away. The
# worst of them (249 um of half-perimeter) reached 123 ps at SS in the routed
# repair and 125.9 ps in sign-off (run 32), over the 120 ps of the next
# stepping, whose ECO keeps the tree as it stands; a larger buffer does not
# exist and wider wires made it slower. Each such net gets a second driver of
# the same cell beside the first, fed from the same input, and the loads are
# halved along the net's longer side, so each driver sees about half the wire.
set clock_split_span 180.0
set split_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver "NULL"
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        lappend xs $x
        lappend ys $y
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            lappend loads [list $x $y $iterm]
        }
    }
    if {$driver eq "NULL" || [llength $loads] < 2} continue
    if {[[$driver getMaster] getName] ne $clock_root_buffer} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span_x [expr {double([lindex $xs end] - [lindex $xs 0]) / $dbu}]
    set span_y [expr {double([lindex $ys end] - [lindex $ys 0]) / $dbu}]
    if {$span_x + $span_y <= $clock_split_span} continue
    lappend split_nets [list $net $driver $loads [expr {$span_x >= $span_y ? 0 : 1}] [expr {$span_x + $span_y}]]
}
foreach split $split_nets {
    lassign $split net driver loads axis span
    set input [[$driver findITerm A] getNet]
    set name [$driver getName]_split
    set second [odb::dbInst_create $block [$driver getMaster] $name]
    set second_net [odb::dbNet_create $block [$net getName]_split]
    $second_net setSigType CLOCK
    [$second findITerm A] connect $input
    [$second findITerm Y] connect $second_net
    set loads [lsort -integer -index $axis $loads]
    foreach load [lrange $loads [expr {[llength $loads] / 2}] end] {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $second_net
    }
    lassign [$driver getLocation] x y
    $second setLocation $x $y
    $second setPlacementStatus PLACED
    puts [format "cts: clock net %s of %.1f um half-perimeter split, %d of %d loads to %s" \
        [$net getName] $span [expr {[llength $loads] - [llength $loads] / 2}] [llength $loads] $name]
}
puts "cts: [llength $split_nets] clock nets split"
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# SRAM clock taps
# ------------------------------------------------------------------------------

# Outputs of the buffers that the SRAM's own clock net feeds, down to the clock
# gates, which the SRAMs must never sit behind
proc tree_outputs {net_name} {
    set found {}
    set front [list [[ord::get_db_block] findNet $net_name]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![string match BUF* [[$inst getMaster] getName]]} continue
                set output [$inst findITerm Y]
                lappend found $output
                lappend next [$output getNet]
            }
        }
        set front $next
    }
    return $found
}

proc pin_xy {iterm} {
    global dbu
    lassign [$iterm getAvgXY] ok x y
    list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# Each SRAM gets its own buffer beside its clock pins. The buffer is fed from
# the nearby tree net whose arrival, plus the buffer's own delay, comes closest
# to the planned early arrival. That delay is guessed at the first pass and
# measured for the second.
set master [[ord::get_db] findMaster $macro_clock_buffer]
set taps {}
dict for {inst pins} $macro_clocks {
    set name "[string map {\\ {} . _ [ _ ] _} [$inst getName]]_clock_tap"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        [$inst findITerm [lindex $pin 0]] connect $net
    }

    # Beside the pin edge, outside the halo
    set box [$inst getBBox]
    lassign [pin_xy [$inst findITerm [lindex $pins 0 0]]] pin_x pin_y
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2.0 / $dbu} {
        set x [expr {double([$box xMin]) / $dbu - $macro_halo - 1.0}]
    } else {
        set x [expr {double([$box xMax]) / $dbu + $macro_halo + 0.5}]
    }
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($pin_y * $dbu)}]
    $buffer setPlacementStatus PLACED
    dict set taps $inst [list $buffer [lindex $pins 0 1] $x $pin_y 20.0]
}
global_connect
detailed_placement

# The mean walks every register, so it is taken once per clock
foreach clock {clk clk_fab} {
    set mean($clock) [mean_clock_arrival $clock func_slow]
}
for {set pass 0} {$pass < 2} {incr pass} {
    dict for {inst tap} $taps {
        lassign $tap buffer net_name x y delay
        set outputs {}
        foreach output [tree_outputs $net_name] {
            if {[string match *_clock_tap [[$output getInst] getName]]} continue
            lassign [pin_xy $output] out_x out_y
            lappend outputs [list [expr {abs($out_x - $x) + abs($out_y - $y)}] $output]
        }

        # The reach is doubled once while no tree net of the SRAM's clock
        # comes within the tolerance of the planned arrival. At four times it,
        # one tap was fed from 221 um away, and its input edge read 193 ps at
        # SS in sign-off (run 28).
        set tolerance 10.0
        set best {}
        for {set reach $macro_clock_reach} {$reach <= 2 * $macro_clock_reach} {set reach [expr {2 * $reach}]} {
            if {[llength $best] && [lindex $best 0] <= $tolerance} break
            foreach candidate $outputs {
                lassign $candidate distance output
                if {$distance > $reach} continue
                lassign [clock_arrival [get_pins [[$output getInst] getName]/Y]] clock arrival
                if {$arrival eq ""} continue
                set miss [expr {abs($arrival - ($mean($clock) - $macro_clock_early - $delay))}]
                if {![llength $best] || $miss < [lindex $best 0]} {
                    set best [list $miss $output $arrival]
                }
            }
        }
        if {![llength $best]} {
            error "cts: no tree net of $net_name near [$inst getName]"
        }
        lassign $best miss output feed
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect [$output getNet]
        dict set taps $inst [list $buffer $net_name $x $y $delay $feed [[$output getInst] getName]]
    }
    estimate_parasitics -placement
    dict for {inst tap} $taps {
        set pin_name [lindex [dict get $macro_clocks $inst] 0 0]
        lassign [clock_arrival [get_pins [$inst getName]/$pin_name]] clock arrival
        lset tap 4 [expr {$arrival - [lindex $tap 5]}]
        dict set taps $inst $tap
    }
}
dict for {inst tap} $taps {
    set_dont_touch [get_cells [[lindex $tap 0] getName]]
}

# Planned and reached arrival of every SRAM clock pin
set table [open $report_dir/cts_macro_clocks.rpt w]
puts $table [format "%-46s %-8s %-10s %9s %9s %9s  %s" pin clock scene arrival mean early feed]
foreach scene {func_slow func_fast} {
    foreach clock {clk clk_fab} {
        set mean($clock) [mean_clock_arrival $clock $scene]
    }
    dict for {inst pins} $macro_clocks {
        foreach pin $pins {
            set name [$inst getName]/[lindex $pin 0]
            lassign [clock_arrival [get_pins $name] $scene] clock arrival
            puts $table [format "%-46s %-8s %-10s %9.1f %9.1f %9.1f  %s" $name $clock $scene \
                $arrival $mean($clock) [expr {$mean($clock) - $arrival}] [lindex [dict get $taps $inst] 6]]
        }
    }
}
close $table
puts [exec cat $report_dir/cts_macro_clocks.rpt]

# ------------------------------------------------------------------------------
# Timing repair on the built tree
# ------------------------------------------------------------------------------

# The port budgets now follow the tree, so the constraints are read again
read_modes
estimate_parasitics -placement
report_clock_skew -digits 1 > $report_dir/cts_skew_before_repair.rpt
report_scenes $report_dir/cts_slack_before_repair.rpt

repair_design
repair_timing -setup -skip_pin_swap

# Hold buffers are counted by the cells that this repair adds
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
set_dont_use $hold_cells

detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set hold_area 0.0
set cell_area 0.0
set hold_names [open $report_dir/cts_hold_cells.txt w]
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {[$cell isBlock] || [$cell getType] ne "CORE"} continue
    set area [expr {double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {![dict exists $before [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        puts $hold_names "[$inst getName] [$cell getName]"
    }
}
close $hold_names
set summary [open $report_dir/cts_summary.rpt w]
puts $summary [format "cell_area_um2       %10.1f" $cell_area]
puts $summary [format "hold_cell_area_um2  %10.1f" $hold_area]
puts $summary [format "hold_cell_share_pct %10.2f" [expr {100.0 * $hold_area / $cell_area}]]
puts $summary [format "hold_cell_limit_pct %10.2f" $hold_area_limit]
close $summary
puts [exec cat $report_dir/cts_summary.rpt]

report_clock_skew -digits 1 > $report_dir/cts_skew.rpt
report_clock_latency -digits 1 > $report_dir/cts_latency.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -digits 1 > $report_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $report_dir/cts_drv.rpt
report_scenes $report_dir/cts_slack.rpt
report_design_area
puts [exec cat $report_dir/cts_skew.rpt]

write_def $out_dir/4_cts.def
save_stage cts
