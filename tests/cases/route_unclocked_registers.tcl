# ---------------------------------------------------------------------------
# route_unclocked_registers.tcl : one receiver clock removed
# ---------------------------------------------------------------------------
# expect: endpoints

delete_clock [get_clocks clk_rx3]
