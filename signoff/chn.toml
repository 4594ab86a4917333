# ============================================================================
# chn.toml  Sign-off configuration of the chn block
# ============================================================================

# One layout, signed off at two speed grades: signoff run ... -D grade=fast
name     = "chn-$grade"
include  = ["signoff/chn.limits.toml", "signoff/chn-$grade.toml"]
design   = "designs/chn-$grade.json"
patience = 3

[vars]
grade = "standard"

[files]
synth = "build/synth/chn_top.v"
def   = "build/flow/results/ihp-sg13g2/chn_top/eco/6_final.def"
gds   = "build/flow/results/ihp-sg13g2/chn_top/eco/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# Both grades read the one functional file, which takes clk's period from
# the grade's own configuration. The fast grade's constraint file, which
# synthesis and the layout flow read, sets the same period and sources this
# file, so a fast run that read it would list only that file among its
# inputs.
[[mode]]
name = "func"
sdc  = ["constraints/chn_func.sdc"]
vars = { clk_period = "$clk_period" }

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
reason = "asynchronous resets, released through the reset synchronizers of each domain; at assertion no register that a reset leaves alone takes a part-cleared value into an access: the replica store pins change only at clk edges, and the register port raises its request level one edge after the payload loads and cfg_ack one edge after the read data loads; each move of its state register whose condition a core reset can clear between edges changes one bit, so the reset leaves the state before or after the move"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_port.read_hold", "u_cfg_port.payload_*"]
reason = "register port payload and read data are held still while the synchronized request or acknowledge that qualifies them is up"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The chip grid is taken to cross the block with TopMetal2 straps every
# 400 um (y = 220, 620 and 1020 um), so each TopMetal1 strap is fed only
# where it meets them; feeding every strap along its length would hide the
# drop along the straps. Written by flow/power_sources.py from the routed DEF.
[power]
sources.VDD = [
  ["TopMetal1", 61.00, 220.0],
  ["TopMetal1", 61.00, 620.0],
  ["TopMetal1", 61.00, 1020.0],
  ["TopMetal1", 136.60, 220.0],
  ["TopMetal1", 136.60, 620.0],
  ["TopMetal1", 136.60, 1020.0],
  ["TopMetal1", 212.20, 220.0],
  ["TopMetal1", 212.20, 620.0],
  ["TopMetal1", 212.20, 1020.0],
  ["TopMetal1", 287.80, 220.0],
  ["TopMetal1", 287.80, 620.0],
  ["TopMetal1", 287.80, 1020.0],
  ["TopMetal1", 363.40, 220.0],
  ["TopMetal1", 363.40, 620.0],
  ["TopMetal1", 363.40, 1020.0],
  ["TopMetal1", 439.00, 220.0],
  ["TopMetal1", 439.00, 620.0],
  ["TopMetal1", 439.00, 1020.0],
  ["TopMetal1", 514.60, 220.0],
  ["TopMetal1", 514.60, 620.0],
  ["TopMetal1", 514.60, 1020.0],
  ["TopMetal1", 590.20, 220.0],
  ["TopMetal1", 590.20, 620.0],
  ["TopMetal1", 590.20, 1020.0],
  ["TopMetal1", 665.80, 220.0],
  ["TopMetal1", 665.80, 620.0],
  ["TopMetal1", 665.80, 1020.0],
  ["TopMetal1", 741.40, 220.0],
  ["TopMetal1", 741.40, 620.0],
  ["TopMetal1", 741.40, 1020.0],
  ["TopMetal1", 817.00, 220.0],
  ["TopMetal1", 817.00, 620.0],
  ["TopMetal1", 817.00, 1020.0],
  ["TopMetal1", 892.60, 220.0],
  ["TopMetal1", 892.60, 620.0],
  ["TopMetal1", 892.60, 1020.0],
  ["TopMetal1", 968.20, 220.0],
  ["TopMetal1", 968.20, 620.0],
  ["TopMetal1", 968.20, 1020.0],
  ["TopMetal1", 1043.80, 220.0],
  ["TopMetal1", 1043.80, 620.0],
  ["TopMetal1", 1043.80, 1020.0],
  ["TopMetal1", 1119.40, 220.0],
  ["TopMetal1", 1119.40, 620.0],
  ["TopMetal1", 1119.40, 1020.0],
  ["TopMetal1", 1195.00, 220.0],
  ["TopMetal1", 1195.00, 620.0],
  ["TopMetal1", 1195.00, 1020.0],
  ["TopMetal1", 1270.60, 220.0],
  ["TopMetal1", 1270.60, 620.0],
  ["TopMetal1", 1270.60, 1020.0],
  ["TopMetal1", 1346.20, 220.0],
  ["TopMetal1", 1346.20, 620.0],
  ["TopMetal1", 1346.20, 1020.0],
  ["TopMetal1", 1421.80, 220.0],
  ["TopMetal1", 1421.80, 620.0],
  ["TopMetal1", 1421.80, 1020.0],
  ["TopMetal1", 1497.40, 220.0],
  ["TopMetal1", 1497.40, 620.0],
  ["TopMetal1", 1497.40, 1020.0],
  ["TopMetal1", 1573.00, 220.0],
  ["TopMetal1", 1573.00, 620.0],
  ["TopMetal1", 1573.00, 1020.0],
  ["TopMetal1", 1648.60, 220.0],
  ["TopMetal1", 1648.60, 620.0],
  ["TopMetal1", 1648.60, 1020.0],
  ["TopMetal1", 1724.20, 220.0],
  ["TopMetal1", 1724.20, 620.0],
  ["TopMetal1", 1724.20, 1020.0],
  ["TopMetal1", 1799.80, 220.0],
  ["TopMetal1", 1799.80, 620.0],
  ["TopMetal1", 1799.80, 1020.0],
  ["TopMetal1", 1875.40, 220.0],
  ["TopMetal1", 1875.40, 620.0],
  ["TopMetal1", 1875.40, 1020.0],
  ["TopMetal1", 1951.00, 220.0],
  ["TopMetal1", 1951.00, 620.0],
  ["TopMetal1", 1951.00, 1020.0],
  ["TopMetal1", 2026.60, 220.0],
  ["TopMetal1", 2026.60, 620.0],
  ["TopMetal1", 2026.60, 1020.0],
  ["TopMetal1", 2102.20, 220.0],
  ["TopMetal1", 2102.20, 620.0],
  ["TopMetal1", 2102.20, 1020.0],
  ["TopMetal1", 2177.80, 220.0],
  ["TopMetal1", 2177.80, 620.0],
  ["TopMetal1", 2177.80, 1020.0],
  ["TopMetal1", 2253.40, 220.0],
  ["TopMetal1", 2253.40, 620.0],
  ["TopMetal1", 2253.40, 1020.0],
  ["TopMetal1", 2329.00, 220.0],
  ["TopMetal1", 2329.00, 620.0],
  ["TopMetal1", 2329.00, 1020.0],
  ["TopMetal1", 2404.60, 220.0],
  ["TopMetal1", 2404.60, 620.0],
  ["TopMetal1", 2404.60, 1020.0],
  ["TopMetal1", 2480.20, 220.0],
  ["TopMetal1", 2480.20, 620.0],
  ["TopMetal1", 2480.20, 1020.0],
  ["TopMetal1", 2555.80, 220.0],
  ["TopMetal1", 2555.80, 620.0],
  ["TopMetal1", 2555.80, 1020.0],
  ["TopMetal1", 2631.40, 220.0],
  ["TopMetal1", 2631.40, 620.0],
  ["TopMetal1", 2631.40, 1020.0],
  ["TopMetal1", 2707.00, 220.0],
  ["TopMetal1", 2707.00, 620.0],
  ["TopMetal1", 2707.00, 1020.0],
  ["TopMetal1", 2782.60, 220.0],
  ["TopMetal1", 2782.60, 620.0],
  ["TopMetal1", 2782.60, 1020.0],
  ["TopMetal1", 2858.20, 220.0],
  ["TopMetal1", 2858.20, 620.0],
  ["TopMetal1", 2858.20, 1020.0],
  ["TopMetal1", 2933.80, 220.0],
  ["TopMetal1", 2933.80, 620.0],
  ["TopMetal1", 2933.80, 1020.0],
  ["TopMetal1", 3009.40, 220.0],
  ["TopMetal1", 3009.40, 620.0],
  ["TopMetal1", 3009.40, 1020.0],
  ["TopMetal1", 3085.00, 220.0],
  ["TopMetal1", 3085.00, 620.0],
  ["TopMetal1", 3085.00, 1020.0],
  ["TopMetal1", 3160.60, 220.0],
  ["TopMetal1", 3160.60, 620.0],
  ["TopMetal1", 3160.60, 1020.0],
  ["TopMetal1", 3236.20, 220.0],
  ["TopMetal1", 3236.20, 620.0],
  ["TopMetal1", 3236.20, 1020.0],
  ["TopMetal1", 3311.80, 220.0],
  ["TopMetal1", 3311.80, 620.0],
  ["TopMetal1", 3311.80, 1020.0],
  ["TopMetal1", 3387.40, 220.0],
  ["TopMetal1", 3387.40, 620.0],
  ["TopMetal1", 3387.40, 1020.0],
  ["TopMetal1", 3463.00, 220.0],
  ["TopMetal1", 3463.00, 620.0],
  ["TopMetal1", 3463.00, 1020.0],
  ["TopMetal1", 3538.60, 220.0],
  ["TopMetal1", 3538.60, 620.0],
  ["TopMetal1", 3538.60, 1020.0],
  ["TopMetal1", 3614.20, 220.0],
  ["TopMetal1", 3614.20, 620.0],
  ["TopMetal1", 3614.20, 1020.0],
  ["TopMetal1", 3689.80, 220.0],
  ["TopMetal1", 3689.80, 620.0],
  ["TopMetal1", 3689.80, 1020.0],
]
sources.VSS = [
  ["TopMetal1", 23.20, 220.0],
  ["TopMetal1", 23.20, 620.0],
  ["TopMetal1", 23.20, 1020.0],
  ["TopMetal1", 98.80, 220.0],
  ["TopMetal1", 98.80, 620.0],
  ["TopMetal1", 98.80, 1020.0],
  ["TopMetal1", 174.40, 220.0],
  ["TopMetal1", 174.40, 620.0],
  ["TopMetal1", 174.40, 1020.0],
  ["TopMetal1", 250.00, 220.0],
  ["TopMetal1", 250.00, 620.0],
  ["TopMetal1", 250.00, 1020.0],
  ["TopMetal1", 325.60, 220.0],
  ["TopMetal1", 325.60, 620.0],
  ["TopMetal1", 325.60, 1020.0],
  ["TopMetal1", 401.20, 220.0],
  ["TopMetal1", 401.20, 620.0],
  ["TopMetal1", 401.20, 1020.0],
  ["TopMetal1", 476.80, 220.0],
  ["TopMetal1", 476.80, 620.0],
  ["TopMetal1", 476.80, 1020.0],
  ["TopMetal1", 552.40, 220.0],
  ["TopMetal1", 552.40, 620.0],
  ["TopMetal1", 552.40, 1020.0],
  ["TopMetal1", 628.00, 220.0],
  ["TopMetal1", 628.00, 620.0],
  ["TopMetal1", 628.00, 1020.0],
  ["TopMetal1", 703.60, 220.0],
  ["TopMetal1", 703.60, 620.0],
  ["TopMetal1", 703.60, 1020.0],
  ["TopMetal1", 779.20, 220.0],
  ["TopMetal1", 779.20, 620.0],
  ["TopMetal1", 779.20, 1020.0],
  ["TopMetal1", 854.80, 220.0],
  ["TopMetal1", 854.80, 620.0],
  ["TopMetal1", 854.80, 1020.0],
  ["TopMetal1", 930.40, 220.0],
  ["TopMetal1", 930.40, 620.0],
  ["TopMetal1", 930.40, 1020.0],
  ["TopMetal1", 1006.00, 220.0],
  ["TopMetal1", 1006.00, 620.0],
  ["TopMetal1", 1006.00, 1020.0],
  ["TopMetal1", 1081.60, 220.0],
  ["TopMetal1", 1081.60, 620.0],
  ["TopMetal1", 1081.60, 1020.0],
  ["TopMetal1", 1157.20, 220.0],
  ["TopMetal1", 1157.20, 620.0],
  ["TopMetal1", 1157.20, 1020.0],
  ["TopMetal1", 1232.80, 220.0],
  ["TopMetal1", 1232.80, 620.0],
  ["TopMetal1", 1232.80, 1020.0],
  ["TopMetal1", 1308.40, 220.0],
  ["TopMetal1", 1308.40, 620.0],
  ["TopMetal1", 1308.40, 1020.0],
  ["TopMetal1", 1384.00, 220.0],
  ["TopMetal1", 1384.00, 620.0],
  ["TopMetal1", 1384.00, 1020.0],
  ["TopMetal1", 1459.60, 220.0],
  ["TopMetal1", 1459.60, 620.0],
  ["TopMetal1", 1459.60, 1020.0],
  ["TopMetal1", 1535.20, 220.0],
  ["TopMetal1", 1535.20, 620.0],
  ["TopMetal1", 1535.20, 1020.0],
  ["TopMetal1", 1610.80, 220.0],
  ["TopMetal1", 1610.80, 620.0],
  ["TopMetal1", 1610.80, 1020.0],
  ["TopMetal1", 1686.40, 220.0],
  ["TopMetal1", 1686.40, 620.0],
  ["TopMetal1", 1686.40, 1020.0],
  ["TopMetal1", 1762.00, 220.0],
  ["TopMetal1", 1762.00, 620.0],
  ["TopMetal1", 1762.00, 1020.0],
  ["TopMetal1", 1837.60, 220.0],
  ["TopMetal1", 1837.60, 620.0],
  ["TopMetal1", 1837.60, 1020.0],
  ["TopMetal1", 1913.20, 220.0],
  ["TopMetal1", 1913.20, 620.0],
  ["TopMetal1", 1913.20, 1020.0],
  ["TopMetal1", 1988.80, 220.0],
  ["TopMetal1", 1988.80, 620.0],
  ["TopMetal1", 1988.80, 1020.0],
  ["TopMetal1", 2064.40, 220.0],
  ["TopMetal1", 2064.40, 620.0],
  ["TopMetal1", 2064.40, 1020.0],
  ["TopMetal1", 2140.00, 220.0],
  ["TopMetal1", 2140.00, 620.0],
  ["TopMetal1", 2140.00, 1020.0],
  ["TopMetal1", 2215.60, 220.0],
  ["TopMetal1", 2215.60, 620.0],
  ["TopMetal1", 2215.60, 1020.0],
  ["TopMetal1", 2291.20, 220.0],
  ["TopMetal1", 2291.20, 620.0],
  ["TopMetal1", 2291.20, 1020.0],
  ["TopMetal1", 2366.80, 220.0],
  ["TopMetal1", 2366.80, 620.0],
  ["TopMetal1", 2366.80, 1020.0],
  ["TopMetal1", 2442.40, 220.0],
  ["TopMetal1", 2442.40, 620.0],
  ["TopMetal1", 2442.40, 1020.0],
  ["TopMetal1", 2518.00, 220.0],
  ["TopMetal1", 2518.00, 620.0],
  ["TopMetal1", 2518.00, 1020.0],
  ["TopMetal1", 2593.60, 220.0],
  ["TopMetal1", 2593.60, 620.0],
  ["TopMetal1", 2593.60, 1020.0],
  ["TopMetal1", 2669.20, 220.0],
  ["TopMetal1", 2669.20, 620.0],
  ["TopMetal1", 2669.20, 1020.0],
  ["TopMetal1", 2744.80, 220.0],
  ["TopMetal1", 2744.80, 620.0],
  ["TopMetal1", 2744.80, 1020.0],
  ["TopMetal1", 2820.40, 220.0],
  ["TopMetal1", 2820.40, 620.0],
  ["TopMetal1", 2820.40, 1020.0],
  ["TopMetal1", 2896.00, 220.0],
  ["TopMetal1", 2896.00, 620.0],
  ["TopMetal1", 2896.00, 1020.0],
  ["TopMetal1", 2971.60, 220.0],
  ["TopMetal1", 2971.60, 620.0],
  ["TopMetal1", 2971.60, 1020.0],
  ["TopMetal1", 3047.20, 220.0],
  ["TopMetal1", 3047.20, 620.0],
  ["TopMetal1", 3047.20, 1020.0],
  ["TopMetal1", 3122.80, 220.0],
  ["TopMetal1", 3122.80, 620.0],
  ["TopMetal1", 3122.80, 1020.0],
  ["TopMetal1", 3198.40, 220.0],
  ["TopMetal1", 3198.40, 620.0],
  ["TopMetal1", 3198.40, 1020.0],
  ["TopMetal1", 3274.00, 220.0],
  ["TopMetal1", 3274.00, 620.0],
  ["TopMetal1", 3274.00, 1020.0],
  ["TopMetal1", 3349.60, 220.0],
  ["TopMetal1", 3349.60, 620.0],
  ["TopMetal1", 3349.60, 1020.0],
  ["TopMetal1", 3425.20, 220.0],
  ["TopMetal1", 3425.20, 620.0],
  ["TopMetal1", 3425.20, 1020.0],
  ["TopMetal1", 3500.80, 220.0],
  ["TopMetal1", 3500.80, 620.0],
  ["TopMetal1", 3500.80, 1020.0],
  ["TopMetal1", 3576.40, 220.0],
  ["TopMetal1", 3576.40, 620.0],
  ["TopMetal1", 3576.40, 1020.0],
  ["TopMetal1", 3652.00, 220.0],
  ["TopMetal1", 3652.00, 620.0],
  ["TopMetal1", 3652.00, 1020.0],
  ["TopMetal1", 3727.60, 220.0],
  ["TopMetal1", 3727.60, 620.0],
  ["TopMetal1", 3727.60, 1020.0],
]
