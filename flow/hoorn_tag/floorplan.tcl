# ============================================================================
# floorplan.tcl  Top-level die, partitions and miss-list macros
# ============================================================================

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc set_instance_halo {inst margin_um} {
    set margin [ord::microns_to_dbu $margin_um]
    odb::dbBox_create $inst $margin $margin $margin $margin
}

# ----------------------------------------------------------------------------
# Grid and partition size
# ----------------------------------------------------------------------------

set site_w $site_width
set row_h  $row_height

set partitions [instances_of $partition_master]
set memories   [instances_of $memory_master]
if {[llength $partitions] != 4 || [llength $memories] != 4} {
    error "floorplan: expected 4 $partition_master and 4 $memory_master, found [llength $partitions] and [llength $memories]"
}
set part_master [[lindex $partitions 0] getMaster]
set part_w [um [$part_master getWidth]]
set part_h [um [$part_master getHeight]]
set mem_master [[lindex $memories 0] getMaster]
set mem_w [um [$mem_master getWidth]]
set mem_h [um [$mem_master getHeight]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Both outlines share the height. The wide die is made so much wider than
# the aspect target that the narrow one falls as far below it. The south
# pair stands a channel's width above the die edge on both sides, so that the
# four clock pins keep one distance from the middle of the spine.
set margin_x [snap $edge_margin $site_w 0.0 up]
set margin_y [snap $edge_margin $row_h 0.0 up]
set south_y  [snap $channel_width $row_h 0.0 down]
set north_y  [snap [expr {$south_y + $part_h + $channel_width}] $row_h 0.0 down]
# place_macro puts each partition on its pins' tracks, which can lift it by
# up to a track pitch, so the core keeps one spare row above the north pair.
set die_h    [snap [expr {$north_y + $part_h + $row_h + $margin_y}] $row_h 0.0 up]

set wide_ratio [expr {2.0 * $aspect_target / (2.0 - $narrow_cut)}]
set wide_w     [snap [expr {$wide_ratio * $die_h}] $site_w 0.0 down]
set die_w      $wide_w
if {$revision eq "narrow"} {
    set die_w [snap [expr {(1.0 - $narrow_cut) * $wide_w}] $site_w 0.0 down]
}

set core_x1 [snap [expr {$die_w - $margin_x}] $site_w 0.0 down]
set core_y1 [format %.3f [snap [expr {$die_h - $margin_y}] $row_h]]
create_floorplan [list 0 0 $die_w $die_h] [list $margin_x $margin_y $core_x1 $core_y1]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Banks 0 to 3 take the north-west, north-east, south-west and south-east
# corners, mirrored so that their ports and clock pins face the spine.
set east_x [snap [expr {$core_x1 - $part_w}] $site_w 0.0 down]
set corners [list \
    [list $margin_x $north_y R0] \
    [list $east_x   $north_y MY] \
    [list $margin_x $south_y MX] \
    [list $east_x   $south_y R180]]
foreach inst $partitions corner $corners {
    lassign $corner x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set_instance_halo $inst $partition_halo
}

# ----------------------------------------------------------------------------
# Miss-list macros
# ----------------------------------------------------------------------------

# One column on the spine's east side, two macros above the east channel's
# mouth and two below, pins facing west into the spine. The gap behind the
# column keeps the east partitions' ports open to the top's routing.
set spine_x0 [expr {$margin_x + $part_w}]
set spine_x1 $east_x
set column_x [snap [expr {$spine_x1 - $memory_back - $mem_w}] $site_w 0.0 down]
set upper_y  [expr {$north_y + $memory_halo}]
set lower_y  [expr {$south_y + $part_h - $memory_halo - 2 * $mem_h}]
set slots [list \
    [expr {$upper_y + $mem_h}] $upper_y \
    [expr {$lower_y + $mem_h}] $lower_y]
foreach inst $memories y $slots {
    place_macro -macro_name [$inst getName] -location [list $column_x $y] -orientation R0
    $inst setPlacementStatus FIRM
    set_instance_halo $inst $memory_halo
}

set alley [expr {$column_x - $memory_halo - $spine_x0}]
if {$alley < $memory_alley_min} {
    error "floorplan: [format %.2f $alley] um in front of the miss-list pins, below $memory_alley_min um"
}

# ----------------------------------------------------------------------------
# Pin anchors
# ----------------------------------------------------------------------------

# West and east pins are placed from the centre line of the channel between
# the partition pairs, so that they follow the partition height and stay in
# the channel mouths. The height is the same in both outlines.
set floor   [um [[[lindex $partitions 2] getBBox] yMax]]
set ceiling [um [[[lindex $partitions 0] getBBox] yMin]]
set pin_anchors [dict create channel [expr {($floor + $ceiling) / 2.0}]]

puts [format "floorplan %s: die %.3f x %.3f um (%.3f:1), partition %.3f x %.3f um" \
    $revision $die_w $die_h [expr {$die_w / $die_h}] $part_w $part_h]
puts [format "floorplan %s: spine %.3f um, channels %.3f um, south channel %.3f um, alley %.3f um" \
    $revision [expr {$spine_x1 - $spine_x0}] [expr {$north_y - $south_y - $part_h}] $south_y $alley]
