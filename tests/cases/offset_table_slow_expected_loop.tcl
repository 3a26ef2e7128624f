# ---------------------------------------------------------------------------
# offset_table_slow_expected_loop.tcl : E loop lengthened past the period
# ---------------------------------------------------------------------------
# expect: expected_loop

set target ""
foreach cell [get_cells -quiet u_demapper.u_resequencer.*] {
  if {[string match {u_demapper.u_resequencer.onehot_q*} [get_full_name $cell]] && [get_property $cell is_sequential]} {
    set target $cell
    break
  }
}
if {$target eq ""} {
  error "no one-hot register of E found"
}
set pin ""
foreach candidate [get_pins -of_objects $target] {
  if {[get_property $candidate lib_pin_name] eq "D"} {
    set pin $candidate
  }
}
if {$pin eq ""} {
  error "[get_full_name $target] has no D pin"
}

# Eight slow delay cells put about 5 ns before the data pin.
for {set index 0} {$index < 8} {incr index} {
  set cell [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
    -buffer_name case_slow_$index -net_name case_slow_net_$index]
  set pin [get_pins [get_full_name $cell]/A]
}
