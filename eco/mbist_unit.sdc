# ---------------------------------------------------------------------------
# mbist_unit.sdc : budgets of the BIST unit synthesized alone
# ---------------------------------------------------------------------------

# The unit sees clk_core alone. Its ports meet the 1.0 logic, the macros and
# the BIST ports, each given the interface budget of the BIST ports.
create_clock -name clk_core -period 7.692 [get_ports clk]

set_input_delay  3.1 -clock clk_core [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 3.1 -clock clk_core [all_outputs]
