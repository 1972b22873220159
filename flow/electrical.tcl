# ==============================================================================
# electrical.tcl  Slew, load and port buffer repair after routing
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
load_stage route
set ::clock_tree_built 1
read_timing_views
read_mode func

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

set report_dir $out_dir/reports
set block [ord::get_db_block]

# Slew at the slow corner on extracted wires
proc report_slew_misses {file} {
    global platform out_dir
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out_dir/electrical.spef
    read_spef  $out_dir/electrical.spef
    report_check_types -max_slew -max_capacitance -violators > $file
    set misses [llength [regexp -all -inline {\(VIOLATED\)} [exec cat $file]]]
    return $misses
}

define_process_corner -ext_model_index 0 rules

# ------------------------------------------------------------------------------
# Cells before the edits
# ------------------------------------------------------------------------------

proc cell_snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $cells
}

# Cells added, resized or moved since a snapshot
proc changed_cells {snapshot} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $snapshot $name]} {
            lassign [dict get $snapshot $name] master location
            if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
        }
        lappend changed $inst
    }
    return $changed
}

# Legalizes the cells that changed since the snapshot, with every other cell
# locked, and routes their nets again
proc legalize_and_route {snapshot report_dir} {
    global signal_layers
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $snapshot $name]} continue
        if {[lindex [dict get $snapshot $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set nets [dict create]
    foreach inst [changed_cells $snapshot] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set nets [$net getName] $net
            }
        }
    }
    global clock_nets_to_route
    foreach net $clock_nets_to_route {
        dict set nets [$net getName] $net
    }
    set clock_nets_to_route {}
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $report_dir/electrical_congestion.rpt
    detailed_route \
        -output_drc $report_dir/electrical_drc.rpt \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer    [lindex [split $signal_layers -] 1] \
        -verbose 1
    return [dict size $nets]
}

# Clock nets to route again with the next changed cells: the three nets of
# each split driver, which the search for signal nets above leaves out
set clock_nets_to_route {}

# Clock nets over an aim in the present timing, each as its driver, net and
# worst slew at a load pin, in ps
proc clock_nets_over {aim} {
    set found {}
    foreach driver [[ord::get_db_block] getInsts] {
        set name [[$driver getMaster] getName]
        if {![string match ICG* $name] && ![string match clkbuf* [$driver getName]]} continue
        set net "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL"} continue
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {[llength $pin]} {
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
        if {$worst > $aim} {
            lappend found [list $driver $net $worst]
        }
    }
    return $found
}

# A clock net that the largest buffer drives too slowly gets a second driver
# of the same cell beside the first, fed from the same input, and its loads
# are halved along the longer side of their box, as the tree stage does for
# long nets. Its three nets are routed again.
proc split_clock_net {driver net} {
    global clock_nets_to_route
    set block [ord::get_db_block]
    set input [[$driver findITerm A] getNet]
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        lappend xs $x
        lappend ys $y
        if {![$iterm isOutputSignal]} {
            lappend loads [list $x $y $iterm]
        }
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    # The tree stage's splits already took the suffix _split
    set suffix _split_routed
    set second [odb::dbInst_create $block [$driver getMaster] [$driver getName]$suffix]
    set second_net [odb::dbNet_create $block [$net getName]$suffix]
    if {$second eq "NULL" || $second_net eq "NULL"} {
        error "electrical: the name [$driver getName]$suffix is taken"
    }
    $second_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
        $second_net setNonDefaultRule [$net getNonDefaultRule]
    }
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
    lappend clock_nets_to_route $input $net $second_net
    return [expr {[llength $loads] - [llength $loads] / 2}]
}

set before [cell_snapshot]

# Both modes hold the scan enable constant, so no repair sees its tree. Its
# slew reached 237 ps at SS in sign-off (run 16). The enable is freed here for
# the repair alone.
unset_case_analysis [get_ports {scan_en scan_mode}]
set misses_before [report_slew_misses $report_dir/electrical_drv_before.rpt]
puts "electrical: $misses_before slew and load misses before the edits, scan enable free"

