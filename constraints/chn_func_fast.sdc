# =============================================================================
# chn_func_fast.sdc  Functional mode constraints, 150 MHz grade
# =============================================================================

# Only the clk period differs from the standard grade.
set clk_period 6.667
source [file join [file dirname [info script]] chn_func.sdc]
