# ==============================================================================
# area_classes.tcl  Cell area of a layout database by class
# ==============================================================================
#
# Writes one row a class (cells and um2) and the hold cells by the endpoint
# that their chain ends at, with the count per SRAM input pin. Reads
# AREA_DATABASE and writes AREA_RESULT. Every standard cell falls in exactly
# one class; the script stops with an error if the classes do not add up to
# the cell area that the database holds.
#
# The ECO revision names its cells as repair does, so they fall in the class
# of their kind (hold, repair buffer, scan enable tree). Inverters and
# load-enable cells are found only where they read a register's output
# directly: behind a repair buffer they count as logic.
#
# Classes, taken in this order, the first that matches:
#   tap            well taps
#   clock_gate     clock gate cells of the clock gate wrapper
#   clock_tree     cells that drive a clock net: tree buffers, SRAM clock
#                  taps, split root drivers
#   scan_enable    the scan enable tree
#   hold           cells that hold repair inserted (name hold*)
#   port_buffer    buffers on a port net (input*, output*)
#   repair_buffer  buffers and inverters that repair inserted for slew, load,
#                  fanout, setup or ties (rebuffer*, load_slew*, split*,
#                  wire*, max_*, tie*)
#   flop           registers, at the size of the QN-only flop that synthesis
#                  chose; the rest of the scan flop's area is scan_swap
#   qn_inverter    inverters whose input a register's QN drives
#   load_enable    cells that drive a register's D pin and read that same
#                  register's output, directly or through its QN inverter
#   logic          every other cell that synthesis wrote

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set database_path $::env(AREA_DATABASE)
set result_path   $::env(AREA_RESULT)

set_thread_count 4
read_db $database_path
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc area_of {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc is_flop {master} {
    regexp {^(SDF|DFF|ASYNC_DFF)} [$master getName]
}

# QN-only flop that the scan swap replaced, by scan flop
set unswapped {}
foreach {plain scan} $scan_twins {
    dict set unswapped $scan $plain
}
proc plain_master {master} {
    global unswapped
    set name [$master getName]
    regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> base suffix
    if {[dict exists $unswapped $base]} {
        return [[ord::get_db] findMaster [dict get $unswapped $base]_$suffix]
    }
    return $master
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Nets that a register's QN or Q drives, and the register of each
set flop_net {}
set qn_inverter_net {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        dict set flop_net [[$iterm getNet] getName] [$inst getName]
    }
}
# Inverters on a register's output
set qn_inverters {}
foreach inst [$block getInsts] {
    if {![string match INV* [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || ![dict exists $flop_net [$input getName]]} continue
    set flop [dict get $flop_net [$input getName]]
    dict set qn_inverters [$inst getName] $flop
    set out [output_net $inst]
    if {$out ne "NULL"} {
        dict set qn_inverter_net [$out getName] $flop
    }
}

# Cells that drive a register's D pin and read that register's own output
set load_enable {}
foreach inst [$block getInsts] {
    if {![is_flop [$inst getMaster]]} continue
    set d [$inst findITerm D]
    if {$d eq "NULL" || [$d getNet] eq "NULL"} continue
    set driver "NULL"
    foreach iterm [[$d getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || [is_flop [$driver getMaster]]} continue
    foreach iterm [$driver getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set name [[$iterm getNet] getName]
        if {([dict exists $flop_net $name] && [dict get $flop_net $name] eq [$inst getName]) ||
            ([dict exists $qn_inverter_net $name] && [dict get $qn_inverter_net $name] eq [$inst getName])} {
            dict set load_enable [$driver getName] 1
            break
        }
    }
}

# Scan enable tree: the buffers and inverters that the scan_en port net
# reaches through buffers and inverters alone, whoever inserted them
set scan_enable {}
set front [list [$block findNet scan_en]]
while {[llength $front]} {
    set next {}
    foreach net $front {
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            if {[dict exists $scan_enable [$inst getName]]} continue
            dict set scan_enable [$inst getName] 1
            lappend next [output_net $inst]
        }
    }
    set front $next
}

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

set classes {tap spare clock_gate clock_tree scan_enable hold port_buffer repair_buffer
             flop scan_swap qn_inverter load_enable logic}
foreach class $classes {
    set cells($class) 0
    set area($class) 0.0
}
set total_cells 0
set total_area  0.0
set hold_insts  {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set type [$master getType]
    set mname [$master getName]
    if {[string match FILLER* $mname]} continue
    set name [$inst getName]
    set a [area_of $master]
    incr total_cells
    set total_area [expr {$total_area + $a}]
    set out [output_net $inst]

    if {[string match TAPCELL* $mname]} {
        set class tap
    } elseif {[string match spare_* $name]} {
        set class spare
    } elseif {[string match ICG* $mname]} {
        set class clock_gate
    } elseif {$out ne "NULL" && [$out getSigType] eq "CLOCK"} {
        set class clock_tree
    } elseif {[dict exists $scan_enable $name]} {
        set class scan_enable
    } elseif {[string match hold* $name]} {
        set class hold
        lappend hold_insts $inst
    } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
        set class port_buffer
    } elseif {[regexp {^(rebuffer|load_slew|split|wire|max_|tie)} $name]} {
        set class repair_buffer
    } elseif {[is_flop $master]} {
        set plain [area_of [plain_master $master]]
        incr cells(flop)
        set area(flop) [expr {$area(flop) + $plain}]
        set area(scan_swap) [expr {$area(scan_swap) + $a - $plain}]
        continue
    } elseif {[dict exists $qn_inverters $name]} {
        set class qn_inverter
    } elseif {[dict exists $load_enable $name]} {
        set class load_enable
    } else {
        set class logic
    }
    incr cells($class)
    set area($class) [expr {$area($class) + $a}]
}

set sum 0.0
set count 0
foreach class $classes {
    set sum [expr {$sum + $area($class)}]
    incr count $cells($class)
}
if {$count != $total_cells || abs($sum - $total_area) > 0.01} {
    error "area_classes: classes hold $count cells and $sum um2, the database $total_cells and $total_area"
}

# ------------------------------------------------------------------------------
# Hold cells by endpoint
# ------------------------------------------------------------------------------

# Each hold cell is followed forward through hold cells to the pins that its
# chain ends at, and charged to the first of them
proc hold_endpoint {inst} {
    set seen {}
    while 1 {
        set net [output_net $inst]
        if {$net eq "NULL"} { return [list none ""] }
        set next "NULL"
        set sink ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[string match hold* [$load getName]]} {
                set next $load
            } elseif {$sink eq ""} {
                set sink $iterm
            }
        }
        if {$sink ne ""} {
            set load [$sink getInst]
            set master [$load getMaster]
            set pin [[$sink getMTerm] getName]
            if {[$master isBlock]} { return [list macro [$load getName]/$pin] }
            if {[is_flop $master]} {
                if {$pin eq "SI"} { return [list scan_in [$load getName]/$pin] }
                return [list register [$load getName]/$pin]
            }
            if {[string match ICG* [$master getName]]} { return [list clock_gate_enable [$load getName]/$pin] }
            return [list logic [$load getName]/$pin]
        }
        if {[llength [$net getBTerms]]} { return [list port [$net getName]] }
        if {$next eq "NULL" || [dict exists $seen [$next getName]]} { return [list none ""] }
        dict set seen [$next getName] 1
        set inst $next
    }
}

