# ---------------------------------------------------------------------------
# route_unrouted_net.tcl : wiring of one signal net removed
# ---------------------------------------------------------------------------
# expect: routing

foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [llength [$net getITerms]] >= 2} {
    odb::dbWire_destroy [$net getWire]
    break
  }
}
