# ==============================================================================
# eco.tcl  Hold and transition ECO on the routed base
# ==============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set base_dir   [expr {[info exists ::env(BASE_OUT)] ? $::env(BASE_OUT) : "build/mkr"}]
set report_dir $out_dir/reports
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set threads            8
set eco_modes          {func shift}
set slow_scenes        {func_slow shift_slow}
# Sign-off read FF hold 2.4 ps under this extraction on run E1 (-1.3 ps
# against +1.1 ps), so the margin covers that gap. Each endpoint under the
# margin takes a cell, so it stays small.
set eco_hold_margin    4
# Percent of the slew limit kept in hand. Sign-off read the slowest SS edge
# 7 ps over this extraction (110 ps here, 117 ps there).
set eco_slew_margin    10
set eco_delay_cell     HB1xp67_ASAP7_75t_R
set eco_buffer_passes  3
# Least setup slack at an endpoint that takes a delay cell by hand
set eco_setup_reserve  30
# Estimates of the new nets can miss the routed slew, so the repair runs
# again on the extracted design
set eco_rounds         3
# Values of the scan ports in each mode, as the constraints set them
set scan_ports         {scan_en scan_mode}
set scan_case          {func 0 shift 1}

# ------------------------------------------------------------------------------
# Base database and timing views
# ------------------------------------------------------------------------------

set start [clock seconds]
set_thread_count $threads
read_db $base_dir/6_final.odb
set ::clock_tree_built 1

set done {}
foreach lib [concat $slow_libs $fast_libs] {
    if {[dict exists $done $lib]} continue
    read_liberty $lib
    dict set done $lib 1
}
set_dont_use $dont_use_cells
source $platform/setRC.tcl
foreach mode $eco_modes {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
}
foreach mode $eco_modes {
    read_sdc -mode $mode $repo_dir/eco/mkr_eco_$mode.sdc
}
set_scene func_slow

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
define_process_corner -ext_model_index 0 rules

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

# Extracted parasitics reach every scene only when read back from SPEF
proc extract_timing {spef} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef  $spef
}

# Both modes hold the scan ports constant, so no slew is timed on the scan
# enable tree, which sign-off does time. They are freed for slew reports and
# repairs alone.
proc free_scan_ports {} {
    global eco_modes scan_ports
    foreach mode $eco_modes {
        set_mode $mode
        unset_case_analysis [get_ports $scan_ports]
    }
    set_scene func_slow
}

proc hold_scan_ports {} {
    global scan_case scan_ports
    dict for {mode value} $scan_case {
        set_mode $mode
        set_case_analysis $value [get_ports $scan_ports]
    }
    set_scene func_slow
}

# Master, place and orientation of every cell but fillers
proc cell_states {} {
    global block
    set states {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        dict set states [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# Net of a pin given by its full name
proc pin_net {name} {
    global block
    set slash [string last / $name]
    if {$slash < 0} {
        set bterm [$block findBTerm $name]
        return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    }
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        return NULL
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# Pins over the slew limit at SS, and their nets
proc slew_misses {file} {
    global slow_scenes
    free_scan_ports
    report_check_types -max_slew -scenes $slow_scenes -violators -digits 1 > $file
    hold_scan_ports
    set pins 0
    set nets {}
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} continue
        incr pins
        set net [pin_net $pin]
        if {$net ne "NULL"} {
            dict set nets [$net getName] 1
        }
    }
    close $channel
    list $pins [dict size $nets]
}

# Drivers of the nets with a pin over the slew aim (the limit less the
# margin) at SS, which repair leaves on a net that it cannot split further. On
# the base of run 33 it left one buffer of the scan enable tree at 119.5 ps
# here, and sign-off read 123.6 ps at its loads.
proc slew_aim_drivers {} {
    global slow_scenes eco_slew_margin
    set aim [expr {0.120 * (1 - $eco_slew_margin / 100.0) * 1000}]
    free_scan_ports
    set drivers {}
    foreach scene $slow_scenes {
        with_output_to_variable text {
            report_check_types -max_slew -scenes $scene -max_count 400 -digits 1
        }
        set lines 0
        foreach line [split $text "\n"] {
            if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\((?:MET|VIOLATED)\)} $line -> pin slew]} continue
            incr lines
            if {$slew <= $aim} continue
            set net [pin_net $pin]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    dict set drivers [[$iterm getInst] getName] [$iterm getInst]
                }
            }
        }
        if {!$lines} {
            hold_scan_ports
            error "eco: no slew line read for $scene"
        }
    }
    hold_scan_ports
    return [dict values $drivers]
}

