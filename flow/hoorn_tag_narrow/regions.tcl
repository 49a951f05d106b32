# ============================================================================
# regions.tcl  Narrow top: placement regions by unit
# ============================================================================

# Each top unit belongs to a region of the floorplan by the interface that
# it serves (plan.rst, section 6.7). The channels take only the units of
# the interfaces that run through them: the intake in the west channel at
# its pin mouth, the miss-stream and fill-done port logic in the east
# channel at its mouth, and the bridge, registers and counters in the south
# channel beside the AHB-Lite pins. The spine takes the rest: the reorder
# lanes and the north banks' queues and miss buffers north of the channels,
# the south banks' south of them, and the miss list and the other control
# beside its macros.
#
# Global placement holds the channel units in their channels by exclusive
# regions (fences), so that no other cell enters a channel, and then the
# regions are taken off again, so that the later stages place their
# buffers where they are needed. The spine units are left to the placer's
# wire length; the floorplan check reports where each unit ended up.
#
# Only registers keep their unit's name in the flat netlist. A cell without
# one takes the region that most of the cells on its nets have, in rounds
# from the registers out; a port buffer takes the region of its pin's edge.

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# Register name patterns (string match, in order, first match wins) and the
# region of each. A register that no pattern names lies in the spine. Names
# are matched without the escapes of their brackets, so a ? stands for a
# bracket: g_bank?0?.* is every register of g_bank[0].
set region_units {
    u_intake.*                      west_channel
    u_miss_list.out_*               east_channel
    u_miss_list.readable*           east_channel
    u_miss_list.reserved*           east_channel
    u_miss_list.rotate*             east_channel
    bank_fill_*                     east_channel
    u_fill.*                        east_channel
    u_bridge.*                      south_channel
    u_regs.*                        south_channel
    u_core_reset.*                  south_channel
    u_fabric_reset.*                south_channel
    ahb_*                           south_channel
    inval_*                         south_channel
    ctrl_*                          south_channel
    evt_*                           south_channel
    core_close*                     spine
    core_*                          south_channel
    fabric_*                        south_channel
    walk_done*                      south_channel
    g_lane*.u_rob.*                 spine_north
    rsp_*                           spine_north
    g_bank?0?.u_miss_buffer.*       spine_north
    g_bank?1?.u_miss_buffer.*       spine_north
    g_bank?2?.*                     spine_south
    g_bank?3?.*                     spine_south
}

# The regions that global placement fences. The spine's parts are not
# fenced: their cells start from seeds in their part instead (see
# seed_regions). The west and east channels end channel_spill um short of
# the spine, whose cells may spill into the channels' last stretch. With
# the channels fenced up to the spine, the spine's cells stood at 84% after
# global placement, and global routing of the tree stage's database ended
# with an overflow of 17,566, 12,302 of it on M2 and M3.
set fenced_regions {west_channel east_channel south_channel}
set channel_spill  40.0

# Global placement starts at a higher density penalty than the tool's
# 8e-5, so that the spine's units spread from their seeds rather than
# gather first: at the default, the south banks' miss buffers left the
# south part for the middle of the spine.
set region_placement_options {-init_density_penalty 1e-3}


# Units reported by the floorplan check, with the region each belongs to
# (register name patterns as above)
set region_report_units {
    u_intake                 u_intake.*                  west_channel
    miss_stream_port         u_miss_list.out_*           east_channel
    fill_done_port           bank_fill_*                 east_channel
    u_bridge                 u_bridge.*                  south_channel
    u_regs                   u_regs.*                    south_channel
    g_lane[0].u_rob          g_lane?0?.u_rob.*         spine_north
    g_lane[1].u_rob          g_lane?1?.u_rob.*         spine_north
    g_lane[2].u_rob          g_lane?2?.u_rob.*         spine_north
    g_lane[3].u_rob          g_lane?3?.u_rob.*         spine_north
    g_bank[0].u_queue        g_bank?0?.u_queue.*       spine
    g_bank[1].u_queue        g_bank?1?.u_queue.*       spine
    g_bank[2].u_queue        g_bank?2?.u_queue.*       spine_south
    g_bank[3].u_queue        g_bank?3?.u_queue.*       spine_south
    g_bank[0].u_miss_buffer  g_bank?0?.u_miss_buffer.*      spine
    g_bank[1].u_miss_buffer  g_bank?1?.u_miss_buffer.*      spine
    g_bank[2].u_miss_buffer  g_bank?2?.u_miss_buffer.*      spine_south
    g_bank[3].u_miss_buffer  g_bank?3?.u_miss_buffer.*      spine_south
    crossbar                 g_bank?0?.u_queue.slot_*    spine
    u_miss_list              u_miss_list.u_*             spine
}

