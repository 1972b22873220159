# ==============================================================================
# views.tcl  Abstract, timing model and timing reports, one run each
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set corner $::env(VIEW_CORNER)
set corner_names {slow SS typ TT fast FF}
if {![dict exists $corner_names $corner]} {
    error "views: corner $corner is none of [dict keys $corner_names]"
}
set process [dict get $corner_names $corner]

set_thread_count $threads
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
    }
}
foreach master $sram_masters {
    read_liberty $lib_dir/$master.lib
}
read_db $out_dir/6_final.odb
read_spef $out_dir/6_final.spef

set sdc  $::env(VIEW_SDC)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
set ::clock_tree_built 1
file mkdir $out_dir/views

# ------------------------------------------------------------------------------
# Timing reports of one mode, or the timing model and abstract
# ------------------------------------------------------------------------------

if {$mode ne ""} {
    read_sdc $sdc

    # Path groups of the block's timing risks
    set macro_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            lappend macro_cells [$inst getName]
        }
    }
    group_path -name ports_in   -from [all_inputs -no_clocks]
    group_path -name ports_out  -to   [all_outputs]
    group_path -name to_fabric  -from [get_clocks clk]     -to [get_clocks clk_fab]
    group_path -name to_core    -from [get_clocks clk_fab] -to [get_clocks clk]
    group_path -name direct_in  -to   [get_cells {u_egress.middle*}]
    group_path -name direct_out -from [get_cells {u_egress.middle*}]
    group_path -name macro_read -from [get_cells $macro_cells]

    set report $out_dir/views/timing_${mode}_$corner.rpt
    sta::with_output_to_variable text {
        report_worst_slack -max -digits 1
        report_worst_slack -min -digits 1
        report_tns -max -digits 1
        report_tns -min -digits 1
        report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
        report_checks -path_delay max -group_path_count 10 -format end -digits 1
        report_checks -path_delay min -group_path_count 10 -format end -digits 1
        report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1
        report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1
    }
    set channel [open $report w]
    puts $channel "# $mode mode at $process, parasitics of [file tail $out_dir]/6_final.spef"
    puts $channel $text
    close $channel
    if {$corner eq "slow"} {
        write_sdc $out_dir/views/mkr_$mode.sdc
    }
} else {
    # A model with the port drivers of the block's own constraints would count
    # them into every arc, and the top level adds its own. Their lines are
    # skipped while the constraints are read.
    rename set_driving_cell block_set_driving_cell
    proc set_driving_cell {args} {}
    read_sdc $sdc
    rename set_driving_cell {}
    rename block_set_driving_cell set_driving_cell

    write_timing_model -library_name mkr_$corner $out_dir/views/mkr_$corner.lib
    if {$corner eq "typ"} {
        write_abstract_lef $out_dir/views/mkr.lef
    }
}
