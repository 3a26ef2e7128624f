# ---------------------------------------------------------------------------
# route_overlapping_macro.tcl : one SRAM moved onto another
# ---------------------------------------------------------------------------
# expect: macros

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set target [[lindex $macros 1] getLocation]
set moved [lindex $macros 0]
set status [$moved getPlacementStatus]
$moved setPlacementStatus PLACED
$moved setLocation [lindex $target 0] [lindex $target 1]
$moved setPlacementStatus $status
