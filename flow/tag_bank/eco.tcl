# ============================================================================
# eco.tcl  Partition repairs on the routed database
# ============================================================================

# The routed partition missed the slew limit by 4 ps on a few loads of
# placement buffers, and kept 5.7 ps of hold at FF into a macro input
# against its own 20 ps, so it takes electrical and timing repair too
set eco_repairs {design timing}
