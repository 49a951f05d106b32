# ============================================================================
# clock.tcl  Tag bank clock tree and repair settings
# ============================================================================

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

set clock_corners     {SS FF}
# Flat timing reads hold inside a partition 4 to 6 ps worse than the
# partition alone, so the partition keeps 20 ps of its own.
set hold_margin       20
set setup_margin_cts  10

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Clock wires are estimated on M5, where the tree is routed, and every tree
# buffer is of the first flavour, as the flops are.
set clock_wire_layer  M5
set clock_buffers     {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L

# Clusters of up to 30 flops within 60 um take a level out of the stock
# tree: 228 ps of mean insertion at SS against 245 ps.
set clock_cluster_size     30
set clock_cluster_diameter 60

# Synthesis maps each clock gate to ICGx1 of the second flavour. As cells of
# the tree they take the first flavour and twice the drive, which takes
# about 15 ps out of every gated branch and out of the delay that balances
# the ungated flops against them.
set clock_gate_cell   ICGx2_ASAP7_75t_L

# One buffer inside the clock pin ahead of the tree, see tree.tcl
set clock_pin_buffer  BUFx16f_ASAP7_75t_L

# The top balances its own flops against a fixed insertion delay from the
# partition's clock pin, which every flop must meet within the window
set insertion_target  200.0
set insertion_window  20.0
set skew_limit        40.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The tree is routed where its wires were estimated, so that the routed
# arrivals keep the skew of the tree stage
set clock_routing_layers M4-M6
set routing_adjustment   0.25
