# ============================================================================
# tree.tcl  Top clock trunk, partition branches and spine tree
# ============================================================================

set db [ord::get_db]
set core [$block getCoreArea]

proc pin_centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer centred on a point in um, on the site and row grid of the core
proc place_buffer {name master x y} {
    global block core site_width row_height
    set buffer [odb::dbInst_create $block $master $name]
    set x0 [snap [expr {$x - [um [$master getWidth]] / 2}] $site_width [um [$core xMin]]]
    set y0 [snap [expr {$y - $row_height / 2}] $row_height [um [$core yMin]]]
    set x0 [expr {min(max($x0, [um [$core xMin]]), [um [$core xMax]] - [um [$master getWidth]])}]
    set y0 [expr {min(max($y0, [um [$core yMin]]), [um [$core yMax]] - $row_height)}]
    $buffer setLocation [dbu $x0] [dbu $y0]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Buffer driven from input_net, its output on a new net of the same name
proc add_buffer {name master x y input_net} {
    global block
    set buffer [place_buffer $name $master $x $y]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $net
    return $buffer
}

proc output_net {buffer} {
    return [[$buffer findITerm Y] getNet]
}

proc move_loads {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# Arrival midway between early and late at one pin, in ps, for each corner
proc branch_arrival {pin_name clock} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
    set found {}
    dict for {corner seconds} [dict get $times $clock] {
        dict set found $corner [sta::time_sta_ui $seconds]
    }
    return $found
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# The partition pins leave the port net for the branches and the register
# files' pins for the leaves of the spine's tree. The flops and clock gates
# move to the tap of their region.
set partition_pins {}
set macro_pins {}
set spine_sinks {}
foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq $partition_master} {
        lappend partition_pins $iterm
    } elseif {[$master isBlock]} {
        lappend macro_pins $iterm
    } else {
        lappend spine_sinks $iterm
    }
}
if {[llength $partition_pins] != 4} {
    error "tree: [llength $partition_pins] partition clock pins on $clock_port, not 4"
}

# Clock gates on the tree's own cell
set gate_master [$db findMaster $clock_gate_cell]
set gated_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[$inst getMaster] ne $gate_master} {
        $inst swapMaster $gate_master
    }
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
}
puts "Clock gates on $clock_gate_cell: [llength $gated_nets]"

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# The centre is the middle of the four partition pins, on the spine at the
# height of the channel between the partition pairs. The trunk runs from
# the corner pin along the south channel, under the south-west partition,
# and turns north up the spine's centre line to it.
set pin_points {}
foreach iterm $partition_pins {
    lappend pin_points [pin_centre $iterm]
}
set centre_x [um [expr {[tcl::mathop::+ {*}[lmap point $pin_points {lindex $point 0}]] / 4}]]
set centre_y [um [expr {[tcl::mathop::+ {*}[lmap point $pin_points {lindex $point 1}]] / 4}]]

set south_channel_top [tcl::mathfunc::min {*}[lmap iterm $partition_pins {um [[[$iterm getInst] getBBox] yMin]}]]
set trunk_y [expr {([um [$core yMin]] + $south_channel_top) / 2}]
lassign [pin_centre [$block findBTerm $clock_port]] port_x port_y
set port_x [um $port_x]

set trunk_points [list [list [um [$core xMin]] [um [$core yMin]]]]
set across [expr {int(ceil(($centre_x - $port_x) / $trunk_spacing))}]
for {set step 1} {$step <= $across} {incr step} {
    lappend trunk_points [list [expr {$port_x + $step * ($centre_x - $port_x) / $across}] $trunk_y]
}
set up [expr {int(ceil(($centre_y - $trunk_y) / $trunk_spacing))}]
for {set step 1} {$step <= $up} {incr step} {
    lappend trunk_points [list $centre_x [expr {$trunk_y + $step * ($centre_y - $trunk_y) / $up}]]
}

