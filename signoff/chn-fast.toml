# ============================================================================
# chn-fast.toml  Fast grade, 150 MHz
# ============================================================================

[vars]
clk_period = "6.667"

# The grade's clock. The locked clock limit is a longest period, so this
# goal holds the fast grade to its own.
[[goal]]
figure = "period_ns"
max    = 6.667

# Energy per cycle on the workload at the typical corner: release 2.0's
# 104.0 mW at 127.5 MHz, so that one bound serves both grades.
[[goal]]
figure = "energy_pj"
value  = "power_mw * period_ns"
max    = 815.7
