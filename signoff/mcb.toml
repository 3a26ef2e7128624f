# ---------------------------------------------------------------------------
# mcb.toml : sign-off configuration of the mcb level
# ---------------------------------------------------------------------------

# The supply is fed at both ends of each TopMetal2 strap, as the chip joins
# it, and not over the whole length of the straps.
include  = ["signoff/mcb.limits.toml", "signoff/mcb_power.toml"]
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

# The bench's own models, which take the BIST faults
[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/mcb_sram_models.sv"]

[[macro]]
name  = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/mcb_sram_models.sv"]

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

# The BIST ports sit beside the test ports on the south edge and take the
# switch side's budgets, since the SoC's test controller runs on clk_core.
[[timing.port]]
name      = "mbist_*"
input_ns  = [0.0, 3.1]
output_ns = [0.0, 3.1]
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

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------

# Gray pointers, the restart handshake, the release count, the full flag and
# the event counters each cross into a two-stage mcb_sync
[[crossing]]
scheme = "synchroniser"
from   = ["u_demapper.g_carrier[*].u_carrier_core.core_ack_q", "u_demapper.g_carrier[*].u_carrier_core.release_gray_q", "u_fifo*.rd_gray_q", "u_fifo*.wr_gray_q", "u_fifo*.wr_open_q", "u_rx*.crc_gray_q", "u_rx*.drop_gray_q", "u_rx*.rx_up_q", "u_rx*.slots_full_q"]
reason = "Gray-coded counts and pointers or single-bit levels, each into its own two-stage synchronizer"

# Descriptor FIFO words are read in the core domain only once the
# synchronized write pointer covers them
[[crossing]]
scheme = "qualified"
from   = ["u_fifo*.entry_q"]
to     = ["u_fifo*.rd_data_q"]
reason = "FIFO entries written before the write pointer that enables their load has crossed"

# Resets are asserted asynchronously and released through mcb_reset_sync
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_rx*_n"]
to     = ["u_reset_core.stage*_q", "u_reset_rx*.stage*_q"]
modes  = ["func"]
reason = "each reset port reaches only its own domain's reset synchronizer"
