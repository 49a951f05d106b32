# ============================================================================
# clock.tcl  Narrow top clock tree and repair settings
# ============================================================================

# Same tree plan as the wide top: trunk from the south-west corner pin, one
# branch buffer on each side of the spine and a tree for each region.
source flow/hoorn_tag/clock.tcl

# Legalization after repair may carry a cell 80 um each way (in um). With
# the tool's and the wide top's 27 um, one of the 81 buffers that the tree
# stage's repair put on long wires (wire7073) found no site (DPL-0036), as
# did buffers at 27 and 54 um in earlier placements. Giving the reach also
# keeps repair out of the router's incremental mode, in which every buffer
# that repair_design inserted routed its dirty nets again by maze routing:
# the tree stage's repair had not finished its first pass after 20 minutes.
set dpl_max_displacement {80 80}

# Long nets of the narrow spine run through channels of 9 um, where the
# router put them on M2 and M3 at about three times the resistance per um
# that placement assumes: a 103 um net from the response pins took 218 ps.
# Layer assignment that weighs resistance for the critical nets took the
# tree stage's database from -283.5 ps (TNS -33.6 ns) to -29.9 ps (TNS
# -0.97 ns) at SS before repair, with the same routing otherwise.
set global_route_options -resistance_aware
