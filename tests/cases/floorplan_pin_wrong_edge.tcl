# ---------------------------------------------------------------------------
# floorplan_pin_wrong_edge.tcl : egress valid pin moved to the east edge
# ---------------------------------------------------------------------------
# expect: pins

set block [ord::get_db_block]
set bterm [$block findBTerm m_axis_tvalid]
set layer [[[ord::get_db] getTech] findLayer Metal3]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set die [$block getDieArea]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - 400}] [expr {$y - 100}] [$die xMax] [expr {$y + 100}]
$bpin setPlacementStatus PLACED
