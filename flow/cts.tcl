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
# Long clock nets split in two
# ------------------------------------------------------------------------------

# The root net of a gated clock whose registers spread over the die runs from
# the largest clock buffer to four or five tree buffers up to 120 um away. The
# worst of them (249 um of half-perimeter) reached 123 ps at SS in the routed
# repair and 125.9 ps in sign-off (run 32), over the 120 ps of the ECO
# revision, whose ECO keeps the tree as it stands. Wider wires made it slower,
# and the one larger buffer (BUFx24) gained 2.5 ps on such a net of run 52.
# Each such net gets a second driver of the same cell beside the first, fed
# from the same input, and the loads are halved along the net's longer side,
# so each driver sees about half the wire.
# Nets below the root are split alike, whatever their buffer: on run 48 a
# second-level net of 25 leaf buffers over 190 um, from a BUFx12f, reached
# 166 ps at SS.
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
    if {[[$driver getMaster] getName] ni $clock_buffers} continue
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
# Scan chains in clock order
# ------------------------------------------------------------------------------

# The chains were stitched by location before the tree stood, so neighbours in
# a chain sat on different leaves and gated clocks. Hold repair then put 9,655
# hold cells (622 um2) on scan inputs (run 33). A first order by leaf net alone
# left 3,354 hold cells, all but 15 of them on links between two clock gates'
# trees, where the derated non-common path is long (run 36). Each chain keeps
# its registers and is ordered anew: the registers of one leaf net follow each
# other, nearest first, and the leaf groups follow each other by distance,
# with a price on leaving a gated clock's tree while it still has groups left,
# and a price per ps on a link whose capture clock is later than its launch
# clock by more than the hold that the link holds without a cell.
# At 15 um the chains crossed between trees 1,035 times and global routing
# ended one edge over capacity (run 37); at 40 um, 575 times, routed clean
# (run 38)
set scan_order_domain_price 40.0
set scan_order_price         4.0
# Later capture, in ps at the fast corner, that a link holds without a hold
# cell: within one tree, by mean arrival; between trees, late capture against
# early launch, where pessimism removal credits little
set scan_order_allowance     12.0
set scan_order_allowance_far 36.0

proc scan_centre {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc scan_port_xy {name} {
    global dbu
    set bterm [[ord::get_db_block] findBTerm $name]
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    error "cts: port $name has no pin shape"
}

# Buffers, inverters and hold cells left without loads are removed, back
# towards their driver
proc scan_remove_dead {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            } elseif {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            return
        }
        set next [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

proc scan_qn_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

# The clock gate whose tree a clock net belongs to, or the clock port
proc scan_domain {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    error "cts: clock net [$net getName] is deeper than 64 buffers"
}

# Early and late rising arrival at a pin, in ps
proc scan_arrival {pin scene} {
    sta::with_output_to_variable text {
        report_arrival -scene $scene -digits 3 $pin
    }
    if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return [list $early $late]
    }
    error "cts: no rising clock arrival at [get_full_name $pin]"
}

proc scan_length {order in_xy} {
    lassign $in_xy x y
    set length 0.0
    foreach inst $order {
        lassign [scan_centre $inst] nx ny
        set length [expr {$length + abs($nx - $x) + abs($ny - $y)}]
        set x $nx
        set y $ny
    }
    return $length
}

# Chains as stitched by location (scan_stitch.rpt); the order reached here is
# written to scan_chains.rpt, which the scan shift run follows
set stitched {}
set chain_file [open $out_dir/scan_stitch.rpt]
while {[gets $chain_file line] >= 0} {
    if {[regexp {^chain (\d+) clock (\S+) length (\d+)$} $line -> chain clock length]} {
        dict set stitched $chain [list $clock {}]
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "cts: scan register $name of chain $chain is not in the design"
        }
        set entry [dict get $stitched $chain]
        lset entry 1 end+1 $inst
        dict set stitched $chain $entry
    } else {
        error "cts: unparsed line of scan_stitch.rpt: $line"
    }
}
close $chain_file

