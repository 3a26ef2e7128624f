# ---------------------------------------------------------------------------
# eco_offset_groups_member_removed.tcl : one 1.0 capture register deleted
# ---------------------------------------------------------------------------
# expect: members

set name [lindex [dict get $::offset_groups pktbuf_capture] 0]
set inst [[ord::get_db_block] findInst $name]
if {$inst eq "NULL"} {
  error "$name not found"
}
odb::dbInst_destroy $inst
