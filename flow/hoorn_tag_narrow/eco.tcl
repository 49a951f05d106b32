# ============================================================================
# eco.tcl  Narrow top repairs on the routed database
# ============================================================================

# Same repairs and margin as the wide top
source flow/hoorn_tag/eco.tcl

# Each round routes again only the nets that it changed. Routing every net
# again, the first round (149 new cells, 363 changed nets) took 44 minutes
# and left 27 slew misses on wires laid differently from those that the
# repair had sized, and the second round did not settle.
set eco_reroute changed
