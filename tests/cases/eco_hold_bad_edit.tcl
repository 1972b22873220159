# ==============================================================================
# eco_hold_bad_edit.tcl  Delay cells past the hold share limit
# ==============================================================================

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]

# At 0.102 um2 a cell, 12,000 delay cells add about 9% of the cell area
for {set index 0} {$index < 12000} {incr index} {
    odb::dbInst_create $block $master eco_hold_bad_$index
}
puts "eco_hold_bad_edit: 12000 delay cells added"
