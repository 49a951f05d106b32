# ============================================================================
# eco.tcl  Top-level repairs on the routed database
# ============================================================================

# The whole sign-off run of the first routed top found 19 slew misses at SS,
# one of them a shared tie cell, and two scan inputs without a port buffer.
# The repairs for them (ties port_buffers design, with timing) stopped the
# detailed router twice with DRT-1231 on g_lane[3].u_rob.entry[16]_reg/SI,
# a pin that the new cells left without an access point. Until that is
# solved the routed database passes through unchanged.
set eco_repairs {}
