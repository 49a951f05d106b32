# ============================================================================
# setup.tcl  Top-level settings for both outlines
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set design_name      hoorn_tag
set rtl_files        [lsort [glob rtl/*.v]]
set parameters       {}
set blackbox_modules {tag_bank}
set sdc_files        {func constraints/hoorn_tag.func.sdc shift constraints/hoorn_tag.shift.sdc}
set pin_table        flow/pins/hoorn_tag.pins
set partition_master tag_bank
set memory_master    fakeregfile_128x64
set macro_masters    [list $memory_master]
set clock_port       clk_core
set clock_period     1111
set revision         [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "wide"}]

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

set partition_views  $::env(BUILD)/tag_bank/views
set extra_lefs       [list $partition_views/tag_bank.lef]
set extra_gds        [list $::env(BUILD)/tag_bank/final.gds]
set extra_libs       [dict create \
                         SS [list $partition_views/tag_bank_slow.lib] \
                         FF [list $partition_views/tag_bank_fast.lib] \
                         TT [list $partition_views/tag_bank_typical.lib]]

# The partition's chains are stitched after its placement, so views from
# its placed database tie its scan outputs low and have no arc to them. The
# flow then holds them at 0, as that netlist does, so that the top's scan
# outputs read as constant and not as unconstrained endpoints.
if {![info exists ::env(ABSTRACT_STAGE)] || $::env(ABSTRACT_STAGE) eq "place"} {
    set flow_constants {u_bank*/scan_out[*] 0}
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set cell_vts         {LVT RVT SLVT}
set cell_budget      15000

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Halos are set on each instance, so the row cut for taps uses none. The
# wide die is about 1.68:1 and the narrow one 10% narrower at about 1.51:1.
set edge_margin      2.0
set channel_width    9.0
set aspect_target    1.6
set narrow_cut       0.10
set memory_halo      2.0
set memory_alley_min 14.0
set memory_back      6.0
set partition_halo   0.0
set macro_halo       0.0
set tap_distance     25
set min_routing_layer M2
set max_routing_layer M7

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Routed slews came out up to 19% above the estimates, so electrical repair
# leaves that much room. The miss list's unused write bits shared one tie
# cell, and two scan inputs met their first flop unbuffered.
set slew_margin       20
set cap_margin        10
set tie_separation    1.0
set scan_port_buffers 1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density    0.45
set setup_margin     10
set scan_chain_count 9

# Chains by clock domain: clock port, chains, first scan port. Ports 0 to
# 15 belong to the partitions' own chains.
set scan_chains      {clk_core 8 16 clk_fabric 1 24}
