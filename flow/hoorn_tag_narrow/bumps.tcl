# ============================================================================
# bumps.tcl  Narrow top supply bumps on the wide top's grid rule
# ============================================================================

# The bump grid is centred on the die at the wide top's pitch. The narrow
# die holds one column fewer (35 bumps against 40), which the drop
# analysis must show to be enough.
source flow/hoorn_tag/bumps.tcl
