# ==============================================================================
# equivalence_netlist.tcl  Placed netlist for the equivalence check
# ==============================================================================

read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# Netlist of the stage
if {[info exists ::env(PLACED_NETLIST)]} {
    write_verilog $::env(PLACED_NETLIST)
}

# Deliberate fault
if {[info exists ::env(NETLIST_EDIT)]} {
    source $::env(NETLIST_EDIT)
}

# Scan outputs off the compared copy
# The RTL ties scan_out low and the chains only exist after stitching, so the
# ports are left out of both designs. With scan_en held low the SI pins are
# unobserved.
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}

# Cells without logic
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(COMPARED_NETLIST)
