# ============================================================================
# congestion.tcl  Global routing judgement of a placed top
# ============================================================================

source flow/common/openroad.tcl
source flow/common/corners.tcl
source flow/$level/clock.tcl

set stage $::env(STAGE)
load_stage $stage

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# The spine runs between the partition pairs over the whole core height,
# its part of the south channel included. The west and east channels lie
# between the partitions of a pair, and the south channel under the south
# pair. The rest is the spare row above the north pair.
set partitions {}
set keep_outs {}
foreach inst [block_instances] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        lappend partitions [$inst getBBox]
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margin [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
    lappend keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
lassign $partitions northwest northeast southwest southeast

set x0 [$core xMin]
set x1 [$core xMax]
set y0 [$core yMin]
set y1 [$core yMax]
set spine_x0 [$northwest xMax]
set spine_x1 [$northeast xMin]
set regions [list \
    spine         [list $spine_x0 $y0 $spine_x1 $y1] \
    west_channel  [list $x0 [$southwest yMax] $spine_x0 [$northwest yMin]] \
    east_channel  [list $spine_x1 [$southeast yMax] $x1 [$northeast yMin]] \
    south_channel [list $x0 $y0 $spine_x0 [$southwest yMin]] \
    south_channel [list $spine_x1 $y0 $x1 [$southeast yMin]]]

proc region_of {x y} {
    global regions
    foreach {name box} $regions {
        lassign $box bx0 by0 bx1 by1
        if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} { return $name }
    }
    return other
}

