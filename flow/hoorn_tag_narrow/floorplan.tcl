# ============================================================================
# floorplan.tcl  Narrow top: die, partitions and miss-list macros
# ============================================================================

proc instances_of {master_name} {
    set found {}
    foreach inst [block_instances] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return $found
}

proc place_fixed {inst x y orient halo} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set margin [dbu $halo]
    odb::dbBox_create $inst $margin $margin $margin $margin
}

# ----------------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------------

set partitions [instances_of $partition_master]
set memories   [instances_of $memory_master]
if {[llength $partitions] != 4 || [llength $memories] != 4} {
    error "floorplan: expected 4 $partition_master and 4 $memory_master, found [llength $partitions] and [llength $memories]"
}
set part_w [um [[[lindex $partitions 0] getMaster] getWidth]]
set part_h [um [[[lindex $partitions 0] getMaster] getHeight]]
set mem_w  [um [[[lindex $memories 0] getMaster] getWidth]]
set mem_h  [um [[[lindex $memories 0] getMaster] getHeight]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The height and every row are those of the wide die. Only the die width
# changes, by the strip, so west, north and south pins keep their
# coordinates and the east edge moves by exactly the strip.
set margin_x [snap $edge_margin $site_width 0.0 up]
set margin_y [snap $edge_margin $row_height 0.0 up]
set south_y  [snap $channel_width $row_height 0.0 down]
set north_y  [snap [expr {$south_y + $part_h + $channel_width}] $row_height 0.0 down]
set die_h    [snap [expr {$north_y + $part_h + $row_height + $margin_y}] $row_height 0.0 up]
set die_w    [expr {$wide_die_width - $strip_width}]
if {abs($die_w - [snap $die_w $site_width]) > 1e-6} {
    error "floorplan: die width $die_w um is off the site grid"
}

set core_x1 [snap [expr {$die_w - $margin_x}] $site_width 0.0 down]
set core_y1 [format %.3f [snap [expr {$die_h - $margin_y}] $row_height]]
create_floorplan [list 0 0 $die_w $die_h] [list $margin_x $margin_y $core_x1 $core_y1]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Same corners and orientations as the wide die. The east pair stands
# against the east core edge, so it moves west with the edge.
set east_x [snap [expr {$core_x1 - $part_w}] $site_width 0.0 down]
set corners [list \
    [list $margin_x $north_y R0] \
    [list $east_x   $north_y MY] \
    [list $margin_x $south_y MX] \
    [list $east_x   $south_y R180]]
foreach inst $partitions corner $corners {
    lassign $corner x y orient
    place_fixed $inst $x $y $orient $partition_halo
}

# ----------------------------------------------------------------------------
# Miss-list macros
# ----------------------------------------------------------------------------

# One column at the spine's east side, two above the east channel's mouth
# and two below, pins facing west. The column keeps its distance from the
# east pair, so it moves west by the strip with them.
set spine_x0 [expr {$margin_x + $part_w}]
set spine_x1 $east_x
set column_x [snap [expr {$spine_x1 - $memory_back - $mem_w}] $site_width 0.0 down]
set upper_y  [expr {$north_y + $memory_halo}]
set lower_y  [expr {$south_y + $part_h - $memory_halo - 2 * $mem_h}]
set slots [list [expr {$upper_y + $mem_h}] $upper_y [expr {$lower_y + $mem_h}] $lower_y]
foreach inst $memories y $slots {
    place_fixed $inst $column_x $y R0 $memory_halo
}

set alley [expr {$column_x - $memory_halo - $spine_x0}]
if {$alley < $memory_alley_min} {
    error "floorplan: [format %.2f $alley] um in front of the miss-list pins, below $memory_alley_min um"
}

# ----------------------------------------------------------------------------
# South channel reach
# ----------------------------------------------------------------------------

# Only the part of the south channel next to the spine takes cells, so its
# rows are cut back there before the taps go in. Left open over its whole
# length, it took the south banks' miss buffers (98% of their flops) far
# from their ports, and their nets ran round the west edge in the 2 um
# margin, where repair buffers cannot be legalized (DPL-0036 at global
# routing).
set block [ord::get_db_block]
set reach_x0 [dbu [snap [expr {$spine_x0 - $south_reach}] $site_width 0.0 down]]
set reach_x1 [dbu [snap [expr {$spine_x1 + $south_reach}] $site_width 0.0 up]]
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > [dbu $south_y]} continue
    set name   [$row getName]
    set site   [$row getSite]
    set y      [lindex [$row getOrigin] 1]
    set orient [$row getOrient]
    set pitch  [$row getSpacing]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $reach_x0 $y $orient HORIZONTAL \
        [expr {($reach_x1 - $reach_x0) / $pitch}] $pitch
}