set sink_kinds {macro register scan_in clock_gate_enable logic port none}
foreach kind $sink_kinds {
    set hold_cells_of($kind) 0
    set hold_area_of($kind) 0.0
}
set per_pin {}
foreach inst $hold_insts {
    lassign [hold_endpoint $inst] kind pin
    incr hold_cells_of($kind)
    set hold_area_of($kind) [expr {$hold_area_of($kind) + [area_of [$inst getMaster]]}]
    if {$kind eq "macro"} {
        dict incr per_pin $pin
    }
}

# SRAM input pins and the hold cells of each macro
set macro_inputs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set n 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            incr n
        }
    }
    dict set macro_inputs [$inst getName] $n
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set out [open $result_path w]
puts $out "# Cell area by class of $database_path, written by scripts/area_classes.tcl"
puts $out [format "%-16s %8s %10s" class cells um2]
foreach class $classes {
    puts $out [format "%-16s %8d %10.1f" $class $cells($class) $area($class)]
}
puts $out [format "%-16s %8d %10.1f" total $total_cells $total_area]
puts $out ""
puts $out [format "%-18s %8s %10s" hold_endpoint cells um2]
foreach kind $sink_kinds {
    puts $out [format "%-18s %8d %10.1f" $kind $hold_cells_of($kind) $hold_area_of($kind)]
}
puts $out ""
puts $out [format "%-44s %7s %11s %11s %9s" macro inputs hold_cells pins_held per_input]
dict for {macro inputs} $macro_inputs {
    set held 0
    set pins 0
    dict for {pin n} $per_pin {
        if {[string first "$macro/" $pin] == 0} {
            incr held $n
            incr pins
        }
    }
    puts $out [format "%-44s %7d %11d %11d %9.2f" $macro $inputs $held $pins [expr {double($held) / $inputs}]]
}
close $out
puts [exec cat $result_path]
