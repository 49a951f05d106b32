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
# placement estimates, so repair leaves their slew misses alone. Splitting
# each of them first with a BUFx4f (eco_split_buffer, flow/common/eco.tcl)
# made it worse: the driver's half of the first split net, 33 um between
# its pins, came out of routing with 51.2 fF and a 1,023 ps slew, and the
# round ended at -270.5 ps (runs/hoorn_tag_narrow_route_3.rst). The narrow
# top does not split.

# Setup repair without pin swaps: in the third round of the first rebuild
# with routing of the changed nets only, a pin swap crashed the session
# (signal 11 in the global router's dirty-net update, which this flow does
# not use in the narrow top's ECO rounds)
set eco_setup_options -skip_pin_swap
