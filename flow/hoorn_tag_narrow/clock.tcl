# ============================================================================
# clock.tcl  Narrow top clock tree and repair settings
# ============================================================================

# Same tree plan as the wide top: trunk from the south-west corner pin, one
# branch buffer on each side of the spine and a tree for each region.
source flow/hoorn_tag/clock.tcl

# Long nets cross the partitions on M7, and repair buffers them over a
# partition, up to 72 um from the nearest free site. Legalization may carry
# a cell 80 um each way (in um; DPL-0036 at the tool's 27 um and at 54).
set dpl_max_displacement {80 80}
