# ---------------------------------------------------------------------------
# mcb_shift.sdc : scan shift mode constraints of mcb
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# The tester drives every domain at 50 MHz, each through its own clock port
create_clock -name clk_core -period 20.0 [get_ports clk_core]
create_clock -name clk_rx0  -period 20.0 [get_ports clk_rx0]
create_clock -name clk_rx1  -period 20.0 [get_ports clk_rx1]
create_clock -name clk_rx2  -period 20.0 [get_ports clk_rx2]
create_clock -name clk_rx3  -period 20.0 [get_ports clk_rx3]

set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Shift holds both scan controls high. test_mode passes each reset port
# straight to its flops, and scan_en selects the scan input of every flop
# and opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Chains 0 to 11 run on clk_core and chain 12 + N on clk_rxN. The tester
# keeps a fifth of the test period at each end of a chain.
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain < 12} {
        set outside [at_mean_arrival clk_core]
    } else {
        set outside [at_mean_arrival clk_rx[expr {$chain - 12}]]
    }
    set_input_delay  {*}$outside -max 4.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 4.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# ---------------------------------------------------------------------------
# Functional ports
# ---------------------------------------------------------------------------

# These carry nothing during shift. They keep the functional budgets
# against the test clock of their domain, so that every port stays timed.
set outside [at_mean_arrival clk_core]

set axis_inputs  [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid m_axis_tready}]
set axis_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser m_axis_tvalid}]
set_input_delay  {*}$outside -max 3.1 $axis_inputs
set_input_delay  {*}$outside -min 0.0 $axis_inputs
set_output_delay {*}$outside -max 3.1 $axis_outputs
set_output_delay {*}$outside -min 0.0 $axis_outputs

set mod_inputs  [get_ports mod*_ready]
set mod_outputs [get_ports {mod*_data* mod*_start mod*_valid}]
set_input_delay  {*}$outside -max 3.8 $mod_inputs
set_input_delay  {*}$outside -min 0.0 $mod_inputs
set_output_delay {*}$outside -max 3.8 $mod_outputs
set_output_delay {*}$outside -min 0.0 $mod_outputs

set mbist_inputs  [get_ports mbist_start]
set mbist_outputs [get_ports {mbist_done mbist_fail*}]
set_input_delay  {*}$outside -max 3.1 $mbist_inputs
set_input_delay  {*}$outside -min 0.0 $mbist_inputs
set_output_delay {*}$outside -max 3.1 $mbist_outputs
set_output_delay {*}$outside -min 0.0 $mbist_outputs

foreach carrier {0 1 2 3} {
    set dem_inputs [get_ports "dem${carrier}_data* dem${carrier}_start dem${carrier}_valid"]
    set outside    [at_mean_arrival clk_rx$carrier]
    set_input_delay {*}$outside -max 11.2 $dem_inputs
    set_input_delay {*}$outside -min 0.0  $dem_inputs
}

# ---------------------------------------------------------------------------
# Asynchronous inputs
# ---------------------------------------------------------------------------

# In shift each reset port drives the reset pins of its whole domain and is
# held inactive by the tester. The bound of one test period keeps its tree
# within the shift cycle, and removal is not checked because the reset does
# not change while the chains shift.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports {rst_core_n rst_rx0_n rst_rx1_n rst_rx2_n rst_rx3_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_rx0_n rst_rx1_n rst_rx2_n rst_rx3_n}]

# ---------------------------------------------------------------------------
# Clock domain crossings
# ---------------------------------------------------------------------------

# No chain crosses a domain, so the only paths between clocks are the
# functional crossings, which end in synchronizers or in qualified FIFO reads
# as in the functional mode. They keep the functional bound of one core
# period and no hold check, because the test clocks of two domains have no
# defined phase at their ports.
foreach carrier {0 1 2 3} {
    set_max_delay -ignore_clock_latency 7.692 -from [get_clocks clk_rx$carrier] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_rx$carrier] -to [get_clocks clk_core]
    set_max_delay -ignore_clock_latency 7.692 -from [get_clocks clk_core] -to [get_clocks clk_rx$carrier]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rx$carrier]
}