set leaf_info {}
set report [open $out_dir/scan_chains.rpt w]
set table [open $report_dir/cts_scan_order.rpt w]
puts $table [format "%-6s %-8s %9s %6s %8s %9s %8s %11s %11s" chain clock registers leaves domains crossings far_late stitched_um ordered_um]
dict for {chain entry} $stitched {
    lassign $entry clock members
    # Registers by leaf net, with the leaf's tree and arrival at the fast corner
    set groups {}
    foreach inst $members {
        set net [[$inst findITerm CLK] getNet]
        set leaf [$net getName]
        dict lappend groups $leaf [list {*}[scan_centre $inst] $inst]
        if {![dict exists $leaf_info $leaf]} {
            lassign [scan_arrival [get_pins "[$inst getName]/CLK"] func_fast] early late
            dict set leaf_info $leaf [list [scan_domain $net] $early $late [expr {($early + $late) / 2.0}]]
        }
    }
    set centres {}
    set domains {}
    dict for {leaf flops} $groups {
        set sx 0.0
        set sy 0.0
        foreach flop $flops {
            set sx [expr {$sx + [lindex $flop 0]}]
            set sy [expr {$sy + [lindex $flop 1]}]
        }
        dict set centres $leaf [list [expr {$sx / [llength $flops]}] [expr {$sy / [llength $flops]}]]
        dict incr domains [lindex [dict get $leaf_info $leaf] 0]
    }
    set domain_count [dict size $domains]

    set in_xy [scan_port_xy "scan_in\[$chain\]"]
    lassign $in_xy x y
    set current ""
    set order {}
    set crossings 0
    set far_late 0
    while {[dict size $centres]} {
        set best ""
        set best_cost 0
        if {$current ne ""} {
            lassign [dict get $leaf_info $current] domain early late current_mean
        }
        dict for {leaf centre} $centres {
            lassign $centre cx cy
            set cost [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$current ne ""} {
                lassign [dict get $leaf_info $leaf] next_domain next_early next_late next_mean
                if {$next_domain eq $domain} {
                    set over [expr {$next_mean - $current_mean - $scan_order_allowance}]
                } else {
                    set over [expr {$next_late - $early - $scan_order_allowance_far}]
                    if {[dict get $domains $domain] > 0} {
                        set cost [expr {$cost + $scan_order_domain_price}]
                    }
                }
                if {$over > 0} {
                    set cost [expr {$cost + $scan_order_price * $over}]
                }
            }
            if {$best eq "" || $cost < $best_cost} {
                set best $leaf
                set best_cost $cost
            }
        }
        if {$current ne ""} {
            lassign [dict get $leaf_info $best] next_domain next_early next_late
            if {$next_domain ne $domain} {
                incr crossings
                if {$next_late - $early > $scan_order_allowance_far} {
                    incr far_late
                }
            }
        }
        set current $best
        dict incr domains [lindex [dict get $leaf_info $best] 0] -1
        dict unset centres $best
        # Nearest register first, within the group
        set left [dict get $groups $best]
        while {[llength $left]} {
            set pick 0
            set pick_distance 1e18
            set index 0
            foreach flop $left {
                set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
                if {$distance < $pick_distance} {
                    set pick $index
                    set pick_distance $distance
                }
                incr index
            }
            lassign [lindex $left $pick] x y inst
            lappend order $inst
            set left [lreplace $left $pick $pick]
        }
    }
    if {[llength $order] != [llength $members]} {
        error "cts: chain $chain lost registers in its new order"
    }
    puts $table [format "%-6s %-8s %9d %6d %8d %9d %8d %11.0f %11.0f" $chain $clock [llength $order] \
        [dict size $groups] $domain_count $crossings $far_late [scan_length $members $in_xy] [scan_length $order $in_xy]]

    # Stitched anew: the scan input feeds the first register, each register's
    # QN the next one's SI, and the last QN the scan output
    set old_nets {}
    foreach inst $order {
        set si [$inst findITerm SI]
        lappend old_nets [$si getNet]
        $si disconnect
    }
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [scan_qn_net $inst]
    }
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set old_out [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous
    lappend old_nets $old_out
    foreach net $old_nets {
        scan_remove_dead $net
    }

    puts $report "chain $chain clock $clock length [llength $order]"
    foreach inst $order {
        puts $report "  [$inst getName]"
    }
}
close $report
close $table
puts [exec cat $report_dir/cts_scan_order.rpt]
estimate_parasitics -placement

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
