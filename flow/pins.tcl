# ==============================================================================
# pins.tcl  Block pins by edge, sorted by bus and bit
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
load_stage macros

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um {value} { expr {double($value) / [[ord::get_db_block] getDefUnits]} }

set die_w  [um [$die dx]]
set die_h  [um [$die dy]]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_w [um [$core dx]]
set core_h [um [$core dy]]

# ------------------------------------------------------------------------------
# Pin groups
# ------------------------------------------------------------------------------

# Ports of an edge: each group in its order, a bus by bit
proc edge_ports {edge} {
    global pin_groups
    set names [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]
    set found {}
    foreach group $pin_groups($edge) {
        set members [lsearch -all -inline -regexp $names "^${group}(\\\[\[0-9\]+\\\])?\$"]
        if {[string index $group end] eq "_"} {
            set members [lsearch -all -inline -glob $names "${group}*"]
        }
        if {![llength $members]} {
            error "pins: no port for $group on the $edge edge"
        }
        lappend found {*}[lsort -dictionary $members]
    }
    return $found
}

# Ports spread evenly over a span of the edge, layers alternating
proc place_edge {edge from to} {
    global pin_layers die_w die_h
    set ports [edge_ports $edge]
    set pitch [expr {($to - $from) / [llength $ports]}]
    set index 0
    foreach port $ports {
        set along [expr {$from + ($index + 0.5) * $pitch}]
        set layer [lindex $pin_layers($edge) [expr {$index % 2}]]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list $die_w $along] }
            south { set location [list $along 0] }
            north { set location [list $along $die_h] }
        }
        # The router's width table and least area set the pin's shape
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
    puts [format "pins: %-5s %4d ports, pitch %.3f um" $edge [llength $ports] $pitch]
}

# ------------------------------------------------------------------------------
# Edges
# ------------------------------------------------------------------------------

# Transport on the west and translation on the east, over the whole height
place_edge west $core_y [expr {$core_y + $core_h}]
place_edge east $core_y [expr {$core_y + $core_h}]

# Fabric over the context macros and the centre, up to the list macros. The
# fetch engine's request FIFO settles near the context cache, whose misses it
# carries, and pins over the centre alone drew its address wires 60 um east
# along the top edge (run 12). Over the list macros, pins could only be
# reached on the upper layers.
set list_x $die_w
set context_x $die_w
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    switch [[$inst getMaster] getName] {
        fakeram7_64x256 { set list_x [expr {min($list_x, [um [$box xMin]])}] }
        fakeram_256x64  { set context_x [expr {min($context_x, [um [$box xMin]])}] }
    }
}
place_edge north [expr {$context_x + $macro_halo}] [expr {$list_x - $macro_halo}]

# Clocks, resets and scan in the middle of the south edge
place_edge south [expr {$core_x + 0.35 * $core_w}] [expr {$core_x + 0.65 * $core_w}]

save_stage pins
