# ==============================================================================
# floorplan_bad_edit.tcl  Layout faults that the floorplan check must catch
# ==============================================================================

set block [ord::get_db_block]

# A list macro turned to face away from its channel
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        break
    }
}

# A request pin moved to the north edge
set bterm [$block findBTerm {req_data[0]}]
foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
set die  [$block getDieArea]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M5] 100000 [expr {[$die yMax] - 240}] 100048 [$die yMax]
$bpin setPlacementStatus PLACED

# A fabric flop hung on a core flop's scan output, joining the two domains
set core_flop ""
set fabric_flop ""
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [clock_root [$inst findITerm CLK]]
    if {$clock eq "clk" && $core_flop eq ""} {
        set core_flop $inst
    } elseif {$clock eq "clk_fab" && $fabric_flop eq ""} {
        set fabric_flop $inst
    }
}
set scan_input [$fabric_flop findITerm SI]
$scan_input disconnect
$scan_input connect [[$core_flop findITerm QN] getNet]
