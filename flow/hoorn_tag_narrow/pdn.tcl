# ============================================================================
# pdn.tcl  Narrow top power grid, the wide top's plan
# ============================================================================

# Every strap pitch and offset counts from the die's west edge, which both
# outlines share, so the wide grid is drawn again and ends at the new edge,
# with one change: the top's M5 stripes stop short of the partitions'
# spine-facing edges.
#
# In the wide grid the M5 VSS and VDD pair nearest the west partitions'
# spine-facing edge (x = 99.306 um) stands 0.186 to 0.498 um east of it,
# with a via stack from the rails on every row, and leaves between the two
# a corridor of five M3 tracks beside the partition's abstract, which
# blocks M1 to M6 right up to that edge. On the narrower spine the router
# ran north-south wires on the corridor's first M3 or M7 track and turned
# them there onto M2 or M6, whose via enclosure then stood 11 to 13 nm from
# the abstract: the four routing violations of the release 1.1 narrow build
# (runs/hoorn_tag_narrow_drc_1.rst). The partitions' grid here keeps the
# top's stripes out of a band of pdn_edge_band on each side edge, so that
# pair is cut beside the west partitions and stands only in the channels
# and the strips north and south of them. The east partitions' nearest
# pair stands 1.176 um off their spine-facing edge and stays, as does every
# stripe over a partition's margin band at its top and bottom.
#
# Drawing the whole M5 grid 0.576 um further west instead put that pair
# into the channels' last gcell column before the spine, where the west
# channel's nets turn into it, and global routing overflowed there (176,
# against 0 before).
set pdn_edge_band 0.6

# The wide grid's partition grid is drawn with that band; every stripe,
# connection and other grid is the wide grid's as written
rename define_pdn_grid wide_define_pdn_grid
proc define_pdn_grid {args} {
    set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
    set at [lsearch -exact $args -halo]
    if {$name eq "partition" && $at >= 0} {
        set band $::pdn_edge_band
        set args [lreplace $args [expr {$at + 1}] [expr {$at + 1}] [list $band 0 $band 0]]
    }
    wide_define_pdn_grid {*}$args
}
source flow/hoorn_tag/pdn.tcl
rename define_pdn_grid {}
rename wide_define_pdn_grid define_pdn_grid
