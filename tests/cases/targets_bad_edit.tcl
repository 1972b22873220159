# ==============================================================================
# targets_bad_edit.tcl  Vt swap that the target check must catch
# ==============================================================================

set database [ord::get_db]
set block    [ord::get_db_block]

# Every second LVT or RVT cell moved to its SLVT twin of the same footprint
set turn    0
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
    if {![regexp {^(.*_ASAP7_75t)_[LR]$} [$master getName] -> stem]} continue
    if {[incr turn] % 2} continue
    set twin [$database findMaster ${stem}_SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "targets_bad_edit: $swapped cells swapped to SLVT"
