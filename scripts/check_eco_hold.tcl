# ==============================================================================
# check_eco_hold.tcl  Hold cell share of the ECO revision's area
# ==============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set database_path [setting CHECK_DATABASE   build/mkr_eco/6_final.odb]
set hold_lists    [setting CHECK_HOLD_LISTS ""]
set removed_lists [setting CHECK_HOLD_REMOVED ""]

# ------------------------------------------------------------------------------
# Hold cell lists of the base stages and of the ECO
# ------------------------------------------------------------------------------

if {![llength $hold_lists]} {
    puts "check_eco_hold: FAIL no hold cell lists given"
    exit 1
}
set listed {}
foreach file $hold_lists {
    if {![file exists $file]} {
        puts "check_eco_hold: FAIL no hold cell list $file"
        exit 1
    }
    set channel [open $file]
    set number 0
    foreach line [split [read $channel] "\n"] {
        incr number
        if {[string trim $line] eq ""} continue
        if {[catch {llength $line} fields] || $fields != 2} {
            puts "check_eco_hold: FAIL line $number of $file is not an instance and a master: $line"
            exit 1
        }
        dict set listed [lindex $line 0] 1
    }
    close $channel
}

# ------------------------------------------------------------------------------
# Cell areas
# ------------------------------------------------------------------------------

if {![file exists $database_path]} {
    puts "check_eco_hold: FAIL no database $database_path"
    exit 1
}
read_db $database_path

# An edit of the database, applied first to show that a faulty one fails
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Every delay cell counts as a hold cell, listed or not
set cells      0
set cell_area  0.0
set hold_count 0
set hold_area  0.0
set found      {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {[$master isBlock] || $type eq "CORE_SPACER" || $type eq "CORE_WELLTAP"} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    set hold [dict exists $listed [$inst getName]]
    if {$hold} {
        dict set found [$inst getName] 1
    }
    foreach pattern $hold_cells {
        if {[string match $pattern [$master getName]]} {
            set hold 1
        }
    }
    if {$hold} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set failures 0
if {!$cells} {
    puts "check_eco_hold: FAIL no standard cells in $database_path"
    exit 1
}
# A listed name that the database lacks, and that no repair removed, means
# lists of another run
set removed 0
foreach file $removed_lists {
    if {![file exists $file]} {
        puts "check_eco_hold: FAIL no list of removed hold cells $file"
        exit 1
    }
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[llength $line] && [dict exists $listed [lindex $line 0]] && ![dict exists $found [lindex $line 0]]} {
            incr removed
        }
    }
    close $channel
}
set absent [expr {[dict size $listed] - [dict size $found] - $removed}]
if {$absent} {
    puts "check_eco_hold: FAIL $absent listed hold cells are not in $database_path"
    incr failures
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "check_eco_hold: %d cells of %.1f um2, %d hold cells of %.1f um2, %.2f%% (limit under %.0f%%)" \
    $cells $cell_area $hold_count $hold_area $share $hold_area_limit]
if {$share >= $hold_area_limit} {
    puts [format "check_eco_hold: FAIL hold cells take %.2f%% of the cell area" $share]
    incr failures
}

if {$failures} {
    puts "check_eco_hold: FAIL $failures faults"
    exit 1
}
puts "check_eco_hold: PASS"
