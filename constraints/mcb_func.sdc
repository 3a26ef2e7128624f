# ---------------------------------------------------------------------------
# mcb_func.sdc : functional mode constraints of mcb
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# Core clock from the SoC PLL
create_clock -name clk_core -period 7.692 [get_ports clk_core]

# Recovered demodulator clocks, timed at their fastest rate of 40 MHz
create_clock -name clk_rx0  -period 25.0  [get_ports clk_rx0]
create_clock -name clk_rx1  -period 25.0  [get_ports clk_rx1]
create_clock -name clk_rx2  -period 25.0  [get_ports clk_rx2]
create_clock -name clk_rx3  -period 25.0  [get_ports clk_rx3]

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

# Functional mode holds the scan controls low. This selects the synchronized
# resets and shuts the test enable of every clock gate.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers, which the
# helper measures once the clock tree is built.
source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk_core]

# Switch side, west edge
set axis_inputs  [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid m_axis_tready}]
set axis_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser m_axis_tvalid}]
set_input_delay  {*}$outside -max 3.1 $axis_inputs
set_input_delay  {*}$outside -min 0.0 $axis_inputs
set_output_delay {*}$outside -max 3.1 $axis_outputs
set_output_delay {*}$outside -min 0.0 $axis_outputs

# Modulator streams, east edge
set mod_inputs  [get_ports mod*_ready]
set mod_outputs [get_ports {mod*_data* mod*_start mod*_valid}]
set_input_delay  {*}$outside -max 3.8 $mod_inputs
set_input_delay  {*}$outside -min 0.0 $mod_inputs
set_output_delay {*}$outside -max 3.8 $mod_outputs
set_output_delay {*}$outside -min 0.0 $mod_outputs

# Memory BIST, south edge beside the test ports
set mbist_inputs  [get_ports mbist_start]
set mbist_outputs [get_ports {mbist_done mbist_fail*}]
set_input_delay  {*}$outside -max 3.1 $mbist_inputs
set_input_delay  {*}$outside -min 0.0 $mbist_inputs
set_output_delay {*}$outside -max 3.1 $mbist_outputs
set_output_delay {*}$outside -min 0.0 $mbist_outputs

# Demodulator inputs, each launched on its own recovered clock
foreach carrier {0 1 2 3} {
    set dem_inputs [get_ports "dem${carrier}_data* dem${carrier}_start dem${carrier}_valid"]
    set outside    [at_mean_arrival clk_rx$carrier]
    set_input_delay {*}$outside -max 11.2 $dem_inputs
    set_input_delay {*}$outside -min 0.0  $dem_inputs
}

# ---------------------------------------------------------------------------
# Asynchronous inputs
# ---------------------------------------------------------------------------

# Each reset is asserted asynchronously and reaches only the flops of its own
# synchronizer. The bound of one core or receiver period keeps the wire short
# enough for the release to be timed from the synchronizer, and removal is
# not checked because the raw reset never releases a functional flop.
set_max_delay -ignore_clock_latency 7.692 -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 25.0 -from [get_ports {rst_rx0_n rst_rx1_n rst_rx2_n rst_rx3_n}]
set_false_path -hold -from [get_ports {rst_rx0_n rst_rx1_n rst_rx2_n rst_rx3_n}]

# Scan data is static in this mode, since scan_en holds every flop on its
# functional input. The bound of one core period keeps the chain ends from
# growing long wires. An input delay on each chain's own clock gives the
# bound a start point, so that the first flop of each chain is timed.
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain < 12} {
        set chain_clock clk_core
    } else {
        set chain_clock clk_rx[expr {$chain - 12}]
    }
    set_input_delay 0.0 -clock $chain_clock [get_ports "scan_in\[$chain\]"]
}
set_max_delay -ignore_clock_latency 7.692 -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay -ignore_clock_latency 7.692 -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# ---------------------------------------------------------------------------
# Clock domain crossings
# ---------------------------------------------------------------------------

# Every path between a receiver clock and the core clock ends in the first
# stage of an mcb_sync (Gray pointers and counts, handshake and status flags)
# or at the read register of a descriptor FIFO, which loads an entry only
# after its synchronized write pointer covers it. Hold has no meaning on
# these paths. The bound of one core period, the shorter of the two, keeps
# the skew among the bits of a Gray word under one source period in both
# directions.
foreach carrier {0 1 2 3} {
    set_max_delay -ignore_clock_latency 7.692 -from [get_clocks clk_rx$carrier] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_rx$carrier] -to [get_clocks clk_core]
    set_max_delay -ignore_clock_latency 7.692 -from [get_clocks clk_core] -to [get_clocks clk_rx$carrier]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rx$carrier]
}
