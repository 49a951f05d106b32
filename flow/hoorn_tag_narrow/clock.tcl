# ============================================================================
# clock.tcl  Narrow top clock tree and repair settings
# ============================================================================

# Same tree plan as the wide top: trunk from the south-west corner pin, one
# branch buffer on each side of the spine and a tree for each region.
source flow/hoorn_tag/clock.tcl
