# ============================================================================
# tree.tcl  Narrow top clock trunk, branches and spine tree
# ============================================================================

# The wide top's tree script finds the partition pins, the spine and the
# channels from the placed database, so on the narrow die its centre moves
# west by half the strip and its trunk is buffered again for that length.
source flow/hoorn_tag/tree.tcl
