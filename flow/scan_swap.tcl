# ==============================================================================
# scan_swap.tcl  Flops to their scan twins, synchronizers kept
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/netlist.tcl
load_stage pdn

set block [ord::get_db_block]
set db    [ord::get_db]

lassign [find_synchronizers] domain first second
set keep {}
foreach inst [concat $first $second] {
    dict set keep $inst 1
}

set scan_enable [[$block findBTerm scan_en] getNet]

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# A new instance takes the old one's name and nets, since the twin has two
# more pins and the masters can't be exchanged in place.
set swapped 0
foreach inst [dict keys $domain] {
    if {[dict exists $keep $inst]} continue
    set master [[$inst getMaster] getName]
    set twin ""
    foreach {plain scan} $scan_twins {
        if {[string match "${plain}_*" $master]} {
            set twin [$db findMaster [string map [list $plain $scan] $master]]
        }
    }
    if {$twin eq ""} continue

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set scan [odb::dbInst_create $block $twin ${name}_scan_swap]
    odb::dbInst_destroy $inst
    $scan rename $name
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

global_connect

set report [open $out_dir/scan_swap.rpt w]
puts $report "swapped      $swapped"
puts $report "first_stage  [llength $first]"
puts $report "second_stage [llength $second]"
foreach inst $first {
    puts $report "keep first  [$inst getName]"
}
foreach inst $second {
    puts $report "keep second [$inst getName]"
}
close $report
puts "scan_swap: $swapped flops swapped, [llength $first] + [llength $second] synchronizer stages kept"

save_stage scan_swap
