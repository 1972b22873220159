# ==============================================================================
# scenes.tcl  Both modes at SS and FF with the ECO's constraints
# ==============================================================================

set ::clock_tree_built 1
set done {}
foreach lib [concat $slow_libs $fast_libs] {
    if {[dict exists $done $lib]} continue
    read_liberty $lib
    dict set done $lib 1
}
source $platform/setRC.tcl
foreach mode {func shift} {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
}
foreach mode {func shift} {
    read_sdc -mode $mode $repo_dir/eco/mkr_eco_$mode.sdc
}
set_scene func_slow