# One drive step up for each driver over the aim that is not held
proc upsize_slow_drivers {} {
    set resized 0
    foreach driver [slew_aim_drivers] {
        if {[$driver isDoNotTouch]} continue
        set name [[$driver getMaster] getName]
        if {![regexp {^(.*x)(\d+)(f?_ASAP7.*)$} $name -> stem drive tail]} continue
        set larger NULL
        foreach step {2 3 4 5 6 8 10 12 16 20 24} {
            if {$step <= $drive} continue
            set larger [[ord::get_db] findMaster $stem$step$tail]
            if {$larger ne "NULL"} break
        }
        if {$larger eq "NULL"} {
            puts "eco: [$driver getName] over the slew aim, no larger cell than $name"
            continue
        }
        puts "eco: [$driver getName] over the slew aim, $name to [$larger getName]"
        $driver swapMaster $larger
        incr resized
    }
    return $resized
}

# Greatest slew of each scene, and its pin
proc worst_slews {} {
    free_scan_ports
    set result {}
    foreach scene [sta::scenes] {
        set name [$scene name]
        with_output_to_variable text {
            report_check_types -max_slew -scenes $name -max_count 1 -digits 1
        }
        if {[regexp {\n(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\((?:MET|VIOLATED)\)} $text -> pin slew]} {
            dict set result $name [list $slew $pin]
        } else {
            dict set result $name [list - -]
        }
    }
    hold_scan_ports
    return $result
}

# Endpoints under the hold bound, by scene: endpoint name to pin
proc hold_misses {bound} {
    set result {}
    foreach scene [sta::scenes] {
        set ends {}
        foreach end [find_timing_paths -path_delay min -scenes [$scene name] -slack_max $bound \
                -group_path_count 1000000 -endpoint_path_count 1] {
            if {[get_property $end slack] >= $bound} continue
            set pin [get_property $end endpoint]
            dict set ends [get_full_name $pin] $pin
        }
        dict set result [$scene name] $ends
    }
    return $result
}

proc all_hold_misses {bound} {
    set ends {}
    dict for {scene scene_ends} [hold_misses $bound] {
        set ends [dict merge $ends $scene_ends]
    }
    return $ends
}

proc setup_met {} {
    foreach scene [sta::scenes] {
        if {[sta::worst_slack_scene $scene max] < 0.0} {
            return 0
        }
    }
    return 1
}

proc report_exposure {stage} {
    global report_dir
    report_scenes $report_dir/eco_slack_$stage.rpt
    set exposure {}
    dict for {scene ends} [hold_misses 0.0] {
        dict set exposure hold_$scene [dict size $ends]
    }
    lassign [slew_misses $report_dir/eco_slew_$stage.rpt] pins nets
    dict set exposure slew_pins $pins
    dict set exposure slew_nets $nets
    dict set exposure worst_slew [worst_slews]
    foreach scene [sta::scenes] {
        set name [$scene name]
        dict set exposure setup_wns_$name [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        dict set exposure hold_wns_$name  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    }
    return $exposure
}

# ------------------------------------------------------------------------------
# Exposure before the edits
# ------------------------------------------------------------------------------

extract_timing $out_dir/eco_before.spef
set before_exposure [report_exposure before]
puts "eco: before, [dict get $before_exposure slew_nets] nets over the slew limit at SS"
foreach scene [sta::scenes] {
    puts "eco: before, [dict get $before_exposure hold_[$scene name]] hold misses in [$scene name]"
}

# ------------------------------------------------------------------------------
# Frozen cells and nets
# ------------------------------------------------------------------------------

set before  [cell_states]
set fillers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        lappend fillers [list [$inst getName] $master [$inst getOrient] {*}[$inst getLocation]]
    }
}

