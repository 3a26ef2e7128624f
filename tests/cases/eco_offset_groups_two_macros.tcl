# ---------------------------------------------------------------------------
# eco_offset_groups_two_macros.tcl : reorder lane register also drives a bank
# ---------------------------------------------------------------------------
# expect: classify

set block [ord::get_db_block]
set register ""
foreach inst [$block getInsts] {
  if {[string match {u_mbist.g_reorder*addr_q*} [$inst getName]] && [$inst findITerm Q] ne "NULL"} {
    set register $inst
    break
  }
}
set pin ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_pktbuf.u_bank0* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[string match A_BIST_ADDR* [[$iterm getMTerm] getName]]} {
        set pin $iterm
        break
      }
    }
  }
}
if {$register eq "" || $pin eq ""} {
  error "no reorder lane address register or bank address pin found"
}
$pin disconnect
$pin connect [[$register findITerm Q] getNet]
