# ============================================================================
# eco.tcl  Top-level repairs on the routed database
# ============================================================================

# Ties and scan-input buffers are placed by the scan stage, so the routed
# top needs only electrical and timing repair against its extracted wires.
set eco_repairs {design timing}
