# ============================================================================
# ldec_top.toml : top level sign-off configuration
# ============================================================================

include = ["signoff/ldec_top.limits.toml", "signoff/ldec_top.coverage.toml", "signoff/ldec_top.power.toml"]
design  = "designs/ldec_top.json"

# The routed top holds about 3.9 million instances with fill, so every tool
# gets three times its usual time
patience = 3

[files]
synth = "build/ldec_top/synth.v"
odb   = "build/ldec_top/final.odb"
gds   = "build/ldec_top/final.gds"

# Block views; an early run can point these at views of placed blocks (-D)
[vars]
lane_views  = "build/ldec_lane"
recon_views = "build/ldec_recon"

# The supply sources under the bumps are in ldec_top.power.toml, which
# scripts/bump_sources.tcl writes from the top's power grid (make power-sources)

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ldec_top_func.sdc"]
vars = { clk_period = "926" }

[[mode]]
name = "shift"
sdc  = ["constraints/ldec_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros and hardened blocks
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "ldec_lane"
lef  = "build/ldec_lane/ldec_lane.lef"
gds  = "build/ldec_lane/final.gds"
lib  = { slow = "$lane_views/ldec_lane_slow.lib", typical = "$lane_views/ldec_lane_typical.lib", fast = "$lane_views/ldec_lane_fast.lib" }

[[macro]]
name = "ldec_recon"
lef  = "build/ldec_recon/ldec_recon.lef"
gds  = "build/ldec_recon/final.gds"
lib  = { slow = "$recon_views/ldec_recon_slow.lib", typical = "$recon_views/ldec_recon_typical.lib", fast = "$recon_views/ldec_recon_fast.lib" }

# ----------------------------------------------------------------------------
# Ports beyond the locked budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0, 10]                  # idle in functional mode
output_pct = [0, 10]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name       = ["clk", "cfg_clk", "rst_n", "cfg_rst_n", "scan_en", "test_mode"]
modes      = ["func"]
driver     = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset pin, released through a synchronizer in clk and in cfg_clk"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
modes  = ["func"]
reason = "configuration reset pin, released through a synchronizer in cfg_clk"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["shift"]
reason = "core reset pin; the synchronizers keep their clears and stay out of the chains"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
modes  = ["shift"]
reason = "configuration reset pin; the synchronizer keeps its clears and stays out of the chains"

[[crossing]]
scheme = "static"
from   = ["scan_in*"]
modes  = ["func"]
reason = "scan inputs carry no data in mode func: scan_en is 0, so no scan flop takes them, which the equivalence check proves; the SDC leaves them false for setup there"

# ----------------------------------------------------------------------------
# Register bridge
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge*cross_req_q", "u_bridge*core_ack_q"]
reason = "four-phase request and acknowledge, each through a two-flop ldec_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge*hold_write_q", "u_bridge*hold_addr_q", "u_bridge*hold_wdata_q", "u_bridge*core_rdata_q"]
reason = "held while the request or acknowledge crosses; loaded on the synchronized request or acknowledge"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "chains are stitched after placement; the RTL ties the top's own scan_out bits low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32 bits wide at byte addresses, and the interface specification has bits 1:0 of reg_addr ignored"
