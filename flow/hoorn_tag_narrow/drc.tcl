# ============================================================================
# drc.tcl  Narrow top routing-rule repair beside the partitions' spine edges
# ============================================================================

# Read by flow/common/drc.tcl, which routes again, on new global routes, the
# nets that the last router report names.
#
# The partition's abstract blocks M1 to M6 over its footprint right up to
# its spine-facing edge, where its ports stand on M4. Along the west
# partitions' edge the narrow top's M5 supply stripes stand 0.19 to 0.50 um
# off, with a via stack from the rails on every row, and leave a corridor
# of five M3 tracks that the router fills with long north-south runs. In
# the release 1.1 build it ran wires on the first M3 or M7 track outside
# the edge and turned them there onto M2 or M6, whose via enclosure then
# stood 11 to 13 nm from the abstract: four spacing violations at u_bank2's
# edge, which the router and four ECO rounds, each routing those nets
# again on their old guides, kept through every iteration.
#
# Global routing here loses M2 to M7 over a corridor 1.2 um wide (two
# gcells' reach) beside each spine-facing edge and over each partition's
# height, and M2 to M6 over the last 3 um of the partition's channel-facing
# margin before that edge, 1.2 um deep, where nets from the channel turn
# round the abstract's corner; the nets routed again then get guides that
# keep out of both. A corridor of 0.5 um on M3 and M7 alone, with M2, M4,
# M5 and M6 over its last 3 um towards the channel, left the nets beside
# the edge and at the corner.
#
# Keep-outs for the detailed router itself, as routing obstructions on the
# metal or cut layers beside the edge, did not serve: the router put vias
# into a cut keep-out where it found no other way, and a metal one took the
# tracks that the ports' wires need. On the release 1.1 ECO database this
# stage cleared one of the three nets and left 3 of the 4 violations in two
# rounds; development copies with 64 router iterations left 2
# (runs/hoorn_tag_narrow_drc_1.rst).
#
# The nets that miss the slew limit after the ECO are routed again too. In
# the build with the partitions' edge band in the power grid (pdn.tcl) the
# worst ran from the south strip to the west channel round u_bank2, 70 um
# west on M2, up the partition's outer margin on M5 (x = 2.8 um, where the
# abstract leaves M5 open) and back east on M2 above its abstract: 374 ps
# at its load. Global routing here also loses M2 to M6 over the outer
# 1.5 um of every partition, the side away from the spine, over its height.
set drc_corridor_width  1.2
set drc_corridor_layers {M2 M3 M4 M5 M6 M7}
set drc_corner_length   3.0
set drc_corner_depth    1.2
set drc_corner_layers   {M2 M3 M4 M5 M6}
set drc_margin_width    1.5
set drc_margin_layers   {M2 M3 M4 M5 M6}

proc drc_global_adjustments {} {
    global drc_corridor_width drc_corridor_layers drc_corner_length drc_corner_depth drc_corner_layers
    global drc_margin_width drc_margin_layers
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
    set corridors {}
    set corners {}
    set margins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "tag_bank"} continue
        set box [$inst getBBox]
        # The spine-facing edge is the one nearer the die's middle, and the
        # channel-facing edge the one nearer the die's horizontal centre
        # line. The corner's margin lies inside the partition, over the
        # last drc_corner_length before the first and the last
        # drc_corner_depth before the second.
        if {[$box xMax] <= $middle_x} {
            set x0 [um [$box xMax]]
            set x1 [expr {$x0 + $drc_corridor_width}]
            set corner_x0 [expr {$x0 - $drc_corner_length}]
            set corner_x1 $x0
            set margin_x0 [um [$box xMin]]
            set margin_x1 [expr {$margin_x0 + $drc_margin_width}]
        } else {
            set x1 [um [$box xMin]]
            set x0 [expr {$x1 - $drc_corridor_width}]
            set corner_x0 $x1
            set corner_x1 [expr {$x1 + $drc_corner_length}]
            set margin_x1 [um [$box xMax]]
            set margin_x0 [expr {$margin_x1 - $drc_margin_width}]
        }
        if {[$box yMax] <= $middle_y} {
            set y1 [um [$box yMax]]
            set y0 [expr {$y1 - $drc_corner_depth}]
        } else {
            set y0 [um [$box yMin]]
            set y1 [expr {$y0 + $drc_corner_depth}]
        }
        foreach layer $drc_corridor_layers {
            lappend corridors [list $layer 1.0 $x0 [um [$box yMin]] $x1 [um [$box yMax]]]
        }
        foreach layer $drc_corner_layers {
            lappend corners [list $layer 1.0 $corner_x0 $y0 $corner_x1 $y1]
        }
        foreach layer $drc_margin_layers {
            lappend margins [list $layer 1.0 $margin_x0 [um [$box yMin]] $margin_x1 [um [$box yMax]]]
        }
    }
    if {[llength $corridors] != 4 * [llength $drc_corridor_layers]} {
        error "drc: [expr {[llength $corridors] / [llength $drc_corridor_layers]}] partitions found, 4 expected"
    }
    return [concat $corridors $corners $margins]
}
