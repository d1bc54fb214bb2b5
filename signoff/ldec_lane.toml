# ============================================================================
# ldec_lane.toml : parameter lane sign-off configuration
# ============================================================================

include = "signoff/ldec_lane.limits.toml"
design  = "designs/ldec_lane.json"

[files]
synth = "build/ldec_lane/synth.v"
odb   = "build/ldec_lane/final.odb"
gds   = "build/ldec_lane/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ldec_lane_func.sdc"]
vars = { clk_period = "926" }

[[mode]]
name = "shift"
sdc  = ["constraints/ldec_lane_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Port budgets (doc/constraints.rst, section 5)
# ----------------------------------------------------------------------------

[[timing.port]]
name       = ["wgt_wr_*", "rd_*", "mac_*", "head_bias_en", "act_*"]
modes      = ["func"]
input_pct  = [0, 40]                  # from the top's bank under the lane
driver     = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name       = ["rst_n"]
modes      = ["func"]
input_pct  = [0, 55]                  # across the die from the core synchronizer
driver     = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name       = ["psum_*"]
modes      = ["func"]
output_pct = [0, 65]                  # to the gather unit at the east end
load_ff    = 5.0

[[timing.port]]
name       = ["scan_in", "scan_out"]
modes      = ["func"]
input_pct  = [0, 10]                  # idle in functional mode
output_pct = [0, 10]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name       = ["clk"]
driver     = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chain is stitched after placement; the RTL ties scan_out low"
