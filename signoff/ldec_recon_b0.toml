# ============================================================================
# ldec_recon_b0.toml : reconstruction unit B0 sign-off configuration
# ============================================================================

include = "signoff/ldec_recon.limits.toml"
design  = "designs/ldec_recon.json"

# The B0 database is built from the routed A0 one by the rounds in eco/
# (make eco-b0-ldec_recon). Its own run can point a0 and b0 elsewhere (-D).
[vars]
a0 = "build/ldec_recon"
b0 = "build/ldec_recon/b0"

[files]
synth = "$a0/synth.v"
odb   = "$b0/final.odb"
gds   = "$b0/final.gds"

# ----------------------------------------------------------------------------
# B0 speed bin
# ----------------------------------------------------------------------------

[[goal]]
figure = "period_ns"
max    = 0.893                        # 1.12 GHz

# The workload's power is taken with the bench's clock at the B0 period
[power]
workload = "test=workload +period_ns=0.893"

# Macros and the clock tree above its leaf nets are held by
# scripts/frozen_check.tcl, which also counts the instances added or moved
[frozen]
start  = "$a0/final.odb"
keep   = ["logic", "pins", "pin_order", "outline"]
reason = "B0 timing rounds on the routed A0 database: sizes, threshold swaps, buffers and moves only"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ldec_recon_func.sdc"]
vars = { clk_period = "893" }

[[mode]]
name = "shift"
sdc  = ["constraints/ldec_recon_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets (doc/constraints.rst, section 5)
# ----------------------------------------------------------------------------

[[timing.port]]
name       = ["ent_*", "idx_valid"]
modes      = ["func"]
output_pct = [0, 65]                  # the top's 65%, plus 40 ps in the SDC
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name       = ["idx_sent", "sym_valid", "sym_data"]
modes      = ["func"]
input_pct  = [0, 25]                  # from the top's east registers
driver     = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name       = ["rc_valid", "rc_mean", "rc_scale", "rc_lrp", "lat_space"]
modes      = ["func"]
input_pct  = [0, 40]                  # from the gather unit and latents-out stage
driver     = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name       = ["rec_*"]
modes      = ["func"]
output_pct = [0, 50]                  # to the symbol writer
load_ff    = 5.0

[[timing.port]]
name       = ["tbl_we", "tbl_addr", "tbl_wdata", "rc_credit"]
modes      = ["func"]
input_pct  = [0, 65]                  # from and to the west side of the top
output_pct = [0, 65]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name       = ["tbl_rdata"]
modes      = ["func"]
output_pct = [0, 55]                  # after the table multiplexer
load_ff    = 5.0

[[timing.port]]
name       = ["rst_n"]
modes      = ["func"]
input_pct  = [0, 8]                   # into the unit's reset register
driver     = "BUFx2_ASAP7_75t_R"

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