global_route -start_incremental

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every port must meet one buffer. Repair removes some port buffers, as on
# fab_arready and fab_arvalid (run 16) and scan_out[4] (run 28), so each
# signal port is looked at. An output driven by other logic, or an input that
# reaches no buffer, inverter or hold buffer, gets a buffer. On run 31 the
# flop that drove scan_out[4] also drove an inverter, which hid it, and on
# run 49 fab_arready met an inverter and an OA211 gate, so every load of an
# input must be a buffer, an inverter or a hold buffer, and an output's
# driver one of those or a tie cell.
set port_buffer BUFx2_ASAP7_75t_R
set dbu [$block getDefUnits]
set added_ports 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set masters {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] == $output} {
            lappend masters [[[$iterm getInst] getMaster] getName]
        }
    }
    set served [llength [lsearch -all -regexp $masters {^(BUF|HB|INV|CKINV|TIE)}]]
    if {$output ? $served > 0 : ($served > 0 && $served == [llength $masters])} continue
    set port_name [$bterm getName]
    set box [$bterm getBBox]
    set x [expr {double([$box xCenter]) / $dbu}]
    set y [expr {double([$box yCenter]) / $dbu}]
    set base [string map {[ _ ] _} $port_name]
    if {!$output} {
        insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
            -location [list $x $y] -buffer_name ${base}_input -net_name ${base}_buffered
    } else {
        insert_buffer -buffer_cell $port_buffer -load_pins [get_ports $port_name] \
            -location [list $x $y] -buffer_name ${base}_output -net_name ${base}_buffered
    }
    puts "electrical: buffer on $port_name"
    incr added_ports
}
puts "electrical: $added_ports port buffers"

# ------------------------------------------------------------------------------
# Slew repair
# ------------------------------------------------------------------------------

# A guard band for the gap to sign-off. On run 18 sign-off read 141.6 ps at
# SS where this stage's extraction read 138.5 ps on the same scan enable pin.
set slew_margin 10

# The first round sees placement estimates only, and on run 23 two rerouted
# nets came out at 161 ps. The second repairs on the extracted wires.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
set nets_first [legalize_and_route $before $report_dir]
set misses_first [report_slew_misses $report_dir/electrical_drv_first.rpt]
puts "electrical: $misses_first slew and load misses after the first round, $nets_first nets routed again"

set second [cell_snapshot]
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $slew_margin

# Repair leaves clock nets alone, and the clock tree is frozen in the ECO, so
# each clock net is held here to the ECO's 120 ps less the guard band by a
# larger driver, where the kit has one, and else by a second driver. Wider
# wires on the one net of run 29 that stayed over it (123 ps, from a BUFx16f)
# made it slower.
set clock_slew_aim [expr {120.0 * (1 - $slew_margin / 100.0)}]
set clock_resized 0
set clock_split 0

proc mend_clock_nets {aim} {
    global clock_resized clock_split clock_nets_to_route
    set drive_steps {1 2 3 4 5 6 8 10 12 16 20 24}
    foreach over [clock_nets_over $aim] {
        lassign $over driver net worst
        set name [[$driver getMaster] getName]
        set larger "NULL"
        # The largest buffer, BUFx24, has no f form
        if {[regexp {^(.*x)(\d+)(f?)(_ASAP7.*)$} $name -> stem drive form tail]} {
            foreach step $drive_steps {
                if {$step <= $drive} continue
                foreach candidate [list $stem$step$form$tail $stem$step$tail] {
                    set larger [[ord::get_db] findMaster $candidate]
                    if {$larger ne "NULL"} break
                }
                if {$larger ne "NULL"} break
            }
        }
        if {$larger ne "NULL"} {
            puts [format "electrical: clock net %s at %.1f ps, %s to %s" [$net getName] $worst $name [$larger getName]]
            $driver swapMaster $larger
            foreach iterm [$driver getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                    lappend clock_nets_to_route [$iterm getNet]
                }
            }
            incr clock_resized
        } elseif {[string match BUF* $name] && [llength [$net getITerms]] > 2} {
            # Run 51: a root net of 151.8 um half-perimeter from the largest
            # buffer, below the tree stage's split span, routed to 194.6 um.
            # It read 118.4 ps here and 123.1 ps in sign-off of its ECO
            # revision.
            set moved [split_clock_net $driver $net]
            puts [format "electrical: clock net %s at %.1f ps, no larger driver than %s, split with %d loads to %s_split_routed" \
                [$net getName] $worst $name $moved [$driver getName]]
            incr clock_split
        } else {
            puts [format "electrical: clock net %s at %.1f ps, neither a larger driver than %s nor a split" [$net getName] $worst $name]
        }
    }
}

