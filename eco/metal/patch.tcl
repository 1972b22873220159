# ==============================================================================
# patch.tcl  Metal-only patch on the ECO revision's spares
# ==============================================================================

source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow settings.tcl]

set eco_dir    [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "build/mkr_eco"}]
set patch_file $::env(METAL_PATCHES)
set report_dir $out_dir/reports
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set threads      4
# The ECO's slew aim at SS, 10% under its 120 ps limit
set slew_aim     108.0
# Farthest spare group tried, from the pins that the patch joins
set spare_search [expr {[info exists ::env(METAL_SPARE_SEARCH)] ? $::env(METAL_SPARE_SEARCH) : 40.0}]
# Nets wired above this layer are not joined, since their new wiring would
# change the clock and supply masks
set patch_top_layer M4
set spare_masters {
    INV   INVx1_ASAP7_75t_R
    AND2  AND2x2_ASAP7_75t_R
    OR2   OR2x2_ASAP7_75t_R
    NAND2 NAND2x1_ASAP7_75t_R
    NOR2  NOR2x1_ASAP7_75t_R
    XOR2  XOR2x1_ASAP7_75t_R
    XNOR2 XNOR2x1_ASAP7_75t_R
}

# ------------------------------------------------------------------------------
# ECO revision and its timing
# ------------------------------------------------------------------------------

set_thread_count $threads
read_db $eco_dir/6_final.odb
source [file join [file dirname [info script]] scenes.tcl]
read_spef $eco_dir/6_final.spef

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set tech  [ord::get_db_tech]
set top_level [[$tech findLayer $patch_top_layer] getRoutingLevel]

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

proc driver_of_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc net_slack {net scene} {
    set iterm [driver_of_net $net]
    if {$iterm eq "NULL"} {
        return ""
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slack ""
    foreach side {max min} {
        set paths [find_timing_paths -through $pin -path_delay $side -scenes $scene]
        if {[llength $paths]} {
            lappend slack [format %.1f [get_property [lindex $paths 0] slack]]
        } else {
            lappend slack -
        }
    }
    return $slack
}

proc top_wire_level {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set top 0
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set layer [expr {$via eq "NULL" ? "NULL" : [$via getTopLayer]}]
        } else {
            set layer [$shape getTechLayer]
        }
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
            set top [$layer getRoutingLevel]
        }
    }
    return $top
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Spare of a master whose inputs all sit on its group's tie net
proc free_spares {master} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
        set free 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match *_tie_low [$net getName]]} {
                set free 0
            }
        }
        if {$free} {
            lappend found $inst
        }
    }
    return $found
}

proc group_of {inst} {
    regsub {_[A-Za-z0-9]+_[0-9]+$} [$inst getName] {} group
    return $group
}

proc slowest_pin {nets} {
    set worst 0.0
    set where ""
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {$pin eq ""} continue
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
                set where [get_full_name $pin]
            }
        }
    }
    list $worst $where
}

# ------------------------------------------------------------------------------
# Status endpoints before
# ------------------------------------------------------------------------------

set changed_points {}
set patches {}
set channel [open $patch_file]
foreach line [split [read $channel] "\n"] {
    set fields [split [string trim $line]]
    switch [lindex $fields 0] {
        changed { lappend changed_points [lindex $fields 1] }
        patch {
            lassign $fields - gate net_name other_name invert_net invert_other cost
            lappend patches [dict create gate $gate net $net_name other $other_name \
                invert_net $invert_net invert_other $invert_other cost $cost]
        }
        "" {}
        default { error "patch: unread line in $patch_file: $line" }
    }
}
close $channel
if {![llength $changed_points] || ![llength $patches]} {
    error "patch: no changed point or no patch in $patch_file"
}

set report [open $report_dir/metal_patch.rpt w]
puts $report "Endpoints whose next state the change alters, on the ECO revision's extraction"
puts $report [format "%-44s %10s %10s" endpoint setup_ss hold_ff]
set endpoints {}
foreach key $changed_points {
    regsub {^register:} $key {} pin
    lappend endpoints $pin
    set setup [get_property [lindex [find_timing_paths -to [get_pins $pin] -path_delay max -scenes func_slow] 0] slack]
    set hold  [get_property [lindex [find_timing_paths -to [get_pins $pin] -path_delay min -scenes func_fast] 0] slack]
    puts $report [format "%-44s %10.1f %10.1f" $pin $setup $hold]
}

# ------------------------------------------------------------------------------
# Join point
# ------------------------------------------------------------------------------

