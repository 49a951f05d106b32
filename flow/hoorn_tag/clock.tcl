# ============================================================================
# clock.tcl  Top-level clock tree and repair settings
# ============================================================================

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

set clock_corners     {SS FF}
set hold_margin       12
set setup_margin_cts  0

# ----------------------------------------------------------------------------
# Trunk and branches
# ----------------------------------------------------------------------------

# One buffer every 70 um from the corner pin to the centre of the die, and
# one on each side of the spine for the two partition pins there
set trunk_buffer      BUFx16f_ASAP7_75t_L
set trunk_spacing     70.0
set branch_buffer     BUFx16f_ASAP7_75t_L
set branch_inset      2.0

# A double-width wire (0.064 um) is an even multiple of the minimum width,
# which M6 and M7 forbid (M6.W.3 and M7.W.3 in the kit's deck). The next
# width in the layers' width table, 0.16 um, stops the global router
# (GRT-0228, an edge usage that wraps round). The trunk therefore keeps the
# minimum width and takes double spacing.
set trunk_ndr_width   {M6 0.032 M7 0.032}
set trunk_ndr_spacing {M6 0.064 M7 0.064}

# ----------------------------------------------------------------------------
# Top's own trees
# ----------------------------------------------------------------------------

# Clock wires are estimated on M5, and every tree buffer is of the first
# flavour, as the flops are.
set clock_wire_layer  M5
set clock_buffers     {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_cluster_size     30
set clock_cluster_diameter 60
set clock_gate_cell   ICGx2_ASAP7_75t_L

# Delay buffers at the taps and gates take about 25 ps each at SS. A group
# that is short of the target by less than about half of that takes none.
set delay_buffer      BUFx4_ASAP7_75t_L
set delay_threshold   12.0
set stray_margin      20.0

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------

# The partition's flops lie this far behind its clock pin at SS, so the
# top's flops are clocked at the partition pins' arrival plus this. The
# partition pins are planned at about 200 ps from the corner pin (300 ps at
# most), which puts the top's flops near 400 ps. tree.tcl replaces the
# target below with the measured pin arrival plus partition_insertion, so
# that the stage's check holds the top's flops to the partitions' own.
set partition_insertion 200.0
set insertion_target  [expr {200.0 + $partition_insertion}]
set insertion_window  25.0
set skew_limit        50.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Clock nets between buffers take M6 and M7, where the trunk runs; the
# nets to the flops take the signal layers.
set clock_routing_layers M6-M7
set routing_adjustment   0.25
