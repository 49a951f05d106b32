# ============================================================================
# floorplan.tcl  Tag bank core size and macro row
# ============================================================================

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------

# core_area = (standard cell area + macro area) / core_utilization
# The width is the nominal core_width, narrowed until the aspect limit is
# met at the computed area, and never below the macro row with its alleys.
set macros [macro_instances]
set macro_master [[lindex $macros 0] getMaster]
set macro_width  [um [$macro_master getWidth]]
set macro_height [um [$macro_master getHeight]]

lassign [cell_areas] cell_area macro_area
set target_area [expr {($cell_area + $macro_area) / $core_utilization}]

set row_width [expr {[llength $macros] * ($macro_width + $macro_alley_min)}]
set width     [expr {min($core_width, sqrt($max_aspect * $target_area))}]
set width     [expr {max($width, $row_width)}]
set width     [snap $width $site_width 0.0 down]
set height    [snap [expr {$target_area / $width}] $row_height 0.0 up]

set aspect [expr {max($width / $height, $height / $width)}]
if {$aspect > $max_aspect} {
    error "core $width by $height um has an aspect of [format %.3f $aspect], above $max_aspect"
}

set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$core_left + $width}]
set core_top    [expr {$core_bottom + $height}]
set die_right   [expr {$core_right + $core_margin}]
set die_top     [expr {$core_top + $core_margin}]

create_floorplan [list 0 0 $die_right $die_top] \
    [list $core_left $core_bottom $core_right $core_top]

puts [format "Core %.3f by %.3f um (%.1f um2 for a target of %.1f um2), aspect %.3f" \
          $width $height [expr {$width * $height}] $target_area $aspect]

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------

# The macros stand upright along the north edge of the core, west to east by
# name. Each is mirrored (MY) so that its pin edge faces east, towards the
# ports, and the width left over is shared out as alleys east of each pin
# edge. The top is flush with the core, rounded down to the M4 tracks so
# that the macro pins sit on them.
set alley [expr {($width - [llength $macros] * $macro_width) / [llength $macros]}]
if {$alley < $macro_alley_min} {
    error "macro alleys of [format %.2f $alley] um are narrower than $macro_alley_min um"
}
lassign [track_grid M4] track_pitch track_origin
set macro_y [snap [expr {$core_top - $macro_height}] $track_pitch 0.0 down]

set index 0
foreach inst $macros {
    set macro_x [snap [expr {$core_left + $index * ($macro_width + $alley)}] \
                     $site_width $core_left down]
    place_macro -macro_name [$inst getName] -location [list $macro_x $macro_y] \
        -orientation MY -exact
    $inst setPlacementStatus FIRM
    puts [format "Macro %-24s at (%.3f, %.3f) MY, alley %.2f um" \
              [$inst getName] $macro_x $macro_y $alley]
    incr index
}
