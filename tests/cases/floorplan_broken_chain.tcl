# ---------------------------------------------------------------------------
# floorplan_broken_chain.tcl : one scan input left open mid-chain
# ---------------------------------------------------------------------------
# expect: scan_chains

foreach inst [[ord::get_db_block] getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
    $scan_input disconnect
    break
  }
}