# Limits of the floorplan check: the share of a unit's registers that may
# stand outside its region, and each region's cell density, in percent. The
# densities allow for the 8 to 24% of cell area that repair, the tree and
# hold buffers add after global placement.
set region_share_limit 10.0
set region_density_limits {
    west_channel   75.0
    east_channel   75.0
    south_channel  75.0
    spine          95.0
}

# A net with more pins than this (clock, reset, enables) says nothing
# about where a cell belongs
set region_net_limit 16

# ----------------------------------------------------------------------------
# Region boxes
# ----------------------------------------------------------------------------

# Boxes in database units, from the partitions and the core. The spine runs
# between the partition pairs from the south channel to the core's top, and
# its north and south parts lie beside the north and south pairs. The west
# and east channels' last channel_spill um before the spine belong to the
# spine. The south channel runs under both south partitions and the spine,
# where its rows reach.
proc region_boxes {} {
    global partition_master channel_spill
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set partitions {}
    foreach inst [block_instances] {
        if {[[$inst getMaster] getName] eq $partition_master} {
            lappend partitions [$inst getBBox]
        }
    }
    if {[llength $partitions] != 4} {
        error "regions: expected 4 partitions, found [llength $partitions]"
    }

    # West pair, then east pair, each pair north first
    set partitions [lsort -command {apply {{a b} {
        expr {[$a xMin] != [$b xMin] ? [$a xMin] - [$b xMin] : [$b yMin] - [$a yMin]}}}} $partitions]
    lassign $partitions northwest southwest northeast southeast
    set x0 [$core xMin]
    set x1 [$core xMax]
    set y0 [$core yMin]
    set y1 [$core yMax]
    set spine_x0 [$northwest xMax]
    set spine_x1 [$northeast xMin]
    set floor    [$southwest yMax]
    set ceiling  [$northwest yMin]
    set south_y  [$southwest yMin]
    set west_end [expr {$spine_x0 - [dbu $channel_spill]}]
    set east_end [expr {$spine_x1 + [dbu $channel_spill]}]
    return [dict create \
        west_channel  [list [list $x0 $floor $west_end $ceiling]] \
        east_channel  [list [list $east_end $floor $x1 $ceiling]] \
        south_channel [list [list $x0 $y0 $x1 $south_y]] \
        spine_north   [list [list $spine_x0 $ceiling $spine_x1 $y1]] \
        spine_south   [list [list $spine_x0 $south_y $spine_x1 $floor]] \
        spine         [list [list $spine_x0 $south_y $spine_x1 $y1] \
                            [list $west_end $floor $spine_x0 $ceiling] \
                            [list $spine_x1 $floor $east_end $ceiling]]]
}

proc in_boxes {boxes x y} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} { return 1 }
    }
    return 0
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Region of each cell
# ----------------------------------------------------------------------------

proc plain_name {name} {
    return [string map [list \\ ""] $name]
}

proc register_region {name} {
    global region_units
    set name [plain_name $name]
    foreach {pattern region} $region_units {
        if {[string match $pattern $name]} { return $region }
    }
    return spine
}

# The region of every standard cell, as a dict by instance name. Registers
# by name, port buffers by their pin's edge, the rest in rounds by the
# regions on their nets.
proc cell_regions {} {
    global region_net_limit
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set labels {}
    set open {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set name [$inst getName]
        if {[$master isSequential]} {
            dict set labels $name [register_region $name]
        } else {
            lappend open $inst
        }
    }
    # Port buffers: an instance on a net with a pin
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > $region_net_limit} continue
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x <= [$die xMin]} {
            set side west_channel
        } elseif {$x >= [$die xMax]} {
            set side east_channel
        } elseif {$y <= [$die yMin]} {
            set side south_channel
        } else {
            set side spine_north
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![[$inst getMaster] isSequential] && [[$inst getMaster] getType] eq "CORE"} {
                dict set labels [$inst getName] $side
            }
        }
    }
    # Rounds: each open cell takes the region that most labelled cells on
    # its nets have, from the labels of the round before
    for {set round 0} {$round < 20 && [llength $open]} {incr round} {
        set found {}
        set still {}
        foreach inst $open {
            set name [$inst getName]
            if {[dict exists $labels $name]} continue
            set votes {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                set iterms [$net getITerms]
                if {[llength $iterms] > $region_net_limit} continue
                foreach other $iterms {
                    set other_name [[$other getInst] getName]
                    if {$other_name ne $name && [dict exists $labels $other_name]} {
                        dict incr votes [dict get $labels $other_name]
                    }
                }
            }
            if {[dict size $votes]} {
                set best [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $votes]] 0]
                dict set found $name $best
            } else {
                lappend still $inst
            }
        }
        dict for {name region} $found { dict set labels $name $region }
        set open $still
    }
    foreach inst $open { dict set labels [$inst getName] spine }
    return $labels
}

