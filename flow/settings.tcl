# ==============================================================================
# settings.tcl  Paths and settings of the layout flow
# ==============================================================================

set design    mkr
set flow_dir  [file dirname [file normalize [info script]]]
set repo_dir  [file dirname $flow_dir]
set out_dir   [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/mkr"}]
set threads   6

# ------------------------------------------------------------------------------
# Platform
# ------------------------------------------------------------------------------

set platform     $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform/lib/NLDM
set tech_lef     $platform/lef/asap7_tech_1x_201209.lef
set sram_masters {fakeram_256x64 fakeram7_128x64 fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64}

set cell_lefs {}
foreach vt {L R SL} {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
    lappend cell_lefs $platform/lef/$master.lef
}

set slow_libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend slow_libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
    }
}
foreach master $sram_masters {
    lappend slow_libs $lib_dir/$master.lib
}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* DHL* DLL* ICG*}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set site_name         asap7sc7p5t
set utilization       0.54
set aspect            2.0
set core_margin       1.35
# Growth of the cell area from the scan netlist to the routed design (taps,
# placement buffers, clock tree, timing and hold repair); placement alone
# added 12% on the first netlist
set area_growth       1.20
# The outline fixed at RTL freeze (commit 1487740), as derived from that
# netlist's cell area in the specification (section 7.1); zero derives it
set core_width_fixed  297.0
set core_height_fixed 148.5

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set macro_halo        2.0
# Least gap between two macros side by side, above the wide-metal spacing of
# their M4 blockages
set macro_spacing     0.2
set tap_row_min       14.0
# The channel between the context columns holds their hold buffers. At
# 18.36 um the west pin edge of the east column took 12 of the 15 gcell edges
# over capacity (run 23), and at 23.76 none (run 26).
set context_channel   23.76
set list_channel      30.0
set context_west      0.19
set east_band         18.0
# Height kept free of the egress region under the list channel's mouth
set list_mouth        15.0
# Height left between the two walk stacks for horizontal routes
set stack_gap         20.0

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set pin_layers(west)  {M4 M6}
set pin_layers(east)  {M4 M6}
set pin_layers(north) {M5 M7}
set pin_layers(south) {M5 M7}
set pin_groups(west)  {req_}
set pin_groups(east)  {seg_}
set pin_groups(north) {fab_}
set pin_groups(south) {clk clk_fab rst_n rst_fab_n scan_en scan_mode scan_in scan_out}

# ------------------------------------------------------------------------------
# Taps and power grid
# ------------------------------------------------------------------------------

set tap_master        TAPCELL_ASAP7_75t_R
set tap_distance      25
set signal_layers     M2-M7
set clock_layers      M4-M7

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}
# Chain numbers of each clock, so that no chain crosses a domain
set scan_chains {
    clk     {0 1 2 3 4 5 6}
    clk_fab {7}
}
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 48

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Spread over the whole core: at 0.62 the cells left the west and east
# strips empty and overflowed the band above the context macros
set place_density     0.45
set place_pad         1
set area_per_period   20

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# One group's kinds and counts, x1 or stronger because a spare can't be sized
# once the masks are made. The weakest of them (OAI22x1) reaches the ECO's
# 108 ps aim at SS into 6.35 fF, which leaves about 26 um of wire beside three
# loads, so every standard cell lies within 20 um of a group.
set spare_kinds {
    INVx1_ASAP7_75t_R   2
    BUFx2_ASAP7_75t_R   1
    NAND2x1_ASAP7_75t_R 2
    NOR2x1_ASAP7_75t_R  2
    AND2x2_ASAP7_75t_R  1
    OR2x2_ASAP7_75t_R   1
    AOI21x1_ASAP7_75t_R 1
    AOI22x1_ASAP7_75t_R 1
    OAI21x1_ASAP7_75t_R 1
    OAI22x1_ASAP7_75t_R 1
    XOR2x1_ASAP7_75t_R  1
    XNOR2x1_ASAP7_75t_R 1
    SDFHx1_ASAP7_75t_R  1
    TIEHIx1_ASAP7_75t_R 1
}
set spare_tie   TIELOx1_ASAP7_75t_R
set spare_pitch 20.0
set spare_reach 20.0
# Least distance of a group from a macro's halo, where the macros' pins and
# hold buffers crowd the channels (run 40: a group 6 um from the east context
# column's pins left two gcell edges over capacity)
set spare_macro_gap 12.0

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Hold is repaired at the fast corner from the tree on
set fast_libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend fast_libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*]] 0]
    }
}
foreach master $sram_masters {
    lappend fast_libs $lib_dir/$master.lib
}