set trunk_master [$db findMaster $trunk_buffer]
set trunk_nets {}
set driver_net $clock_net
set index 0
foreach point $trunk_points {
    lassign $point x y
    set buffer [add_buffer clkbuf_trunk_$index $trunk_master $x $y $driver_net]
    set driver_net [output_net $buffer]
    lappend trunk_nets $driver_net
    puts [format "Trunk buffer %-16s %s at (%.2f, %.2f) um" [$buffer getName] $trunk_buffer $x $y]
    incr index
}
set centre_net $driver_net

# ----------------------------------------------------------------------------
# Partition branches
# ----------------------------------------------------------------------------

# One buffer on each side of the spine, at the mouth of the channel between
# the partition pair, drives the clock pins above and below it, so that the
# four pins sit at one wire length from the centre.
set branch_master [$db findMaster $branch_buffer]
foreach side {west east} {
    set pins {}
    foreach iterm $partition_pins point $pin_points {
        set x [um [lindex $point 0]]
        if {($side eq "west") == ($x < $centre_x)} {
            lappend pins $iterm
            set pin_x $x
        }
    }
    set x [expr {$side eq "west" ? $pin_x + $branch_inset : $pin_x - $branch_inset}]
    set buffer [add_buffer clkbuf_branch_$side $branch_master $x $centre_y $centre_net]
    move_loads $pins [output_net $buffer]
    lappend trunk_nets [output_net $buffer]
    puts [format "Branch buffer %-16s %s at (%.2f, %.2f) um, %d pins" [$buffer getName] $branch_buffer $x $centre_y [llength $pins]]
}

# Trunk and branches on a rule of their own, see clock.tcl
create_ndr -name clock_trunk -width $trunk_ndr_width -spacing $trunk_ndr_spacing
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# ----------------------------------------------------------------------------
# Top's own trees
# ----------------------------------------------------------------------------

# The top's flops lie in the spine, in the channels between the partition
# pairs and in the south channel. One tree over all of them spread its
# flops by 100 ps, so each region gets a tree of its own below a tap
# buffer at its sinks' centre. A root beside the centre feeds the taps, with
# a buffer every trunk_spacing along the way.
set spine_x0 0
set spine_x1 [um [$core xMax]]
foreach iterm $partition_pins {
    set box [[$iterm getInst] getBBox]
    if {[um [$box xMax]] < $centre_x} {
        set spine_x0 [expr {max($spine_x0, [um [$box xMax]])}]
    } else {
        set spine_x1 [expr {min($spine_x1, [um [$box xMin]])}]
    }
}

set region_sinks {}
foreach iterm $spine_sinks {
    lassign [pin_centre $iterm] x y
    set x [um $x]
    set y [um $y]
    if {$y < $south_channel_top} {
        set region [expr {$x < $centre_x ? "south_west" : "south_east"}]
    } elseif {$x < $spine_x0} {
        set region west
    } elseif {$x > $spine_x1} {
        set region east
    } else {
        set region spine
    }
    dict lappend region_sinks $region $iterm
}

set top_root [add_buffer clkbuf_top_root $trunk_master [expr {$centre_x + 1.0}] $centre_y $centre_net]
set top_net [output_net $top_root]
set tap_nets {}
dict for {region sinks} $region_sinks {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $sinks {
        lassign [pin_centre $iterm] x y
        set sum_x [expr {$sum_x + [um $x]}]
        set sum_y [expr {$sum_y + [um $y]}]
    }
    set tap_x [expr {$sum_x / [llength $sinks]}]
    set tap_y [expr {$sum_y / [llength $sinks]}]

    # Feed along the spine's centre line first, then across
    set path [list [list [expr {$centre_x + 1.0}] $centre_y] [list $centre_x $tap_y] [list $tap_x $tap_y]]
    set length [expr {abs($tap_y - $centre_y) + abs($tap_x - $centre_x)}]
    set steps [expr {max(1, int(ceil($length / $trunk_spacing)))}]
    set driver_net $top_net
    for {set step 1} {$step < $steps} {incr step} {
        set along [expr {$step * $length / $steps}]
        set leg [expr {abs($tap_y - $centre_y)}]
        if {$along <= $leg} {
            set x $centre_x
            set y [expr {$centre_y + ($tap_y > $centre_y ? $along : -$along)}]
        } else {
            set x [expr {$centre_x + ($tap_x > $centre_x ? 1 : -1) * ($along - $leg)}]
            set y $tap_y
        }
        set driver_net [output_net [add_buffer clkbuf_feed_${region}_$step $trunk_master $x $y $driver_net]]
    }
    set tap [add_buffer clkbuf_tap_$region $trunk_master $tap_x $tap_y $driver_net]
    move_loads $sinks [output_net $tap]
    lappend tap_nets [[output_net $tap] getName]
    puts [format "Region %-10s %5d sinks, tap at (%.2f, %.2f) um, %d feed buffers" \
              $region [llength $sinks] $tap_x $tap_y [expr {$steps - 1}]]
}

