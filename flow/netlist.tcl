# ==============================================================================
# netlist.tcl  Netlist queries shared by the scan stages
# ==============================================================================

# Sequential cells and macros end a trace through logic
proc is_sequential {master} {
    expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            set bterms [$net getBTerms]
            return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : ""}]
        }
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        if {[string match ICG* $name]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# Registers and ports that reach a data pin within a few levels of logic; a
# cone deeper than that is reported as {deep}
proc start_points {iterm {levels 8}} {
    set found {}
    set front [list $iterm]
    for {set level 0} {$level < $levels && [llength $front]} {incr level} {
        set next {}
        foreach input $front {
            set net [$input getNet]
            if {$net eq "NULL"} continue
            set driver [driver_of $net]
            if {$driver eq ""} {
                foreach bterm [$net getBTerms] {
                    dict set found port:[$bterm getName] 1
                }
                continue
            }
            set inst [$driver getInst]
            if {[is_sequential [$inst getMaster]]} {
                dict set found $inst 1
                continue
            }
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal]} {
                    lappend next $pin
                }
            }
        }
        set front $next
    }
    if {[llength $front]} {
        dict set found deep 1
    }
    dict keys $found
}

proc only_buffers {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[is_sequential [$inst getMaster]]} {
            return $inst
        }
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Clock of every flop, and the two stages of every synchronizer: a first stage
# samples only registers of the other clock, and a second stage samples only a
# first stage, through nothing but buffers and inverters.
proc find_synchronizers {} {
    set domain {}
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![regexp {^(DFF|SDF)} [$master getName]]} continue
        lappend flops $inst
        dict set domain $inst [clock_root [$inst findITerm CLK]]
    }
    set first {}
    foreach inst $flops {
        set starts [start_points [$inst findITerm D]]
        set foreign 0
        set own 0
        foreach start $starts {
            if {$start eq "deep"} {
                set own 1
            } elseif {[string match port:* $start]} {
                continue
            } elseif {[dict exists $domain $start] && [dict get $domain $start] ne [dict get $domain $inst]} {
                set foreign 1
            } else {
                set own 1
            }
        }
        if {$foreign && !$own} {
            dict set first $inst 1
        }
    }
    set second {}
    foreach inst $flops {
        set source [only_buffers [$inst findITerm D]]
        if {$source ne "" && [dict exists $first $source]} {
            dict set second $inst 1
        }
    }
    list $domain [dict keys $first] [dict keys $second]
}
