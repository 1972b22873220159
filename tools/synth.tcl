# ==============================================================================
# synth.tcl  gatesyn synthesis of the key resolver
# ==============================================================================

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM

set_thread_count 8

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The slow corner in three thresholds; the first file sets ps and fF
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
    }
}

# SRAM macros last, since their views are in ns and pF
set sram_masters {fakeram_256x64 fakeram7_128x64 fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64}
foreach master $sram_masters {
    read_liberty $lib_dir/$master.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
    read_lef -library $platform/lef/$master.lef
}

# Registers map only to DFFHQNx1 to x3, whose scan twins SDFHx1 to x3 hold
# the same polarity, and to DFFASRHQNx1 in the reset synchronizers. The
# instantiated ICGx1 gates stay as written.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* DHL* DLL* ICG*}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# Every RTL register keeps its own cell and name, in its own polarity, so that
# the RTL and equivalence checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------

read_rtl -top mkr {*}$rtl_files
link_design mkr
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates placed in the RTL stay, enabled or not
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

file mkdir $out_dir
synthesize -stages $out_dir/stages
write_hints $out_dir/hints

report_results
report_cell_usage
report_checks -path_count 20 -group_path_count 5

write_netlist $out_dir/mkr.v