foreach iterm $macro_pins {
    $iterm disconnect
}

# The builder's own double spacing on the root nets stopped global routing
# in the repair that follows (GRT-0229, an edge's usage counted below zero
# when a net with a non-default rule was routed again). Only the trunk above
# keeps its rule.
set fabric_net [[$block findBTerm clk_fabric] getNet]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -clk_nets [join [concat $tap_nets $gated_nets [$fabric_net getName]]] \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets \
    -apply_ndr none

# ----------------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Tap or clock gate above a flop's clock pin
proc group_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        if {[string match ICG* [[$driver getMaster] getName]] || [string match clkbuf_tap_* [$driver getName]]} {
            return $driver
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# Buffers of the tree that drive only flops, by the group above them
proc leaf_buffers {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match clkbuf* [$driver getName]]} continue
        set flop ""
        set buffers 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match SDF* [[$inst getMaster] getName]]} {
                set flop $inst
            } elseif {$inst ne $driver} {
                incr buffers
            }
        }
        if {$flop eq "" || $buffers} continue
        set group [group_of $flop]
        if {$group ne ""} {
            dict lappend found [$group getName] $driver
        }
    }
    return $found
}

proc nearest {insts x y} {
    set best ""
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}


# ----------------------------------------------------------------------------
# Balance against the partitions
# ----------------------------------------------------------------------------

# Every flop of the top is clocked when the partitions' flops are, at the
# partition pin's arrival plus the partition's own insertion. Each region's
# tap and each clock gate takes delay buffers at its input until its flops'
# mean at SS reaches that target. The first buffer measures the step.
# {group {corner {latencies}}} in ps
proc group_latencies {} {
    estimate_parasitics -placement
    set found {}
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    dict for {pin corners} [dict get $all $::clock_port] {
        set group [group_of [sta::sta_to_db_inst [$pin instance]]]
        if {$group eq ""} continue
        dict for {corner seconds} $corners {
            dict lappend found [$group getName] $corner [sta::time_sta_ui $seconds]
        }
    }
    return $found
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc group_mean {latencies group corner} {
    set values {}
    foreach {name time} [dict get $latencies $group] {
        if {$name eq $corner} { lappend values $time }
    }
    return [mean $values]
}

# A delay buffer beside the group's root, ahead of its clock input
proc add_delay {group_name master} {
    global block
    set root [$block findInst $group_name]
    set input [$root findITerm [expr {[$root findITerm A] eq "NULL" ? "CLK" : "A"}]]
    set index 0
    while {[$block findInst clock_insertion_${index}] ne "NULL"} { incr index }
    lassign [$root getLocation] x y
    set buffer [add_buffer clock_insertion_$index $master [um $x] [expr {[um $y] + $::row_height / 2}] [$input getNet]]
    $input disconnect
    $input connect [output_net $buffer]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set partition_arrival {}
foreach iterm $partition_pins {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    dict for {corner time} [branch_arrival $name $clock_port] {
        dict lappend partition_arrival $corner $time
    }
}
set target [expr {[mean [dict get $partition_arrival $slow]] + $partition_insertion}]

# The tree builder leaves a few flops on buffers above the leaves, up to
# 35 ps ahead of their group. Those more than stray_margin ahead move to
# the nearest leaf of their own tree.
set leaves [leaf_buffers]
set means {}
foreach {group times} [group_latencies] {
    dict set means $group [group_mean [dict create $group $times] $group $slow]
}
set strays 0
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock_port] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set group [group_of $inst]
    if {$group eq "" || ![dict exists $leaves [$group getName]]} continue
    set time [sta::time_sta_ui [dict get $corners $slow]]
    if {$time > [dict get $means [$group getName]] - $stray_margin} continue
    lassign [$inst getLocation] x y
    lassign [nearest [dict get $leaves [$group getName]] $x $y] leaf
    move_loads [list [$inst findITerm CLK]] [output_net $leaf]
    incr strays
}
puts "Flops moved from inner tree buffers to leaves: $strays"

