# ==============================================================================
# check_eco_frozen.tcl  Macros and registers unmoved since the base
# ==============================================================================

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set database_path  [setting CHECK_DATABASE  build/mkr_eco/6_final.odb]
set table_path     [setting CHECK_TABLE     build/mkr_eco/reports/frozen_eco.txt]
set reference_path [setting CHECK_REFERENCE ""]

# ------------------------------------------------------------------------------
# Macros and registers of one database
# ------------------------------------------------------------------------------

if {![file exists $database_path]} {
    puts "check_eco_frozen: FAIL no database $database_path"
    exit 1
}
read_db $database_path

# An edit of the database, applied first to show that a faulty one fails
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}

set rows {}
set kinds {macro 0 register 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master isSequential]} {
        set kind register
    } else {
        continue
    }
    dict incr kinds $kind
    dict set rows [$inst getName] [list $kind [$master getName] {*}[$inst getLocation] [$inst getOrient]]
}
file mkdir [file dirname $table_path]
set channel [open $table_path w]
foreach name [lsort [dict keys $rows]] {
    puts $channel [list $name {*}[dict get $rows $name]]
}
close $channel
puts "check_eco_frozen: [dict get $kinds macro] macros and [dict get $kinds register] registers in $database_path"

set failures 0
if {![dict get $kinds macro] || ![dict get $kinds register]} {
    puts "check_eco_frozen: FAIL no macro or no register to compare"
    incr failures
}

# ------------------------------------------------------------------------------
# Comparison with the base
# ------------------------------------------------------------------------------

proc report {text} {
    global failures
    if {[incr failures] <= 20} {
        puts "check_eco_frozen: FAIL $text"
    }
}

if {$reference_path ne ""} {
    if {![file exists $reference_path]} {
        puts "check_eco_frozen: FAIL no reference table $reference_path"
        exit 1
    }
    set reference {}
    set channel [open $reference_path]
    foreach line [split [read $channel] "\n"] {
        if {[llength $line]} {
            dict set reference [lindex $line 0] [lrange $line 1 end]
        }
    }
    close $channel
    if {![dict size $reference]} {
        puts "check_eco_frozen: FAIL empty reference table $reference_path"
        exit 1
    }

    dict for {name row} $reference {
        lassign $row kind master x y orient
        if {![dict exists $rows $name]} {
            report "$kind $name is gone"
            continue
        }
        lassign [dict get $rows $name] - now_master now_x now_y now_orient
        if {$now_master ne $master} {
            report "$kind $name changed master from $master to $now_master"
        }
        if {$now_x != $x || $now_y != $y || $now_orient ne $orient} {
            report "$kind $name moved from $x $y $orient to $now_x $now_y $now_orient"
        }
    }
    dict for {name row} $rows {
        if {![dict exists $reference $name]} {
            report "[lindex $row 0] $name is new"
        }
    }
    puts "check_eco_frozen: [dict size $reference] cells compared with $reference_path"
}

if {$failures} {
    puts "check_eco_frozen: FAIL $failures faults"
    exit 1
}
puts "check_eco_frozen: PASS"
