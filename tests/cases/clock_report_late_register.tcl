# ---------------------------------------------------------------------------
# clock_report_late_register.tcl : one plain register clocked 1.9 ns late
# ---------------------------------------------------------------------------
# expect: clock/clk_core

set late ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_demapper.u_resequencer.* [$inst getName]] \
        && [$inst findITerm CLK] ne "NULL" && ![dict exists $::offset_members [$inst getName]]} {
    set late [$inst getName]
    break
  }
}
if {$late eq ""} {
  error "no register of the resequencer found"
}
set pin [get_pins -of_objects [get_cells $late] -filter "is_register_clock == 1"]
for {set index 0} {$index < 3} {incr index} {
  set cell [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
    -buffer_name case_late -net_name case_late_net]
  set pin [get_pins [get_full_name $cell]/A]
}