mend_clock_nets $clock_slew_aim
set nets_second [legalize_and_route $second $report_dir]

# A split gives the input net of its driver a second large load, and on run
# 52 that took a clock gate's output from 75 ps to 113 ps. Such nets are
# mended in further rounds on the extracted wires.
for {set round 0} {$round < 2} {incr round} {
    report_slew_misses $report_dir/electrical_drv_clock$round.rpt
    if {![llength [clock_nets_over $clock_slew_aim]]} break
    set snapshot [cell_snapshot]
    global_route -start_incremental
    mend_clock_nets $clock_slew_aim
    incr nets_second [legalize_and_route $snapshot $report_dir]
}

# ------------------------------------------------------------------------------
# Setup after the edits
# ------------------------------------------------------------------------------

# The clock edits move arrivals. On run 53 the worst setup slack fell from
# +1.0 ps after the route stage to -11.7 ps at finish, on a path from
# seg_ready, so setup is repaired once more on extracted wires, in the
# function mode and with the clock nets left as they are.
set_case_analysis 0 [get_ports {scan_en scan_mode}]
run_hook routed_setup
unset_case_analysis [get_ports {scan_en scan_mode}]

set changed_cells 0
set added_cells 0
foreach inst [changed_cells $before] {
    incr changed_cells
    if {![dict exists $before [$inst getName]]} {
        incr added_cells
    }
}
puts "electrical: $changed_cells cells changed or added ($added_cells added), $nets_second nets routed again in the second round"

set antennas [check_antennas -report_file $report_dir/electrical_antenna.rpt]
detailed_route -check_only -output_drc $report_dir/electrical_drc.rpt
set violations [detailed_route_num_drvs]

set misses_after [report_slew_misses $report_dir/electrical_drv_after.rpt]
set clock_over_after [clock_nets_over $clock_slew_aim]
foreach over $clock_over_after {
    lassign $over driver net worst
    puts [format "electrical: clock net %s still at %.1f ps, over the aim of %.1f ps" [$net getName] $worst $clock_slew_aim]
}
set_case_analysis 0 [get_ports {scan_en scan_mode}]
puts "electrical: $misses_after slew and load misses after the edits, $violations router violations, $antennas antenna violations"
if {$misses_after > 0} {
    puts [exec head -30 $report_dir/electrical_drv_after.rpt]
}

set summary [open $report_dir/electrical_summary.rpt w]
puts $summary [format "port_buffers            %10d" $added_ports]
puts $summary [format "clock_drivers_resized   %10d" $clock_resized]
puts $summary [format "clock_nets_split        %10d" $clock_split]
puts $summary [format "clock_nets_over_aim     %10d" [llength $clock_over_after]]
puts $summary [format "cells_changed           %10d" $changed_cells]
puts $summary [format "cells_added             %10d" $added_cells]
puts $summary [format "nets_rerouted           %10d" [expr {$nets_first + $nets_second}]]
puts $summary [format "slew_misses_before      %10d" $misses_before]
puts $summary [format "slew_misses_after       %10d" $misses_after]
puts $summary [format "router_violations       %10d" $violations]
puts $summary [format "antenna_violations      %10d" $antennas]
close $summary

write_def $out_dir/5_electrical.def
save_stage electrical
