# =============================================================================
# chn_flow.sdc  Layout constraints with the scan enable free
# =============================================================================

# The fast grade's functional constraints with scan_en left free, so that
# placement and repair also time the shift paths, hold above all. Sign-off
# holds each mode by its own case analysis. The one layout serves both
# grades, so it is made at the fast grade's period.
set chn_scan_free 1
source [file join [file dirname [info script]] chn_func_fast.sdc]

# Data slew in the flow
# Sign-off's worst paths ran through data nets with 1.3 to 1.9 ns of slew,
# where the flow's delays fall furthest below sign-off's, so the flow's
# repair holds every data net to 0.75 ns.
set_max_transition 0.75 [current_design]
