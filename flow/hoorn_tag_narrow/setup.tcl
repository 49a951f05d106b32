# ============================================================================
# setup.tcl  Narrow top revision: settings over the wide top's
# ============================================================================

# The narrow revision is the wide top's netlist in a narrower outline, so it
# takes every setting of the wide top and changes only those below.
source flow/hoorn_tag/setup.tcl

set revision         narrow

# ----------------------------------------------------------------------------
# Frozen inputs
# ----------------------------------------------------------------------------

# The partition views come from its signed-off final database, which has
# the scan arcs, so no partition pin is held constant here.
unset -nocomplain flow_constants

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Strip given up at the east edge, with the wide die width it is cut from
set wide_die_width   270.540
set strip_width      27.054

# The miss-list column stands 12 um clear of the east pair, against 6 um on
# the wide die. With 6 um the east partitions' ports and the east channel's
# mouth overflowed at global routing (4,132) and the router pushed wires
# onto the partitions; with 12 um nothing overflowed. The alley in front of
# the pins is then 22.5 um.
set memory_back      12.0

# The south channel takes cells only within this distance of the spine on
# each side, so that the south banks' logic stays beside their ports
set south_reach      40.0

# Depth of the pin mouths of the west and east channels that global
# placement leaves free
set mouth_depth      4.0

# Strip beside each partition's spine-facing edge that takes no cell
# (8 sites), so that no pin stands close enough to the partition's
# abstract for an M2 wire end to break spacing to it
set partition_keepout 0.432

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The spine loses 27 um of its 72 um, and the cells fill about 60% of the
# area outside the blocks against 40% on the wide die. The wide density
# target of 45% lies below that, which the placer refuses.
set place_density    0.70

# With a site of padding on each side the cells filled 97% of the free area,
# and the 2,063 hold buffers of the tree stage found no site within reach of
# the request pins' port buffers (DPL-0036). Without padding the placer
# leaves room for them.
set place_padding    0
