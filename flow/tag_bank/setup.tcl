# ============================================================================
# setup.tcl  Tag bank partition settings
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set design_name   tag_bank
set rtl_files     [lsort [glob rtl/*.v]]
set parameters    {WAYS 8}
set sdc_files     {func constraints/tag_bank.func.sdc shift constraints/tag_bank.shift.sdc}
set pin_table     flow/pins/tag_bank.pins
set macro_masters {fakeregfile_128x64}
set clock_port    clk_core
set clock_period  1111

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Flops come from the first flavour, logic from all of them
set cell_vts      {LVT RVT SLVT}
set cell_budget   21000

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set core_utilization  0.52
set core_width        98.0
set max_aspect        1.4
set core_margin       1.08
set macro_alley_min   14.0
set macro_halo        1.08
set tap_distance      25
set min_routing_layer M2
set max_routing_layer M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density     0.60
set setup_margin      10
set scan_chain_count  4
