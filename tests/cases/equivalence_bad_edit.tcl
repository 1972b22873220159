# ==============================================================================
# equivalence_bad_edit.tcl  Netlist fault the equivalence check must catch
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# Cell that drives req_ready
set port_net [[$block findBTerm req_ready] getNet]
set gate ""
foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
    }
}
if {$gate eq ""} {
    error "equivalence_bad_edit: no cell drives req_ready"
}

# The fault inverts the port as a whole, so that req_ready is high while
# rst_n is low whatever state the registers hold. The driver must therefore
# be a buffer or inverter with a single input.
set inputs {}
foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal]} {
        lappend inputs $iterm
    }
}
if {[llength $inputs] != 1} {
    error "equivalence_bad_edit: [$gate getName] ([[$gate getMaster] getName]) has [llength $inputs] inputs, not one"
}
set input [lindex $inputs 0]

# Inverter into that input
set source   [$input getNet]
set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] bad_edit_inverter]
set inverted [odb::dbNet_create $block bad_edit_inverted]
$input disconnect
$input connect $inverted
[$inverter findITerm A] connect $source
[$inverter findITerm Y] connect $inverted

puts "equivalence_bad_edit: pin [[$input getMTerm] getName] of [$gate getName] ([[$gate getMaster] getName]) inverted"
