# ============================================================================
# eco.tcl  Narrow top repairs on the routed database
# ============================================================================

# Same repairs and margin as the wide top
source flow/hoorn_tag/eco.tcl

# Each round routes again only the nets that it changed. Routing every net
# again, the first round (149 new cells, 363 changed nets) took 44 minutes
# and left 27 slew misses on wires laid differently from those that the
# repair had sized, and the second round did not settle.
set eco_reroute changed

# Nets in the 9 um channels hold up to four times the capacitance that
# placement estimates, so repair leaves their slew misses alone. Splitting
# each of them first with a BUFx4f (eco_split_buffer, flow/common/eco.tcl)
# made it worse: the driver's half of the first split net, 33 um between
# its pins, came out of routing with 51.2 fF and a 1,023 ps slew, and the
# round ended at -270.5 ps (runs/hoorn_tag_narrow_route_3.rst). The narrow
# top does not split.

# repair_timing switches itself to routed parasitics when every net has a
# wire, and then reads the global router's data, which these rounds do not
# build. In the third round of release 1.0 nothing was left for
# repair_design, and OpenROAD crashed in setup repair (SIGSEGV in
# grt::GlobalRouter::getPinGridPositions), so repair_timing is told that
# the design is not routed.
rename repair_timing repair_timing_in_tool
proc repair_timing {args} {
    rename design_is_routed design_is_routed_in_tool
    proc design_is_routed {args} { return 0 }
    try {
        repair_timing_in_tool {*}$args
    } finally {
        rename design_is_routed ""
        rename design_is_routed_in_tool design_is_routed
    }
}
