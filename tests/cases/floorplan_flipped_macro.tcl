# ---------------------------------------------------------------------------
# floorplan_flipped_macro.tcl : lower reorder macro unflipped, pins away
# ---------------------------------------------------------------------------
# expect: orientation

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_reorder1_hi* [$inst getName]]} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus $status
  }
}