# The clock tree, macros and registers are frozen. Repair could otherwise size
# their cells or buffer the tree's nets.
set frozen_nets  {}
set frozen_insts {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lappend frozen_nets $net
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set frozen_insts [[$iterm getInst] getName] [$iterm getInst]
        }
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
        dict set frozen_insts [$inst getName] $inst
    }
}
foreach net $frozen_nets {
    $net setDoNotTouch 1
}
# Repair legalizes the cells around a buffer that it inserts, and moves any
# cell that is only PLACED, a clock buffer as well (run E4 moved one by a
# site). The held cells are therefore LOCKED until the checks, and their
# status is given back there.
set frozen_status {}
foreach inst [dict values $frozen_insts] {
    $inst setDoNotTouch 1
    dict set frozen_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
puts "eco: [llength $frozen_nets] clock nets and [dict size $frozen_insts] cells held"

remove_fillers

# ------------------------------------------------------------------------------
# Repair rounds
# ------------------------------------------------------------------------------

set hold_names   {}
set refused      {}
set by_hand      0
set touched_nets {}
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set round_start [cell_states]
    global_route -start_incremental

    # Slew at SS
    free_scan_ports
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
    hold_scan_ports
    set upsized [upsize_slow_drivers]
    puts "eco: round $round, $upsized drivers upsized for the slew aim"

    # Hold at FF and SS in both modes, delay cells freed as in the base flow
    set before_hold [cell_states]
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_pin_swap -skip_cell_moves

    # Endpoints that hold repair left. A held register refuses a buffer on
    # its own pin, so it is freed for the insertion alone.
    for {set pass 1} {$pass <= $eco_buffer_passes} {incr pass} {
        set misses [all_hold_misses $eco_hold_margin]
        if {![dict size $misses]} break
        puts "eco: round $round, pass $pass, [dict size $misses] endpoints under the hold margin"
        dict for {name pin} $misses {
            if {[dict exists $refused $name]} continue
            set setup_slack [get_property $pin slack_max]
            if {$setup_slack eq "" || $setup_slack < $eco_setup_reserve} {
                dict set refused $name $setup_slack
                continue
            }
            set load NULL
            if {![get_property $pin is_port]} {
                set load [$block findInst [get_full_name [get_property $pin instance]]]
            }
            if {$load ne "NULL"} {
                $load setDoNotTouch 0
            }
            incr by_hand
            insert_buffer -buffer_cell $eco_delay_cell -load_pins $pin \
                -buffer_name eco_hold_$by_hand -net_name eco_hold_net_$by_hand
            if {$load ne "NULL" && [dict exists $frozen_insts [$load getName]]} {
                $load setDoNotTouch 1
            }
        }
    }
    set_dont_use $hold_cells
    foreach inst [$block getInsts] {
        if {![dict exists $before_hold [$inst getName]]} {
            dict set hold_names [$inst getName] [[$inst getMaster] getName]
        }
    }

    if {![setup_met]} {
        puts "eco: round $round, setup missed after hold repair"
        repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_cell_moves
    }

    # Legalization of the new and resized cells alone
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $round_start $name]} continue
        lassign [dict get $round_start $name] master location
        if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Wires of the nets that this round touched
    set nets {}
    dict for {name state} [cell_states] {
        if {[dict exists $round_start $name] && [dict get $round_start $name] eq $state} continue
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set touched_nets [dict merge $touched_nets $nets]
    puts "eco: round $round, [dict size $nets] nets to route again"
    global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

    # A pin without an access point can stop the router on a net that the
    # edits did not touch. That net's wire is destroyed too, and the route
    # run again.
    set route_tries 0
    while {[catch {
        detailed_route \
            -output_drc $report_dir/eco_drc.rpt \
            -bottom_routing_layer [lindex [split $signal_layers -] 0] \
            -top_routing_layer    [lindex [split $signal_layers -] 1] \
            -verbose 1
    } message]} {
        set stuck {}
        foreach {match pin} [regexp -all -inline {No access point for (\S+?)\.?(?:\s|$)} $message] {
            set net [pin_net $pin]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                dict set stuck [$net getName] $net
            }
        }
        if {[incr route_tries] > 3 || ![dict size $stuck]} {
            error "eco: detailed routing stopped: $message"
        }
        puts "eco: no access to pins of [dict size $stuck] untouched nets, routing them again"
        foreach net [dict values $stuck] {
            odb::dbWire_destroy [$net getWire]
        }
    }

    extract_timing $out_dir/eco_routed.spef
    lassign [slew_misses $report_dir/eco_slew_round$round.rpt] pins slow_nets
    set hold_left [dict size [all_hold_misses $eco_hold_margin]]
    set setup [setup_met]
    set over_aim [llength [slew_aim_drivers]]
    puts "eco: round $round routed, $pins pins over the slew limit, $over_aim drivers over the slew aim, $hold_left endpoints under the hold margin, setup [expr {$setup ? "met" : "missed"}]"
    if {!$pins && !$over_aim && !$hold_left && $setup} break
}
set rounds [expr {min($round, $eco_rounds)}]
if {[dict size $refused]} {
    puts "eco: [dict size $refused] endpoints left without a delay cell for want of setup slack"
}

