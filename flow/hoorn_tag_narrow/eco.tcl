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

# Nets in the 9 um channels hold up to four times the capacitance that
# placement estimates, so repair left their slew misses alone: each round
# first splits every net that misses the slew limit on its extracted wires
# with this buffer (see flow/common/eco.tcl)
set eco_split_buffer BUFx4f_ASAP7_75t_L

# Setup repair without pin swaps: in the third round of the first rebuild
# with routing of the changed nets only, a pin swap crashed the session
# (signal 11 in the global router's dirty-net update, which this flow does
# not use in the narrow top's ECO rounds)
set eco_setup_options -skip_pin_swap
