# ============================================================================
# tree.tcl  Narrow top clock trunk, branches and spine tree
# ============================================================================

# The scan-enable tree's upper levels are built again first, as a trunk of
# repeaters up the spine (scan_enable.tcl), so that the clock tree and
# repair see its final buffers.

# The wide top's tree script finds the partition pins, the spine and the
# channels from the placed database, so on the narrow die its centre moves
# west by half the strip and its trunk is buffered again for that length.
source flow/hoorn_tag_narrow/scan_enable.tcl
source flow/hoorn_tag/tree.tcl
