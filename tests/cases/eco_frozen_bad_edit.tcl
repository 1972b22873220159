# ==============================================================================
# eco_frozen_bad_edit.tcl  One flop moved, which the frozen check must catch
# ==============================================================================

foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 540}] $y
    puts "eco_frozen_bad_edit: [$inst getName] moved by 0.54 um"
    break
}
