# ---------------------------------------------------------------------------
# mcb.toml : sign-off configuration of the mcb level
# ---------------------------------------------------------------------------

include  = "signoff/mcb.limits.toml"
design   = "design.json"
patience = 3.0

# ---------------------------------------------------------------------------
# Built views
# ---------------------------------------------------------------------------

[files]
synth = "build/synth/mcb.v"
def   = "build/mcb/6_final.def"
gds   = "build/mcb/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mcb_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mcb_shift.sdc"]

# ---------------------------------------------------------------------------
# Memories
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ---------------------------------------------------------------------------
# Ports beyond the specification's budgets
# ---------------------------------------------------------------------------

# Clocks, resets and test controls come from the SoC through the same driver
# as the data ports.
[[timing.port]]
name   = "clk_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "rst_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "test_mode"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "scan_en"
driver = "sg13g2_buf_4"

# Scan data is timed against the 20 ns test clock in shift mode, and holds
# the functional budgets' driver and load in both modes.
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Shift mode keeps the functional budgets on the data ports, since the
# switch and the modem run the same interface timing during test.
[[timing.port]]
name      = "s_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "m_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "mod*"
modes     = ["shift"]
input_ns  = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "dem*"
modes     = ["shift"]
input_ns  = [0.0, 11.2]
driver    = "sg13g2_buf_4"
load_ff   = 10

# ---------------------------------------------------------------------------
# Inserted logic
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are swapped and stitched by location in the layout, after synthesis"
