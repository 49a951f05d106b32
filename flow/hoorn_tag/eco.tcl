# ============================================================================
# eco.tcl  Top-level repairs on the routed database
# ============================================================================

# Ties and scan-input buffers are placed by the scan stage, so the routed
# top needs only electrical and timing repair against its extracted wires
set eco_repairs {design timing}

# The tree leaves the top's worst setup path within a few ps at SS, so the
# repair on extracted wires keeps a margin of its own
set eco_setup_margin 10
