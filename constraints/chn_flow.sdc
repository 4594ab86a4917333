# =============================================================================
# chn_flow.sdc  Layout constraints with the scan enable free
# =============================================================================

# The functional constraints with scan_en left free, so that placement and
# repair also time the shift paths, hold above all. Sign-off holds each
# mode by its own case analysis.
set chn_scan_free 1
source [file join [file dirname [info script]] chn_func.sdc]
