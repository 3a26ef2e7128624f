# ---------------------------------------------------------------------------
# route_supply_open.tcl : one cell's power pin left unconnected
# ---------------------------------------------------------------------------
# expect: supply

foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