# Of the proved patches with the fewest cells, the one whose nets keep the
# most setup slack; nets wired above the patch's top layer are left out
set choices {}
puts $report ""
puts $report "Proved patches"
puts $report [format "%-6s %-14s %-14s %5s %14s %14s %6s" gate net other cells net_slack other_slack layer]
foreach patch $patches {
    set net   [$block findNet [dict get $patch net]]
    set other [$block findNet [dict get $patch other]]
    if {$net eq "NULL" || $other eq "NULL"} {
        error "patch: a net of the patch is not in the ECO revision ([dict get $patch net], [dict get $patch other])"
    }
    set net_slack   [net_slack $net func_slow]
    set other_slack [net_slack $other func_slow]
    set level [expr {max([top_wire_level $net], [top_wire_level $other])}]
    set name [[$tech findRoutingLayer [expr {max($level, 1)}]] getName]
    puts $report [format "%-6s %-14s %-14s %5d %14s %14s %6s" [dict get $patch gate] [$net getName] \
        [$other getName] [dict get $patch cost] [lindex $net_slack 0] [lindex $other_slack 0] $name]
    if {$level > $top_level} continue
    set slack [expr {min([lindex $net_slack 0], [lindex $other_slack 0])}]
    lappend choices [list [dict get $patch cost] [expr {-$slack}] $patch]
}
if {![llength $choices]} {
    error "patch: no proved patch joins nets wired at or under $patch_top_layer"
}
set choice [lindex [lsort -integer -index 0 [lsort -real -index 1 $choices]] 0]
set patch  [lindex $choice 2]
set net   [$block findNet [dict get $patch net]]
set other [$block findNet [dict get $patch other]]
puts "patch: [dict get $patch gate] of [$net getName] and [$other getName]"

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

# Cells of the patch: an inverter for each inverted input, then the gate
set needed {}
if {[dict get $patch invert_net]} {
    lappend needed INV
}
if {[dict get $patch invert_other]} {
    lappend needed INV
}
lappend needed [dict get $patch gate]

# Pins that the patch joins, for the distance to a group
set joined {}
foreach iterm [concat [$net getITerms] [list [driver_of_net $other]]] {
    if {$iterm ne "NULL"} {
        lappend joined [centre_of [$iterm getInst]]
    }
}
set sum_x 0
set sum_y 0
foreach point $joined {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
}
set centre_x [expr {$sum_x / [llength $joined]}]
set centre_y [expr {$sum_y / [llength $joined]}]

# Groups by distance that hold every needed kind free
set by_group {}
foreach kind [lsort -unique $needed] {
    foreach inst [free_spares [dict get $spare_masters $kind]] {
        dict lappend by_group [group_of $inst] $inst
    }
}
set groups {}
dict for {group members} $by_group {
    set ok 1
    foreach kind [lsort -unique $needed] {
        set count [llength [lsearch -all $needed $kind]]
        set have 0
        foreach inst $members {
            if {[[$inst getMaster] getName] eq [dict get $spare_masters $kind]} {
                incr have
            }
        }
        if {$have < $count} {
            set ok 0
        }
    }
    if {!$ok} continue
    lassign [centre_of [lindex $members 0]] x y
    set distance [expr {double(abs($x - $centre_x) + abs($y - $centre_y)) / $dbu}]
    if {$distance <= $spare_search} {
        lappend groups [list $distance $group $members]
    }
}
set groups [lsort -real -index 0 $groups]
puts $report ""
puts $report [format "Join point centre (%.2f, %.2f) um, %d groups within %.0f um hold the needed kinds (%s)" \
    [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] [llength $groups] $spare_search $needed]
if {![llength $groups]} {
    close $report
    error "patch: no spare group within $spare_search um provides $needed"
}

# ------------------------------------------------------------------------------
# Edit
# ------------------------------------------------------------------------------

proc take_spare {members kind} {
    global spare_masters used
    foreach inst $members {
        if {[[$inst getMaster] getName] eq [dict get $spare_masters $kind] && ![dict exists $used [$inst getName]]} {
            dict set used [$inst getName] 1
            return $inst
        }
    }
    error "patch: no free $kind in the group"
}

# Frees an input from its tie net and joins it to a net
proc join_input {iterm net} {
    global changed_nets
    set tie [$iterm getNet]
    $tie setDoNotTouch 0
    $iterm disconnect
    dict set changed_nets [$tie getName] $tie
    $iterm connect $net
    dict set changed_nets [$net getName] $net
}

