# ---------------------------------------------------------------------------
# route_unmatched_constraint.tcl : an exception on a port that does not exist
# ---------------------------------------------------------------------------
# expect: constraints

set_false_path -from [get_ports s_axis_tstrb]
