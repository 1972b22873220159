# ==============================================================================
# scan_stitch.tcl  Scan chains by location, one clock each
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/netlist.tcl
load_stage spares

set block [ord::get_db_block]
set db    [ord::get_db]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# The tie that held a scan output low, and the buffers that placement put
# between it and the port, are left without loads once the chain takes the
# port. They are removed back to the tie.
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$loads || $driver eq ""} {
            return
        }
        set master [[$driver getMaster] getName]
        set next "NULL"
        if {[string match BUF* $master]} {
            set next [[$driver findITerm A] getNet]
        } elseif {![string match TIE* $master]} {
            return
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

# ------------------------------------------------------------------------------
# Scan flops by clock
# ------------------------------------------------------------------------------

set by_clock {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    dict lappend by_clock [clock_root [$inst findITerm CLK]] $inst
}
foreach clock [dict keys $by_clock] {
    if {![dict exists $scan_chains $clock]} {
        error "scan_stitch: scan flops on clock '$clock', which has no chains"
    }
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# The flops of a clock are cut into strips of equal count from west to east.
# Each chain runs north through the west half of its strip and back south
# through the east half, so it starts and ends near the south scan ports.
# This order stands only until the clock tree: the cts stage keeps each
# chain's registers (scan_stitch.rpt) and orders them anew by leaf net and
# gated clock, into scan_chains.rpt.
set report [open $out_dir/scan_stitch.rpt w]
dict for {clock chains} $scan_chains {
    if {![dict exists $by_clock $clock]} {
        error "scan_stitch: no scan flops on clock $clock"
    }
    set flops [lmap inst [dict get $by_clock $clock] {list {*}[centre $inst] $inst}]
    set flops [lsort -integer -index 0 $flops]
    set count [llength $chains]
    set total [llength $flops]
    for {set strip 0} {$strip < $count} {incr strip} {
        set members [lrange $flops [expr {$strip * $total / $count}] [expr {($strip + 1) * $total / $count - 1}]]
        set half [expr {[llength $members] / 2}]
        set up   [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 1 [lrange $members $half end]]
        set order [lmap entry [concat $up $down] {lindex $entry 2}]

        set chain [lindex $chains $strip]
        set previous [port_net "scan_in\[$chain\]"]
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst]
        }

        set out_port [$block findBTerm "scan_out\[$chain\]"]
        set old [$out_port getNet]
        $out_port disconnect
        $out_port connect $previous
        remove_dead_drivers $old

        puts $report "chain $chain clock $clock length [llength $order]"
        foreach inst $order {
            puts $report "  [$inst getName]"
        }
        puts "scan_stitch: chain $chain on $clock, [llength $order] flops"
    }
}
close $report

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

# Loads are cut into groups by location, each behind a buffer at its centroid,
# level by level until the port drives few enough.
set buffer_master [$db findMaster $scan_enable_buffer]
set scan_enable   [port_net scan_en]
set loads [lmap iterm [$scan_enable getITerms] {
    if {![$iterm isInputSignal]} continue
    list {*}[centre [$iterm getInst]] $iterm
}]

set level 0
while {[llength $loads] > $scan_enable_fanout} {
    set groups [expr {([llength $loads] + $scan_enable_fanout - 1) / $scan_enable_fanout}]
    set columns [expr {max(1, int(sqrt($groups / 2.0)))}]
    set per_column [expr {([llength $loads] + $columns - 1) / $columns}]
    set sorted [lsort -integer -index 0 $loads]
    set next {}
    set index 0
    for {set column 0} {$column < $columns} {incr column} {
        set slice [lsort -integer -index 1 [lrange $sorted [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
        for {set start 0} {$start < [llength $slice]} {incr start $scan_enable_fanout} {
            set group [lrange $slice $start [expr {$start + $scan_enable_fanout - 1}]]
            set name "scan_en_tree_${level}_$index"
            set buffer [odb::dbInst_create $block $buffer_master $name]
            set net [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm Y] connect $net
            set x 0
            set y 0
            foreach load $group {
                lassign $load load_x load_y iterm
                $iterm disconnect
                $iterm connect $net
                incr x $load_x
                incr y $load_y
            }
            $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            lappend next [list {*}[centre $buffer] [$buffer findITerm A]]
            incr index
        }
    }
    puts "scan_stitch: scan enable level $level, $index buffers"
    set loads $next
    incr level
}
foreach load $loads {
    set iterm [lindex $load 2]
    if {[$iterm getNet] ne $scan_enable} {
        $iterm connect $scan_enable
    }
}

global_connect

save_stage scan_stitch