# ------------------------------------------------------------------------------
# Changed cells
# ------------------------------------------------------------------------------

set added   0
set resized 0
set moved   0
set removed 0
set changed_rows {}
set changes [open $report_dir/eco_changes.txt w]
dict for {name state} [cell_states] {
    lassign $state master location orient
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] old_master old_location old_orient
        set kind {}
        if {$old_master ne $master} {
            incr resized
            lappend kind resized
        }
        if {$old_location ne $location || $old_orient ne $orient} {
            incr moved
            lappend kind moved
        }
        if {![llength $kind]} continue
        puts $changes "$name [join $kind ,] $old_master $master"
    } else {
        incr added
        puts $changes "$name added $master"
    }
    set box [[$block findInst $name] getBBox]
    dict lappend changed_rows [$box yMin] [list [$box xMin] [$box xMax]]
}
dict for {name state} $before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
        puts $changes "$name removed [lindex $state 0]"
    }
}
close $changes
puts "eco: $added cells added, $resized resized, $moved moved, $removed removed"

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# The base's fillers go back where no changed cell covers them, so that only
# the gaps around the edits get new ones
set kept_fillers 0
foreach filler $fillers {
    lassign $filler name master orient x y
    if {[dict exists $changed_rows $y]} {
        set right [expr {$x + [$master getWidth]}]
        set covered 0
        foreach span [dict get $changed_rows $y] {
            if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
                set covered 1
                break
            }
        }
        if {$covered} continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr kept_fillers
}
filler_placement -prefix ECO_FILLER_ $filler_cells
global_connect
puts "eco: [expr {[llength $fillers] - $kept_fillers}] base fillers given up"

# ------------------------------------------------------------------------------
# Checks and hand-off views
# ------------------------------------------------------------------------------

foreach net $frozen_nets {
    $net setDoNotTouch 0
}
foreach inst [dict values $frozen_insts] {
    $inst setDoNotTouch 0
    $inst setPlacementStatus [dict get $frozen_status [$inst getName]]
}

# No held cell may have changed its cell, place or orientation
set held_changed {}
foreach inst [dict values $frozen_insts] {
    set name [$inst getName]
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend held_changed $name
    }
}
if {[llength $held_changed]} {
    error "eco: [llength $held_changed] held cells changed, such as [lrange $held_changed 0 4]"
}

check_placement -verbose -report_file_name $report_dir/eco_placement.rpt
detailed_route -check_only -output_drc $report_dir/eco_drc.rpt
set violations [detailed_route_num_drvs]
set antennas   [check_antennas -report_file $report_dir/eco_antenna.rpt]
run_hook wiring_check
puts "eco: $violations router violations, $antennas antenna violations, $faults wiring faults"

# Written ahead of extraction, which drops the router's patches
save_stage eco
write_db      $out_dir/6_final.odb
write_def     $out_dir/6_final.def
write_verilog -remove_cells [get_lib_cells $filler_cells] $out_dir/6_final.v

# ------------------------------------------------------------------------------
# Exposure after the edits
# ------------------------------------------------------------------------------

extract_timing $out_dir/6_final.spef
set after_exposure [report_exposure after]

# ------------------------------------------------------------------------------
# Hold cells of the revision
# ------------------------------------------------------------------------------

