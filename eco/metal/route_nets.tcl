# ==============================================================================
# route_nets.tcl  Routing of a metal ECO's changed nets alone
# ==============================================================================

source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow settings.tcl]

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set def_path    [setting METAL_DEF        ""]
set nets_path   [setting METAL_NETS       ""]
set routed_path [setting METAL_ROUTED_DEF ""]
set report_dir  [setting METAL_REPORTS    [file dirname $routed_path]]
foreach {name value} [list METAL_DEF $def_path METAL_NETS $nets_path METAL_ROUTED_DEF $routed_path] {
    if {$value eq ""} {
        error "route_nets: $name is not set"
    }
}
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set threads      4
set bottom_layer M2
# Each layer that the new wires reach is a mask to change. Short nets among
# the cells route clean up to M4, and the wiring that they replace often
# reaches M4 as well, so a top of M3 saves no mask while it leaves M2 as the
# only horizontal layer. M5 added detours and two masks (V4, M5) for nothing:
# set METAL_TOP_LAYER=M5 only where M4 leaves violations. M6 and M7 carry the
# clock trunks and supply straps and stay closed.
set top_layer    [setting METAL_TOP_LAYER M4]
if {$top_layer ni {M3 M4 M5}} {
    error "route_nets: top layer $top_layer is not M3, M4 or M5"
}

# ------------------------------------------------------------------------------
# Scratch session from the DEF
# ------------------------------------------------------------------------------

# The patched design comes as a DEF, so the scratch database is built from it
# and the platform LEFs, as the flow reads them
set start [clock milliseconds]
set_thread_count $threads
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $def_path
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

set changed {}
set channel [open $nets_path]
foreach line [split [read $channel] "\n"] {
    set name [string trim $line]
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "route_nets: no net $name in $def_path"
    }
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        error "route_nets: $name is special or not a signal net"
    }
    if {[$net getWire] ne "NULL"} {
        error "route_nets: $name still has wiring in $def_path"
    }
    dict set changed $name $net
}
close $channel
if {![dict size $changed]} {
    error "route_nets: no net listed in $nets_path"
}

# ------------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------------

# Every other net becomes special, with a copy of its shapes as special wires,
# so that both routers take it as fixed. Its own wiring is detached for the
# run, since the detailed router also reads it and flags every via of the copy
# as a cut short, and is attached again unchanged before the DEF is written.
set held   {}
set shapes 0
set iterator [odb::dbWireShapeItr]
set shape    [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr shapes
        }
        $wire detach
    }
    $net setSpecial
    lappend held $net $wire
}
puts "route_nets: [dict size $held] nets held with $shapes shapes, [dict size $changed] to route"

# ------------------------------------------------------------------------------
# Global and detailed route
# ------------------------------------------------------------------------------

set_routing_layers -signal $bottom_layer-$top_layer
global_route -verbose

detailed_route \
    -output_drc $report_dir/metal_route_drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -verbose 1
set violations [detailed_route_num_drvs]
set antennas   [check_antennas -report_file $report_dir/metal_route_antenna.rpt]
puts "route_nets: $violations router violations, $antennas antenna violations"
if {$violations > 0} {
    error "route_nets: $violations router violations, see $report_dir/metal_route_drc.rpt"
}

# ------------------------------------------------------------------------------
# Held nets given back
# ------------------------------------------------------------------------------

foreach {net wire} $held {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {$wire ne "NULL"} {
        $wire attach $net
    }
}

# ------------------------------------------------------------------------------
# Routed DEF and summary
# ------------------------------------------------------------------------------

write_def $routed_path

set dbu [$block getDefUnits]
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "route_nets: $name has no wiring after routing"
    }
    puts [format "route_nets: %-24s %8.2f um" $name [expr {double([$wire getLength]) / $dbu}]]
}
puts "route_nets: done in [expr {([clock milliseconds] - $start) / 1000.0}] s"
