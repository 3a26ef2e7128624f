# Ljutomer-MCB sign-off limits, from the specification

kind = "block"
kit  = "ihp-sg13g2"

# Ceiling on the planned size: twice the 105,000-cell estimate
cells = 210000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

# Clocks. Scan shift runs every domain on the 50 MHz test clock, so its
# entry comes first and binds only in that mode.
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 7.692
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name           = "clk_rx*"
modes          = ["func"]
period_ns      = 25.0
uncertainty_ns = [0.05, 0.23]

# Switch side, west edge, on clk_core
[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
input_ns  = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Modulator streams, east edge, on clk_core
[[timing.port]]
name      = "mod*"
modes     = ["func"]
input_ns  = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Demodulator inputs, east edge, launched on clk_rxN at 40 MHz
[[timing.port]]
name     = "dem*"
modes    = ["func"]
input_ns = [0.0, 11.2]
driver   = "sg13g2_buf_4"
load_ff  = 10

# Sustained workload at the aggregate carrier rate
[[goal]]
figure = "bench_egress_mbps"
min    = 2000

# Outline fixed at RTL freeze: 2981.76 x 1988.28 um (aspect 1.50), from 62%
# starting utilization with the keep-out excluded, SRAMs included
[[goal]]
figure = "die_area_um2"
max    = 5929000
