# ---------------------------------------------------------------------------
# mbist_unit.sdc : budgets of the BIST unit synthesized alone
# ---------------------------------------------------------------------------

# The unit sees clk_core alone. Its ports meet the 1.0 logic, the macros and
# the BIST ports, each given the interface budget of the BIST ports.
create_clock -name clk_core -period 7.692 [get_ports clk]

set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_input_delay  3.1 -clock clk_core [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 3.1 -clock clk_core [all_outputs]
