# ============================================================================
# pdn.tcl  Narrow top power grid, the wide top's plan
# ============================================================================

# Every strap pitch and offset counts from the die's west edge, which both
# outlines share, so the wide grid is drawn again and ends at the new edge.
source flow/hoorn_tag/pdn.tcl