set net_loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
}]
set accepted 0
foreach entry $groups {
    lassign $entry distance group members
    set used {}
    set changed_nets {}
    set cells {}
    set inputs {}
    foreach name {net other} invert {invert_net invert_other} {
        set source [set $name]
        if {[dict get $patch $invert]} {
            set inverter [take_spare $members INV]
            $inverter setDoNotTouch 0
            set inverted [odb::dbNet_create $block metal_eco_[$source getName]_inverted]
            join_input [$inverter findITerm A] $source
            [$inverter findITerm Y] connect $inverted
            dict set changed_nets [$inverted getName] $inverted
            lappend cells $inverter
            set source $inverted
        }
        lappend inputs $source
    }
    set gate [take_spare $members [dict get $patch gate]]
    $gate setDoNotTouch 0
    set input_pins [lmap iterm [$gate getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }]
    foreach iterm $input_pins source $inputs {
        join_input $iterm $source
    }
    set output [odb::dbNet_create $block metal_eco_[$net getName]]
    [$gate findITerm Y] connect $output
    dict set changed_nets [$output getName] $output
    foreach iterm $net_loads {
        $iterm disconnect
        $iterm connect $output
    }
    lappend cells $gate

    # Slew at SS on the estimated wires of the joined nets
    estimate_parasitics -placement
    lassign [slowest_pin [list $net $other $output {*}[lmap inst $cells {[$inst findITerm Y] getNet}]]] slew where
    puts [format "patch: group %s at %.1f um, slowest pin %s at %.1f ps" $group $distance $where $slew]
    if {$slew <= $slew_aim} {
        set accepted 1
        break
    }

    # Back to the tie nets
    foreach iterm $net_loads {
        $iterm disconnect
        $iterm connect $net
    }
    foreach inst $cells {
        set tie [$block findNet ${group}_tie_low]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $tie
            } elseif {[$iterm isOutputSignal]} {
                set old [$iterm getNet]
                $iterm disconnect
                if {$old ne "NULL"} {
                    odb::dbNet_destroy $old
                }
            }
        }
        $inst setDoNotTouch 1
    }
    [$block findNet ${group}_tie_low] setDoNotTouch 1
}
if {!$accepted} {
    close $report
    error "patch: no spare group within $spare_search um drives the patch under $slew_aim ps at SS"
}
foreach inst $cells {
    $inst setDoNotTouch 1
}
dict for {name tie} $changed_nets {
    if {[string match *_tie_low $name]} {
        $tie setDoNotTouch 1
    }
}

# ------------------------------------------------------------------------------
# Freed gates
# ------------------------------------------------------------------------------

# A gate left without a load keeps its place, with its inputs tied low
set freed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || [string match spare_* [$inst getName]]} continue
    set outputs [lmap iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set iterm
    }]
    if {![llength $outputs]} continue
    set loaded 0
    foreach iterm $outputs {
        set out [$iterm getNet]
        if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]])} {
            set loaded 1
        }
    }
    if {$loaded || [string match TIE* [$master getName]]} continue
    set tie [$block findNet ${group}_tie_low]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
            dict set changed_nets [[$iterm getNet] getName] [$iterm getNet]
            $iterm disconnect
            $iterm connect $tie
            dict set changed_nets [$tie getName] $tie
        }
    }
    incr freed
}

# ------------------------------------------------------------------------------
# Report, DEF and changed nets
# ------------------------------------------------------------------------------

puts $report ""
puts $report "Patch: [dict get $patch gate] of [$net getName] and [$other getName], group $group at [format %.1f $distance] um"
foreach inst $cells {
    lassign [centre_of $inst] x y
    puts $report [format "  %-28s %-22s (%.2f, %.2f) um" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $report [format "Slowest pin of the joined nets on estimated wires: %s, %.1f ps against %.1f ps" $where $slew $slew_aim]
puts $report "Loads moved to the patch: [llength $net_loads]"
puts $report "Gates freed and tied: $freed"
puts $report "Nets changed: [dict size $changed_nets]"
foreach name [lsort [dict keys $changed_nets]] {
    puts $report "  $name"
}
close $report

set channel [open $out_dir/patch_cells.txt w]
foreach inst $cells {
    puts $channel [$inst getName]
}
close $channel

set channel [open $out_dir/changed_nets.txt w]
dict for {name changed} $changed_nets {
    set wire [$changed getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $channel $name
}
close $channel

write_def $out_dir/patched.def
puts [exec cat $report_dir/metal_patch.rpt]
