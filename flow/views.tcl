# ==============================================================================
# views.tcl  Abstract and timing model of the block, one corner a run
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

# A model with the port drivers of the block's own constraints would count
# them into every arc, and the top level adds its own. Their lines are
# skipped while the constraints are read.
set ::clock_tree_built 1
rename set_driving_cell block_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $repo_dir/constraints/mkr_func.sdc
rename set_driving_cell {}
rename block_set_driving_cell set_driving_cell

file mkdir $out_dir/views
write_timing_model -library_name mkr_$corner $out_dir/views/mkr_$corner.lib
if {$corner eq "typ"} {
    write_abstract_lef $out_dir/views/mkr.lef
}
