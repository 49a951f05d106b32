# ============================================================================
# eco.tcl  Top-level repairs on the routed database
# ============================================================================

# The whole sign-off run of the first routed top found 19 slew misses at SS,
# one of them a shared tie cell, and two scan inputs without a port buffer.
# The top was built on partition views without the partition's tree, so
# its timing is repaired again on the routed partition's views.
set eco_repairs {ties port_buffers design timing}