# The base's lists, the cells that this repair added, and every delay cell
set channel [open $report_dir/eco_hold_cells.txt w]
dict for {name master} $hold_names {
    if {[$block findInst $name] ne "NULL"} {
        puts $channel "$name $master"
    }
}
close $channel
set listed {}
foreach file [list $base_dir/reports/cts_hold_cells.txt $base_dir/reports/route_hold_cells.txt \
        $report_dir/eco_hold_cells.txt] {
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[llength $line]} {
            dict set listed [lindex $line 0] 1
        }
    }
    close $channel
}

set cell_area     0.0
set hold_area     0.0
set eco_hold      0
set eco_hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {[$master isBlock] || $type eq "CORE_SPACER" || $type eq "CORE_WELLTAP"} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    set hold [dict exists $listed [$inst getName]]
    foreach pattern $hold_cells {
        if {[string match $pattern [$master getName]]} {
            set hold 1
        }
    }
    if {$hold} {
        set hold_area [expr {$hold_area + $area}]
    }
    if {[dict exists $hold_names [$inst getName]]} {
        incr eco_hold
        set eco_hold_area [expr {$eco_hold_area + $area}]
    }
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set summary [open $report_dir/eco_summary.rpt w]
puts $summary [format "%-32s %10d"   cells_added              $added]
puts $summary [format "%-32s %10d"   cells_resized            $resized]
puts $summary [format "%-32s %10d"   cells_moved              $moved]
puts $summary [format "%-32s %10d"   cells_removed            $removed]
puts $summary [format "%-32s %10d"   hold_cells_added         $eco_hold]
puts $summary [format "%-32s %10.1f" hold_cells_added_um2     $eco_hold_area]
puts $summary [format "%-32s %10d"   delay_cells_by_hand      $by_hand]
puts $summary [format "%-32s %10d"   hold_endpoints_refused   [dict size $refused]]
puts $summary [format "%-32s %10.1f" cell_area_um2            $cell_area]
puts $summary [format "%-32s %10.1f" hold_cell_area_um2       $hold_area]
puts $summary [format "%-32s %10.2f" hold_cell_share_pct      [expr {100.0 * $hold_area / $cell_area}]]
puts $summary [format "%-32s %10d"   repair_rounds            $rounds]
puts $summary [format "%-32s %10d"   nets_rerouted            [dict size $touched_nets]]
puts $summary [format "%-32s %10d"   base_fillers_given_up    [expr {[llength $fillers] - $kept_fillers}]]
puts $summary [format "%-32s %10d"   router_violations        $violations]
puts $summary [format "%-32s %10d"   antenna_violations       $antennas]
puts $summary [format "%-32s %10d"   wiring_faults            $faults]
puts $summary [format "%-32s %10d"   run_time_s               [expr {[clock seconds] - $start}]]
puts $summary ""
puts $summary [format "%-32s %10s %10s" exposure before after]
puts $summary [format "%-32s %10s %10s" slew_pins_ss_over_120ps \
    [dict get $before_exposure slew_pins] [dict get $after_exposure slew_pins]]
puts $summary [format "%-32s %10s %10s" slew_nets_ss_over_120ps \
    [dict get $before_exposure slew_nets] [dict get $after_exposure slew_nets]]
foreach scene [sta::scenes] {
    set name [$scene name]
    puts $summary [format "%-32s %10s %10s" hold_misses_$name \
        [dict get $before_exposure hold_$name] [dict get $after_exposure hold_$name]]
}
foreach scene [sta::scenes] {
    set name [$scene name]
    foreach key [list setup_wns_$name hold_wns_$name] {
        puts $summary [format "%-32s %10.1f %10.1f" ${key}_ps \
            [dict get $before_exposure $key] [dict get $after_exposure $key]]
    }
}
foreach scene [sta::scenes] {
    set name [$scene name]
    puts $summary [format "%-32s %10s %10s" worst_slew_${name}_ps \
        [lindex [dict get $before_exposure worst_slew $name] 0] \
        [lindex [dict get $after_exposure worst_slew $name] 0]]
}
close $summary
puts [exec cat $report_dir/eco_summary.rpt]
