# ============================================================================
# pin_moves.tcl  Narrow top pins against the wide top's
# ============================================================================

source flow/common/openroad.tcl

set stage   $::env(STAGE)
set wide_db $::env(WIDE_DB)
read_db $out_dir/$stage.odb
set narrow [ord::get_db_block]

set reference [odb::dbDatabase_create]
odb::read_db $reference $wide_db
set wide [[$reference getChip] getBlock]

# ----------------------------------------------------------------------------
# Pin shapes
# ----------------------------------------------------------------------------

proc pin_shapes {block} {
    set shapes {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set shapes [$bterm getName] [lsort $boxes]
    }
    return $shapes
}

proc edge_of {box die} {
    lassign $box layer x0 y0 x1 y1
    if {$x0 <= [$die xMin]} { return west }
    if {$x1 >= [$die xMax]} { return east }
    if {$y0 <= [$die yMin]} { return south }
    if {$y1 >= [$die yMax]} { return north }
    return inside
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# West, north and south pins must be the wide top's shapes exactly. An east
# pin must be its wide shape moved west by the strip, on the same layer.
set shift [expr {[[$wide getDieArea] xMax] - [[$narrow getDieArea] xMax]}]
set wide_shapes   [pin_shapes $wide]
set narrow_shapes [pin_shapes $narrow]
set counts  {west 0 north 0 south 0 east 0}
set faults  {}

dict for {name boxes} $wide_shapes {
    if {![dict exists $narrow_shapes $name]} {
        lappend faults "$name is missing"
        continue
    }
    set edge [edge_of [lindex $boxes 0] [$wide getDieArea]]
    set want $boxes
    if {$edge eq "east"} {
        set want [lmap box $boxes {
            lassign $box layer x0 y0 x1 y1
            list $layer [expr {$x0 - $shift}] $y0 [expr {$x1 - $shift}] $y1
        }]
    }
    if {[dict get $narrow_shapes $name] ne [lsort $want]} {
        lappend faults "$name ($edge) is at [dict get $narrow_shapes $name], want [lsort $want]"
        continue
    }
    dict incr counts $edge
}
dict for {name boxes} $narrow_shapes {
    if {![dict exists $wide_shapes $name]} {
        lappend faults "$name is not a pin of the wide top"
    }
}

# Order along each edge, by the shapes' centres
proc edge_order {shapes block edge} {
    set along {}
    dict for {name boxes} $shapes {
        set box [lindex $boxes 0]
        if {[edge_of $box [$block getDieArea]] ne $edge} continue
        lassign $box layer x0 y0 x1 y1
        lappend along [list $name [expr {$edge in {east west} ? $y0 + $y1 : $x0 + $x1}]]
    }
    return [lmap entry [lsort -integer -index 1 $along] {lindex $entry 0}]
}
foreach edge {west north south east} {
    if {[edge_order $wide_shapes $wide $edge] ne [edge_order $narrow_shapes $narrow $edge]} {
        lappend faults "pin order on the $edge edge differs"
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set file $report_dir/${stage}_pin_moves.txt
set channel [open $file w]
puts $channel [format "%-28s %s" "Wide reference" $wide_db]
puts $channel [format "%-28s %.3f um" "East edge moved west by" [um $shift]]
foreach edge {west north south east} {
    set rule [expr {$edge eq "east" ? "moved by the strip" : "unchanged"}]
    puts $channel [format "%-28s %5d pins %s" "[string totitle $edge] edge" [dict get $counts $edge] $rule]
}
puts $channel [format "%-28s %5d" "Faults" [llength $faults]]
foreach fault $faults {
    puts $channel "  $fault"
}
close $channel

if {[llength $faults]} {
    puts "pin_moves: [llength $faults] pins differ from the wide top beyond the strip, see $file"
    exit 1
}
puts [format "pin_moves: %d pins unchanged, %d east pins moved %.3f um west with the edge" \
    [expr {[dict get $counts west] + [dict get $counts north] + [dict get $counts south]}] \
    [dict get $counts east] [um $shift]]
