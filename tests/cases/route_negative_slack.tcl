# ---------------------------------------------------------------------------
# route_negative_slack.tcl : setup uncertainty of a whole core period
# ---------------------------------------------------------------------------
# expect: slack

set_clock_uncertainty -setup 7.692 [get_clocks clk_core]