proc area_um2 {box} {
    lassign $box x0 y0 x1 y1
    return [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
    return [expr {$dx > 0 && $dy > 0 ? [um $dx] * [um $dy] : 0.0}]
}

# Free area: the region less the blocks and their halos
set free {}
foreach {name box} $regions {
    set area [area_um2 $box]
    foreach keep $keep_outs {
        set area [expr {$area - [overlap $box $keep]}]
    }
    dict set free $name [expr {([dict exists $free $name] ? [dict get $free $name] : 0.0) + $area}]
}

# ----------------------------------------------------------------------------
# Cell area by region
# ----------------------------------------------------------------------------

# Taps are left out, because they stand at a fixed pitch in every row.
set cells {}
set flops {}
set total_cells 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    set name [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set area [master_area $master]
    dict set cells $name [expr {([dict exists $cells $name] ? [dict get $cells $name] : 0.0) + $area}]
    if {[$master isSequential]} { dict incr flops $name }
    set total_cells [expr {$total_cells + $area}]
}

set file $report_dir/${stage}_regions.txt
set channel [open $file w]
puts $channel [format "%-16s %10s %10s %8s %8s %8s" Region "Free um2" "Cells um2" Density Share Flops]
foreach name {spine west_channel east_channel south_channel other} {
    set area [expr {[dict exists $free $name] ? [dict get $free $name] : 0.0}]
    set used [expr {[dict exists $cells $name] ? [dict get $cells $name] : 0.0}]
    set count [expr {[dict exists $flops $name] ? [dict get $flops $name] : 0}]
    puts $channel [format "%-16s %10.1f %10.1f %7.1f%% %7.1f%% %8d" $name $area $used \
        [expr {$area > 0 ? 100.0 * $used / $area : 0.0}] [expr {100.0 * $used / $total_cells}] $count]
}
puts $channel [format "%-16s %10s %10.1f" total "" $total_cells]
close $channel

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# Registers keep the names of their units, so each unit's flops give its
# place: the mean position and the share outside the spine.
set unit_flops {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    set parts [split [string map {\\ ""} [$inst getName]] .]
    if {[llength $parts] == 1} {
        set unit top
    } elseif {[string match g_* [lindex $parts 0]] && [llength $parts] > 2} {
        set unit [join [lrange $parts 0 1] .]
    } else {
        set unit [lindex $parts 0]
    }
    set box [$inst getBBox]
    dict lappend unit_flops $unit [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set channel [open $report_dir/${stage}_units.txt w]
puts $channel [format "%-24s %6s %10s %10s %10s" Unit Flops "Mean x um" "Mean y um" "Off spine"]
foreach unit [lsort -dictionary [dict keys $unit_flops]] {
    set points [dict get $unit_flops $unit]
    set sum_x 0.0
    set sum_y 0.0
    set outside 0
    foreach point $points {
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        if {[region_of $x $y] ne "spine"} { incr outside }
    }
    set count [llength $points]
    puts $channel [format "%-24s %6d %10.1f %10.1f %9.0f%%" $unit $count \
        [um [expr {round($sum_x / $count)}]] [um [expr {round($sum_y / $count)}]] [expr {100.0 * $outside / $count}]]
}
close $channel

# ----------------------------------------------------------------------------
# Cell density map
# ----------------------------------------------------------------------------

# Bins of 5.4 um (20 rows), taps included. A bin counts only where the
# blocks and their halos leave at least half of it free.
set bin [dbu 5.4]
set columns [expr {int(ceil(double($x1 - $x0) / $bin))}]
set rows    [expr {int(ceil(double($y1 - $y0) / $bin))}]
array set bin_cells {}
array set bin_free {}
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
        set box [list [expr {$x0 + $i * $bin}] [expr {$y0 + $j * $bin}] \
                      [expr {min($x0 + ($i + 1) * $bin, $x1)}] [expr {min($y0 + ($j + 1) * $bin, $y1)}]]
        set area [area_um2 $box]
        foreach keep $keep_outs {
            set area [expr {$area - [overlap $box $keep]}]
        }
        set bin_free($i,$j) $area
        set bin_cells($i,$j) 0.0
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set i [expr {min((([$box xMin] + [$box xMax]) / 2 - $x0) / $bin, $columns - 1)}]
    set j [expr {min((([$box yMin] + [$box yMax]) / 2 - $y0) / $bin, $rows - 1)}]
    set bin_cells($i,$j) [expr {$bin_cells($i,$j) + [master_area $master]}]
}
set histogram {50 0 70 0 80 0 90 0}
set counted 0
set worst {}
foreach key [array names bin_free] {
    if {$bin_free($key) < 0.5 * [um $bin] * [um $bin]} continue
    incr counted
    set density [expr {100.0 * $bin_cells($key) / $bin_free($key)}]
    foreach limit {50 70 80 90} {
        if {$density > $limit} { dict incr histogram $limit }
    }
    lassign [split $key ,] i j
    lappend worst [list $density [um [expr {$x0 + $i * $bin}]] [um [expr {$y0 + $j * $bin}]]]
}
set channel [open $report_dir/${stage}_density_bins.txt w]
puts $channel "Bins of [um $bin] um with at least half their area free: $counted"
foreach limit {50 70 80 90} {
    puts $channel [format "Bins above %2d%% density       %5d" $limit [dict get $histogram $limit]]
}
puts $channel "\nDensest bins (density, lower-left corner in um):"
foreach entry [lrange [lsort -real -decreasing -index 0 $worst] 0 19] {
    lassign $entry density x y
    puts $channel [format "  %6.1f%%  (%7.2f, %7.2f)  %s" $density $x $y \
        [region_of [dbu [expr {$x + 2.7}]] [dbu [expr {$y + 2.7}]]]]
}
close $channel

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# The routing estimate lives in this session only; the database is not
# written.
set congestion_file $report_dir/${stage}_congestion.rpt
close [open $congestion_file w]
route_globally $congestion_file

# Overflow by region and direction, from the router's report. Overflow over
# a partition means a wire pushed onto its blocked layers.
set overflow {}
set input [open $congestion_file r]
set direction ""
set amount 0
while {[gets $input line] >= 0} {
    regexp {violation type: (\w+) congestion} $line -> direction
    regexp {overflow:(\d+)} $line -> amount
    if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} \
             $line -> bx0 by0 bx1 by1]} {
        set x [dbu [expr {($bx0 + $bx1) / 2}]]
        set y [dbu [expr {($by0 + $by1) / 2}]]
        set name [region_of $x $y]
        foreach box $partitions {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                set name partitions
            }
        }
        dict incr overflow "$name [string tolower $direction]" $amount
    }
}
close $input
set channel [open $report_dir/${stage}_overflow_regions.txt w]
puts $channel [format "%-16s %-12s %8s" Region Direction Overflow]
if {![dict size $overflow]} {
    puts $channel "no overflow"
}
foreach key [lsort [dict keys $overflow]] {
    puts $channel [format "%-16s %-12s %8d" {*}$key [dict get $overflow $key]]
}
close $channel

# ----------------------------------------------------------------------------
# Timing on the routing estimate
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_setup $report_dir/${stage}_grt_setup.txt 10
report_path_summary $report_dir/${stage}_grt_paths.txt 30

# ----------------------------------------------------------------------------
# Congestion picture
# ----------------------------------------------------------------------------

# Drawn in this session, because the routing estimate is not stored
set image_file $report_dir/${stage}_congestion.png
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_display_controls "Misc/Scale bar" visible true
set die [$block getDieArea]
save_image -area [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] -width 1200 $image_file
if {![file exists $image_file]} {
    puts "No picture was written to $image_file"
    exit 1
}

puts "congestion: regions in $file, picture in $image_file"
exit
