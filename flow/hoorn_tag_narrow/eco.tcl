# ============================================================================
# eco.tcl  Narrow top repairs on the routed database
# ============================================================================

# Same repairs and margin as the wide top
source flow/hoorn_tag/eco.tcl
