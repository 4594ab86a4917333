# ============================================================================
# chn.toml  Sign-off configuration of the chn block
# ============================================================================

include = "signoff/chn.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/chn_top.v"
def   = "build/flow/results/ihp-sg13g2/chn_top/eco/6_final.def"
gds   = "build/flow/results/ihp-sg13g2/chn_top/eco/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/chn_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/chn_shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the ten chains are stitched by location after global placement"

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["shift"]
reason = "in scan modes test_mode bypasses the reset synchronizers, so the reset ports drive the resets directly from the tester"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_port.request_level", "u_cfg_port.access_state[1]", "u_regs.irq_level"]
reason = "register port request level into clk, acknowledge level and interrupt level into cfg_clk, each through two flip-flops"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, released through the reset synchronizers of each domain"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_port.read_hold", "u_cfg_port.payload_*"]
reason = "register port payload and read data are held still while the synchronized request or acknowledge that qualifies them is up"