# The first microns inside the west and east pin mouths are kept free in
# global placement, for the port and hold buffers that come later
set floor_y   [[[lindex $partitions 2] getBBox] yMax]
set ceiling_y [[[lindex $partitions 0] getBBox] yMin]
foreach {x0 x1} [list $margin_x [expr {$margin_x + $mouth_depth}] \
                      [expr {$core_x1 - $mouth_depth}] $core_x1] {
    set blockage [odb::dbBlockage_create $block [dbu $x0] $floor_y [dbu $x1] $ceiling_y]
    $blockage setSoft
}

# No cell stands within partition_keepout of a partition's spine-facing
# edge. In the first narrow routing a buffer at the first site beside the
# edge tap had its pin reached by an M2 wire that ended 13 nm from the
# partition's abstract, which blocks M2 over the whole footprint; the
# router left that spacing miss through every iteration, and three more
# like it along the same edge. The strips are hard blockages over each
# partition's height, beside the edge taps that the rows start with, since
# the placement check counts a tap inside a blockage as an overlap.
set tap_width [[[ord::get_db] findMaster $tap_master] getWidth]
foreach inst $partitions {
    set box [$inst getBBox]
    if {[$box xMax] <= [dbu $spine_x0]} {
        set x0 [expr {[$box xMax] + $tap_width}]
        set x1 [expr {[$box xMax] + [dbu $partition_keepout]}]
    } else {
        set x0 [expr {[$box xMin] - [dbu $partition_keepout]}]
        set x1 [expr {[$box xMin] - $tap_width}]
    }
    odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]
}

# The 2 um margins west and east of the partitions hold no rows. Global
# routing took long nets round the partitions there, where their repair
# buffers could not be legalized, so the margins are closed to signal
# routing outside the channel mouths.
set tech [ord::get_db_tech]
set die_top [dbu $die_h]
foreach {x0 x1} [list 0 [dbu $margin_x] [dbu $core_x1] [dbu $die_w]] {
    foreach {y0 y1} [list [dbu $south_y] $floor_y $ceiling_y $die_top] {
        foreach layer {M2 M3 M4 M5 M6 M7} {
            odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
        }
    }
}

# ----------------------------------------------------------------------------
# Pin anchors
# ----------------------------------------------------------------------------

# West and east pins hang from the centre line of the channel between the
# partition pairs, which lies at the wide die's height.
set floor   [um [[[lindex $partitions 2] getBBox] yMax]]
set ceiling [um [[[lindex $partitions 0] getBBox] yMin]]
set pin_anchors [dict create channel [expr {($floor + $ceiling) / 2.0}]]

puts [format "floorplan narrow: die %.3f x %.3f um (%.3f:1, %.1f um2), partition %.3f x %.3f um" \
    $die_w $die_h [expr {$die_w / $die_h}] [expr {$die_w * $die_h}] $part_w $part_h]
puts [format "floorplan narrow: spine %.3f um, channels %.3f um, south channel %.3f um, alley %.3f um, south reach %.1f um" \
    [expr {$spine_x1 - $spine_x0}] [expr {$north_y - $south_y - $part_h}] $south_y $alley $south_reach]