set delay_master [$db findMaster $delay_buffer]
set before [group_latencies]
set step {}
foreach group [dict keys $before] {
    if {$target - [group_mean $before $group $slow] > $delay_threshold} {
        add_delay $group $delay_master
        dict set step $group 1
    }
}
set after [group_latencies]
foreach group [dict keys $step] {
    set delay [expr {[group_mean $after $group $slow] - [group_mean $before $group $slow]}]
    set more [expr {int(round(($target - [group_mean $after $group $slow]) / $delay))}]
    for {set count 0} {$count < $more} {incr count} {
        add_delay $group $delay_master
    }
    dict set step $group [expr {max($more, 0) + 1}]
}

# ----------------------------------------------------------------------------
# Register files
# ----------------------------------------------------------------------------

# Each register file gets a buffer of its own beside the nearest leaf
# buffer of the spine's tree, on that buffer's input, so that it is clocked
# with the leaf's flops without loading them.
set leaves [dict get [leaf_buffers] clkbuf_tap_spine]

set macro_groups {}
foreach iterm $macro_pins {
    dict lappend macro_groups [[$iterm getInst] getName] $iterm
}
dict for {macro pins} $macro_groups {
    lassign [pin_centre [lindex $pins 0]] pin_x pin_y
    lassign [nearest $leaves $pin_x $pin_y] best best_distance
    lassign [$best getLocation] x y
    set name clkbuf_macro_[regsub -all {\W} $macro _]
    set buffer [add_buffer $name [$best getMaster] [um $x] [expr {[um $y] + $row_height / 2}] \
                    [[$best findITerm A] getNet]]
    move_loads $pins [output_net $buffer]
    puts [format "Macro clock of %s on %s, beside %s at %.1f um" $macro $name [$best getName] [um $best_distance]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set final [group_latencies]
set channel [open $report_dir/cts_tree.txt w]
puts $channel "Trunk and branch buffers"
foreach inst [$block getInsts] {
    if {![string match clkbuf_trunk_* [$inst getName]] && ![string match clkbuf_branch_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    puts $channel [format "  %-22s %-22s (%7.2f, %7.2f) um" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
}
puts $channel ""
puts $channel [format "Clock pin arrival of the partitions (ps)"]
puts $channel [format "  %-22s %8s %8s" Pin SS FF]
foreach iterm $partition_pins {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set times [branch_arrival $name $clock_port]
    puts $channel [format "  %-22s %8.1f %8.1f" $name [dict get $times SS] [dict get $times FF]]
}
puts $channel ""
puts $channel [format "Target for the top's flops at %s: %.1f ps (partition pins plus %.1f ps)" $slow $target $partition_insertion]
puts $channel ""
puts $channel [format "  %-34s %6s %6s %8s %8s %8s %8s %8s" Group Flops Delays "SS min" "SS mean" "SS max" "FF mean" "Was SS"]
foreach group [lsort [dict keys $final]] {
    set values {}
    foreach {corner time} [dict get $final $group] {
        if {$corner eq $slow} { lappend values $time }
    }
    set delays [expr {[dict exists $step $group] ? [dict get $step $group] : 0}]
    puts $channel [format "  %-34s %6d %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $group [llength $values] $delays \
        [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values] \
        [group_mean $final $group FF] [group_mean $before $group $slow]]
}
close $channel

# The common check holds the top's flops, counted from the clock pin, to
# the partitions' flops
set insertion_target [expr {$target - [dict get [pin_arrival $clock_port] $slow]}]
puts [format "Insertion target of the top's flops: %.1f ps from the clock pin" $insertion_target]
