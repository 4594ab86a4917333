# ============================================================================
# chn-standard.toml  Standard grade, 127.5 MHz
# ============================================================================

[vars]
clk_period = "7.843"

# Energy per cycle on the workload at the typical corner: release 2.0's
# 104.0 mW at 127.5 MHz, so that one bound serves both grades.
[[goal]]
figure = "energy_pj"
value  = "power_mw * period_ns"
max    = 815.7