# ----------------------------------------------------------------------------
# Fences for global placement
# ----------------------------------------------------------------------------

# One exclusive region and group for each fenced region, with the cells
# that belong there. Returns the cell count of each.
# The placer counts a fence's whole box as free, so each box is first cut
# into the pieces that no block, halo or hard blockage covers. With the
# miss-list macros inside the spine fences, global placement diverged.
proc keep_out_boxes {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set halo [$inst getHalo]
        set margin [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc fence_boxes {box keep_outs} {
    set pieces [list $box]
    foreach keep $keep_outs {
        lassign $keep kx0 ky0 kx1 ky1
        set kept {}
        foreach piece $pieces {
            lassign $piece x0 y0 x1 y1
            if {$kx1 <= $x0 || $kx0 >= $x1 || $ky1 <= $y0 || $ky0 >= $y1} {
                lappend kept $piece
                continue
            }
            if {$kx0 > $x0} { lappend kept [list $x0 $y0 $kx0 $y1] }
            if {$kx1 < $x1} { lappend kept [list $kx1 $y0 $x1 $y1] }
            set mx0 [expr {max($x0, $kx0)}]
            set mx1 [expr {min($x1, $kx1)}]
            if {$ky0 > $y0} { lappend kept [list $mx0 $y0 $mx1 $ky0] }
            if {$ky1 < $y1} { lappend kept [list $mx0 $ky1 $mx1 $y1] }
        }
        set pieces $kept
    }
    return $pieces
}

# Every cell starts at a seed in its region, spread over the region's free
# pieces by a Halton sequence, so that a placement that skips its own
# initial placement starts with each unit where it belongs
proc halton {index base} {
    set value 0.0
    set fraction [expr {1.0 / $base}]
    while {$index > 0} {
        set value [expr {$value + ($index % $base) * $fraction}]
        set index [expr {$index / $base}]
        set fraction [expr {$fraction / $base}]
    }
    return $value
}

# Seeds spread over the whole of each channel, and over the spine without
# the channels' spine ends
proc seed_boxes {} {
    set boxes [region_boxes]
    lassign [dict get $boxes spine] spine west_end east_end
    lassign [lindex [dict get $boxes west_channel] 0] x0 y0 - y1
    dict set boxes west_channel [list [list $x0 $y0 [lindex $west_end 2] $y1]]
    lassign [lindex [dict get $boxes east_channel] 0] - y0 x1 y1
    dict set boxes east_channel [list [list [lindex $east_end 0] $y0 $x1 $y1]]
    dict set boxes spine [list $spine]
    return $boxes
}

proc seed_regions {labels boxes keep_outs} {
    set block [ord::get_db_block]
    set pieces {}
    foreach region [dict keys $boxes] {
        set list {}
        set total 0.0
        foreach box [dict get $boxes $region] {
            foreach piece [fence_boxes $box $keep_outs] {
                lassign $piece x0 y0 x1 y1
                set total [expr {$total + double($x1 - $x0) * ($y1 - $y0)}]
                lappend list [list $total {*}$piece]
            }
        }
        dict set pieces $region [list $total $list]
    }
    set counts {}
    foreach name [lsort [dict keys $labels]] {
        set region [dict get $labels $name]
        dict incr counts $region
        set index [dict get $counts $region]
        lassign [dict get $pieces $region] total list
        set target [expr {[halton $index 5] * $total}]
        foreach entry $list {
            lassign $entry upto x0 y0 x1 y1
            if {$target <= $upto} break
        }
        set inst [$block findInst $name]
        set x [expr {int($x0 + [halton $index 2] * ($x1 - $x0 - [[$inst getMaster] getWidth]))}]
        set y [expr {int($y0 + [halton $index 3] * ($y1 - $y0 - [[$inst getMaster] getHeight]))}]
        $inst setLocation [expr {max($x0, $x)}] [expr {max($y0, $y)}]
        $inst setPlacementStatus PLACED
    }
}

proc fence_regions {} {
    global fenced_regions
    set block  [ord::get_db_block]
    set boxes  [region_boxes]
    set keep_outs [keep_out_boxes]
    set labels [cell_regions]
    seed_regions $labels [seed_boxes] $keep_outs
    set groups {}
    foreach region $fenced_regions {
        set db_region [odb::dbRegion_create $block $region]
        $db_region setRegionType EXCLUSIVE
        foreach box [dict get $boxes $region] {
            foreach piece [fence_boxes $box $keep_outs] {
                odb::dbBox_create $db_region {*}$piece
            }
        }
        dict set groups $region [odb::dbGroup_create $db_region $region]
    }
    set counts {}
    dict for {name region} $labels {
        if {[dict exists $groups $region]} {
            [dict get $groups $region] addInst [$block findInst $name]
            dict incr counts $region
        }
    }
    dict for {region count} $counts {
        puts [format "regions: %-14s %6d cells fenced" $region $count]
    }
    return $counts
}

# Takes the fences off, so that the later stages place freely
proc release_regions {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        foreach inst [$group getInsts] { $group removeInst $inst }
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
    }
}

# ----------------------------------------------------------------------------
# Report: each unit's share outside its region, each region's density
# ----------------------------------------------------------------------------

# Lines of text: for each reported unit its registers, the share of them
# outside its region and their mean place; for each region its free area
# (less blocks, their halos and blockages), the cell area in it, and its
# density. Taps and boundary cells are left out of the cells.
proc region_report {} {
    global region_report_units
    set block [ord::get_db_block]
    set boxes [region_boxes]
    set lines {}

    # Units
    lappend lines [format "%-24s %-14s %6s %8s %18s" Unit Region Flops Outside "Mean place (um)"]
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isSequential]} { lappend flops $inst }
    }
    set unit_results {}
    foreach {unit pattern region} $region_report_units {
        set count 0
        set outside 0
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $flops {
            if {![string match $pattern [plain_name [$inst getName]]]} continue
            lassign [inst_centre $inst] x y
            incr count
            if {![in_boxes [dict get $boxes $region] $x $y]} { incr outside }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        if {$count == 0} {
            error "regions: unit $unit ($pattern) has no registers"
        }
        set share [expr {100.0 * $outside / $count}]
        dict set unit_results $unit [list $region $share]
        lappend lines [format "%-24s %-14s %6d %7.1f%% %18s" $unit $region $count $share \
            [format "(%.1f, %.1f)" [um [expr {int($sum_x / $count)}]] [um [expr {int($sum_y / $count)}]]]]
    }

    # Regions: free area of the rows, less the blocks with their halos and
    # the hard placement blockages. A row counts only where nothing blocks
    # any part of its height.
    set keep_outs [keep_out_boxes]
    set free_area {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] rx0 ry0 rx1 ry1
        set blocked {}
        foreach keep $keep_outs {
            lassign $keep kx0 ky0 kx1 ky1
            if {$ky1 > $ry0 && $ky0 < $ry1 && $kx1 > $rx0 && $kx0 < $rx1} {
                lappend blocked [list [expr {max($kx0, $rx0)}] [expr {min($kx1, $rx1)}]]
            }
        }
        set merged {}
        foreach span [lsort -integer -index 0 $blocked] {
            lassign $span s0 s1
            if {[llength $merged] && $s0 <= [lindex $merged end 1]} {
                lset merged end 1 [expr {max($s1, [lindex $merged end 1])}]
            } else {
                lappend merged $span
            }
        }
        foreach region {west_channel east_channel south_channel spine_north spine_south spine} {
            foreach rbox [dict get $boxes $region] {
                lassign $rbox bx0 by0 bx1 by1
                set y_mid [expr {($ry0 + $ry1) / 2}]
                if {$y_mid < $by0 || $y_mid >= $by1} continue
                set a0 [expr {max($rx0, $bx0)}]
                set a1 [expr {min($rx1, $bx1)}]
                if {$a1 <= $a0} continue
                set length [expr {$a1 - $a0}]
                foreach span $merged {
                    lassign $span s0 s1
                    set cut [expr {min($s1, $a1) - max($s0, $a0)}]
                    if {$cut > 0} { set length [expr {$length - $cut}] }
                }
                set add [expr {[um $length] * [um [expr {$ry1 - $ry0}]]}]
                dict set free_area $region [expr {([dict exists $free_area $region] ? [dict get $free_area $region] : 0.0) + $add}]
            }
        }
    }
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {[string match TAPCELL* [$master getName]]} continue
        lassign [inst_centre $inst] x y
        set area [master_area $master]
        foreach region {west_channel east_channel south_channel spine_north spine_south spine} {
            if {[in_boxes [dict get $boxes $region] $x $y]} {
                dict set cells $region [expr {([dict exists $cells $region] ? [dict get $cells $region] : 0.0) + $area}]
            }
        }
    }
    lappend lines ""
    lappend lines [format "%-14s %10s %10s %8s" Region "Free um2" "Cells um2" Density]
    set region_results {}
    foreach region {west_channel east_channel south_channel spine_north spine_south spine} {
        set free [expr {[dict exists $free_area $region] ? [dict get $free_area $region] : 0.0}]
        set used [expr {[dict exists $cells $region] ? [dict get $cells $region] : 0.0}]
        set density [expr {$free > 0 ? 100.0 * $used / $free : 0.0}]
        dict set region_results $region [list $free $used $density]
        lappend lines [format "%-14s %10.1f %10.1f %7.1f%%" $region $free $used $density]
    }
    return [list $lines $unit_results $region_results]
}
