# ============================================================================
# pdn.tcl  Narrow top power grid, the wide top's plan
# ============================================================================

# Every strap pitch and offset counts from the core's west edge, which both
# outlines share, so the wide grid is drawn again and ends at the new edge,
# with one change: the M5 stripes stand 0.576 um (12 M5 tracks) further
# west.
#
# In the wide grid the M5 VSS and VDD pair nearest the west partitions'
# spine-facing edge (x = 99.306 um) stands 0.186 to 0.498 um east of it,
# with a via stack from the rails on every row, and leaves between the two
# a corridor of five M3 tracks beside the partition's abstract, which
# blocks M1 to M6 right up to that edge. On the narrower spine the router
# ran north-south wires on the corridor's first M3 or M7 track and turned
# them there onto M2 or M6, whose via enclosure then stood 11 to 13 nm from
# the abstract: the four routing violations of the release 1.1 narrow build
# (runs/hoorn_tag_narrow_drc_1.rst). Moved 0.576 um west, that pair lies
# within the west partitions' footprint (its VDD stripe ends 0.078 um
# inside the edge), where it runs only in the channels and the partitions'
# margin bands as every stripe over a partition does, and the nearest pair
# in the spine stands 5.0 um off the edge. The east partitions' nearest
# pair moves from 1.176 to 1.752 um off their spine-facing edge, and over
# the miss-list macros two pairs stay within each macro's width.
set narrow_m5_offset 5.124

# The wide grid's M5 stripe is drawn with the narrow offset; every other
# stripe, connection and grid is the wide grid's as written
rename add_pdn_stripe wide_add_pdn_stripe
proc add_pdn_stripe {args} {
    set options [dict create {*}[lsearch -all -inline -not -exact $args -followpins]]
    if {[dict get $options -grid] eq "top" && [dict get $options -layer] eq "M5"} {
        dict set options -offset $::narrow_m5_offset
        set args [dict get $options]
    }
    wide_add_pdn_stripe {*}$args
}
source flow/hoorn_tag/pdn.tcl
rename add_pdn_stripe {}
rename wide_add_pdn_stripe add_pdn_stripe