set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer   BUFx16f_ASAP7_75t_L
set clock_max_skew      30
# Slow-corner aim that keeps the typical clock-pin slew under 60 ps
set clock_max_slew      60
# SRAM clock pins run this far ahead of the mean register arrival (slow corner)
set macro_clock_early   30
set macro_clock_buffer  BUFx12f_ASAP7_75t_L
set macro_clock_reach   60
# Hold is repaired to the base's own uncertainty with a guard band for the
# gap between the router's figures and sign-off's, 0.2 ps at FF on run 18
set hold_margin         2
set hold_cells          {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set hold_area_limit     8.0

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Share of each layer's capacity that global routing keeps back. Run 03
# routed in detail with no violation off the pins at 1,171 gcell edges over
# capacities adjusted by 0.5, 0.3 and 0.2, so the upper layers keep back less.
# M6 carries the horizontal routes over the macros, which block the layers
# below it. On runs 45 and 46 it alone had edges over capacity, each one track
# over at a macro pin face with free tracks left. Its gcell edges hold 9
# tracks or fewer, so any share kept back rounds down to a whole track, and
# M6 keeps none.
set route_adjustments {
    M2     0.40
    M3     0.30
    M4-M5  0.10
    M6     0.00
    M7     0.10
}
set routed_repair_rounds 2
# Rerouting passes over congested edges; the default ended at 14 edges over
# capacity that were still falling by one or two a pass (run 14)
set route_congestion_passes 100
# Gcell edges over capacity that detailed routing accepts
set route_overflow_allowed 0

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ------------------------------------------------------------------------------
# Common steps
# ------------------------------------------------------------------------------

proc read_timing_views {} {
    global slow_libs dont_use_cells platform
    foreach lib $slow_libs {
        read_liberty $lib
    }
    set_dont_use $dont_use_cells
    source $platform/setRC.tcl
}

proc read_mode {mode} {
    global repo_dir
    read_sdc $repo_dir/constraints/mkr_$mode.sdc
}

proc load_stage {stage} {
    global out_dir threads
    set_thread_count $threads
    read_db $out_dir/$stage.odb
}

proc save_stage {stage} {
    global out_dir
    write_db $out_dir/$stage.odb
}

# A step that only the router's own commands can do, from the tool layer
proc run_hook {name} {
    if {![info exists ::env(LAYOUT_HOOKS)]} {
        error "no hook folder for $name: LAYOUT_HOOKS is not set"
    }
    uplevel #0 [list source [file join $::env(LAYOUT_HOOKS) $name.tcl]]
}

# Both modes at the slow and the fast corner, from the clock tree on. The
# modes and scenes are made before the constraints are read, so that the port
# budgets can measure the tree at every corner.
proc read_scene_views {} {
    global slow_libs fast_libs dont_use_cells platform
    set done {}
    foreach lib [concat $slow_libs $fast_libs] {
        if {[dict exists $done $lib]} continue
        read_liberty $lib
        dict set done $lib 1
    }
    set_dont_use $dont_use_cells
    source $platform/setRC.tcl
    foreach mode {func shift} {
        set_mode $mode
        define_scene ${mode}_slow -mode $mode -liberty $slow_libs
        define_scene ${mode}_fast -mode $mode -liberty $fast_libs
    }
    read_modes
}

proc read_modes {} {
    global repo_dir
    foreach mode {func shift} {
        read_sdc -mode $mode $repo_dir/constraints/mkr_$mode.sdc
    }
    set_scene func_slow
}

# Worst slack and total negative slack of each scene, in ps
proc report_scenes {file} {
    set table [open $file w]
    puts $table [format "%-12s %10s %12s %10s %12s" scene setup_wns setup_tns hold_wns hold_tns]
    foreach scene [sta::scenes] {
        set row [list [$scene name]]
        foreach side {max min} {
            lappend row [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            lappend row [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
        puts $table [format "%-12s %10.1f %12.1f %10.1f %12.1f" {*}$row]
    }
    close $table
    puts [exec cat $file]
}
