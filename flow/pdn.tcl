# ==============================================================================
# pdn.tcl  Power grid from rails to the M9 supply pins
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
load_stage taps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 21.60 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.200 -pitch 21.60 -offset 6.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.200 -pitch 21.60 -offset 4.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stock via arrays break the V6 and V8 spacing rules, so their cut pitch is widened
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# M5 straps cross each macro and pick up its M4 supply pins
set short_sram fakeram7_64x28
set halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
define_pdn_grid -name sram -macro -cells [lsearch -all -inline -not $sram_masters $short_sram] \
    -voltage_domains CORE -halo $halo
add_pdn_stripe  -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.40 -offset 0.800
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# The 6 um tag macro spans a single core M6 stripe of each net and no M7
# strap, which left it 39 mV down at SS (run 16). Its own M6 and M7 straps
# take its current straight up to M8, whose offset puts a stripe of each net
# across it.
define_pdn_grid -name short_sram -macro -cells $short_sram -voltage_domains CORE -halo $halo
add_pdn_stripe  -grid short_sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.40 -offset 0.800
add_pdn_stripe  -grid short_sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.40 -offset 0.400
add_pdn_stripe  -grid short_sram -layer M7 -width 0.544 -spacing 0.448 -pitch 5.40 -offset 1.000
add_pdn_connect -grid short_sram -layers {M4 M5}
add_pdn_connect -grid short_sram -layers {M5 M6}
add_pdn_connect -grid short_sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid short_sram -layers {M7 M8}

pdngen

save_stage pdn
