# ============================================================================
# scan_enable.tcl  Narrow top scan-enable trunk along the spine
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# No enable net may be longer than 50 um of half-perimeter. The top level
# missed the 320 ps slew limit at SS on routed nets of 141 and 154 um, and
# wire slew grows with the square of length, so 50 um leaves it a tenth.
# Nets are laid to 45 um, since legalization moved a repeater by 6.9 um and
# stretched its net to 56.9 um in a trial on the release database.
set enable_stage_length 45.0
set enable_fanout       12
set enable_trunk_cell   BUFx12f_ASAP7_75t_L
set enable_tap_cell     BUFx8_ASAP7_75t_L

# Loads further than this from a line get a branch of their own, so that
# a stage of the trunk keeps most of its length for the climb
set enable_reach        10.0
set enable_band         10.0

set db   [ord::get_db]
set core [$block getCoreArea]

proc enable_point {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc enable_is_buffer {inst} {
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    return [expr {$cell ne "" && $cell ne "NULL" && [$cell is_buffer]}]
}

proc enable_inputs {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend found $iterm }
    }
    return $found
}

proc enable_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Scan flops only: the clock gates' SE pins are held by test_mode
proc enable_is_pin {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[[$iterm getMTerm] getName] eq "SE" && ![$master isBlock] && [$master findMTerm SI] ne "NULL"}]
}

# ----------------------------------------------------------------------------
# Tree as built by the scan stage
# ----------------------------------------------------------------------------

# SE pins below a buffer, through buffers only
proc enable_pins {inst} {
    set found {}
    foreach iterm [enable_inputs [[$inst findITerm Y] getNet]] {
        set load [$iterm getInst]
        if {[enable_is_pin $iterm]} {
            lappend found "[$load getName]/SE"
        } elseif {[enable_is_buffer $load]} {
            lappend found {*}[enable_pins $load]
        }
    }
    return $found
}

# A level-0 buffer heads a part of the tree that no longer branches:
# repair may have split its net into a string of buffers, never a fan.
proc enable_is_group {inst} {
    set buffers {}
    foreach iterm [enable_inputs [[$inst findITerm Y] getNet]] {
        if {[enable_is_buffer [$iterm getInst]]} { lappend buffers [$iterm getInst] }
    }
    if {[llength $buffers] > 1} { return 0 }
    if {[llength $buffers] == 1} { return [enable_is_group [lindex $buffers 0]] }
    return 1
}

# Upper buffers and level-0 buffers below a net, with the stages above each
proc enable_walk {net depth} {
    global enable_upper enable_groups
    foreach iterm [enable_inputs $net] {
        set load [$iterm getInst]
        if {[enable_is_pin $iterm]} {
            error "scan_enable: [$load getName]/SE hangs on [$net getName] above level 0"
        }
        if {![enable_is_buffer $load]} {
            error "scan_enable: [$net getName] drives [$load getName], which is no buffer"
        }
        if {[enable_is_group $load]} {
            dict set enable_groups $load $depth
        } else {
            dict set enable_upper $load $depth
            enable_walk [[$load findITerm Y] getNet] [expr {$depth + 1}]
        }
    }
}

proc enable_clock {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [enable_driver $net]
        if {$driver eq ""} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# Every SE pin and level-0 input reached from the enable port
proc enable_census {} {
    global block enable_upper enable_groups enable_port_buffer
    set enable_upper {}
    set enable_groups {}
    enable_walk [[$enable_port_buffer findITerm Y] getNet] 0
    set pins [enable_pins $enable_port_buffer]
    return [list [lsort $pins] [dict size $enable_groups]]
}

set enable_port_buffer ""
foreach iterm [enable_inputs [[$block findBTerm scan_en] getNet]] {
    set load [$iterm getInst]
    if {[enable_is_buffer $load] && [llength [enable_pins $load]]} {
        if {$enable_port_buffer ne ""} {
            error "scan_enable: scan_en has two buffers above SE pins"
        }
        set enable_port_buffer $load
    }
}
if {$enable_port_buffer eq ""} {
    error "scan_enable: no buffer on scan_en reaches an SE pin"
}
set enable_port_net [[$enable_port_buffer findITerm Y] getNet]

lassign [enable_census] pins_before groups_before
set pins_reached [dict create {*}[concat {*}[lmap pin $pins_before { list $pin 1 }]]]
set pins_loose 0
foreach inst [$block getInsts] {
    set pin [$inst findITerm SE]
    if {$pin ne "NULL" && [enable_is_pin $pin] && ![dict exists $pins_reached "[$inst getName]/SE"]} {
        incr pins_loose
    }
}
if {$pins_loose} {
    error "scan_enable: $pins_loose SE pins are not reached from scan_en before the rebuild"
}
set depth_before [tcl::mathfunc::max {*}[dict values $enable_groups]]

# ----------------------------------------------------------------------------
# Core levels removed
# ----------------------------------------------------------------------------

# An upper buffer goes when any level-0 buffer below it clocks core flops.
# The fabric tree keeps its buffers and joins the trunk at its top.
set core_groups {}
dict for {group depth} $enable_groups {
    set pin [lindex [enable_pins $group] 0]
    set flop [$block findInst [file dirname $pin]]
    if {[enable_clock $flop] eq $clock_port} {
        lappend core_groups $group
    }
}

set removed {}
foreach group $core_groups {
    set inst [enable_driver [[$group findITerm A] getNet]]
    while {$inst ne $enable_port_buffer} {
        if {![dict exists $enable_upper $inst]} {
            error "scan_enable: [$inst getName] above [$group getName] is not in the tree"
        }
        if {$inst ni $removed} { lappend removed $inst }
        set inst [enable_driver [[$inst findITerm A] getNet]]
    }
}

set orphans {}
foreach inst [concat $removed [list $enable_port_buffer]] {
    foreach iterm [enable_inputs [[$inst findITerm Y] getNet]] {
        if {[$iterm getInst] ni $removed} { lappend orphans $iterm }
    }
}
foreach iterm $orphans {
    $iterm disconnect
}
set removed_names [lmap inst $removed { $inst getName }]
foreach inst $removed {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------------
# Builders
# ----------------------------------------------------------------------------

set enable_built {}

# A buffer centred on a point in um, on the site and row grid
proc enable_buffer {name cell x y input_net kind} {
    global block db core site_width row_height enable_built
    set master [$db findMaster $cell]
    set buffer [odb::dbInst_create $block $master $name]
    set x0 [snap [expr {$x - [um [$master getWidth]] / 2}] $site_width [um [$core xMin]]]
    set y0 [snap [expr {$y - $row_height / 2}] $row_height [um [$core yMin]]]
    set x0 [expr {min(max($x0, [um [$core xMin]]), [um [$core xMax]] - [um [$master getWidth]])}]
    set y0 [expr {min(max($y0, [um [$core yMin]]), [um [$core yMax]] - $row_height)}]
    $buffer setLocation [dbu $x0] [dbu $y0]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm Y] connect $net
    if {$input_net ne ""} {
        [$buffer findITerm A] connect $input_net
    }
    lappend enable_built [list $net $kind]
    return $buffer
}

proc half_perimeter {box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x1 - $x0 + $y1 - $y0}]
}

proc grow {box x y} {
    lassign $box x0 y0 x1 y1
    return [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}

# Point at a distance along a line of points, and a point's distance along
# the line with its offset from it
proc line_point {line distance} {
    foreach {x0 y0} [join [lrange $line 0 end-1]] {x1 y1} [join [lrange $line 1 end]] {
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $length || $x1 == [lindex $line end 0] && $y1 == [lindex $line end 1]} {
            set part [expr {$length > 0 ? min($distance, $length) / $length : 0.0}]
            return [list [expr {$x0 + $part * ($x1 - $x0)}] [expr {$y0 + $part * ($y1 - $y0)}]]
        }
        set distance [expr {$distance - $length}]
    }
}

proc line_position {line x y} {
    set best ""
    set start 0.0
    foreach {x0 y0} [join [lrange $line 0 end-1]] {x1 y1} [join [lrange $line 1 end]] {
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$x0 == $x1} {
            set along [expr {min(max(($y - $y0) * ($y1 > $y0 ? 1 : -1), 0.0), $length)}]
        } else {
            set along [expr {min(max(($x - $x0) * ($x1 > $x0 ? 1 : -1), 0.0), $length)}]
        }
        lassign [line_point [list [list $x0 $y0] [list $x1 $y1]] $along] px py
        set offset [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $offset < [lindex $best 1]} {
            set best [list [expr {$start + $along}] $offset $px $py]
        }
        set start [expr {$start + $length}]
    }
    return $best
}

# Repeaters along a line from its driver, each net taking the inputs beside
# it until its box reaches the stage length or the fan-out is full
proc lay_line {line net inputs prefix} {
    global enable_stage_length enable_fanout enable_trunk_cell enable_repeaters
    set placed {}
    foreach iterm $inputs {
        lassign [enable_point [$iterm getInst]] x y
        lappend placed [list [lindex [line_position $line $x $y] 0] $iterm $x $y]
    }
    lassign [lindex $line 0] x y
    set box [list $x $y $x $y]
    set driven 0.0
    set count 0
    foreach entry [lsort -real -index 0 $placed] {
        lassign $entry distance iterm x y
        while {[set crowded [expr {$count >= $enable_fanout - 1}]] ||
               [half_perimeter [grow $box $x $y]] > $enable_stage_length} {
            set step $distance
            while {$step > $driven && [half_perimeter [grow $box {*}[line_point $line $step]]] > $enable_stage_length} {
                set step [expr {$step - 0.5}]
            }
            if {$step <= $driven && !$crowded} {
                error "scan_enable: no room for a repeater on $prefix before [[$iterm getInst] getName]"
            }
            lassign [line_point $line $step] rx ry
            set repeater [enable_buffer ${prefix}_$enable_repeaters $enable_trunk_cell $rx $ry $net line]
            incr enable_repeaters
            set net [[$repeater findITerm Y] getNet]
            lassign [enable_point $repeater] rx ry
            set box [list $rx $ry $rx $ry]
            set driven $step
            set count 0
        }
        $iterm connect $net
        set box [grow $box $x $y]
        incr count
    }
}

# Groups of level-0 inputs, halved across the longer side of their box
# until each fits one tap
proc tap_groups {inputs} {
    global enable_stage_length enable_fanout
    set placed [lmap iterm $inputs { concat [enable_point [$iterm getInst]] [list $iterm] }]
    set xs [lmap item $placed { lindex $item 0 }]
    set ys [lmap item $placed { lindex $item 1 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [llength $inputs]
    if {$count <= $enable_fanout && $width + $height <= $enable_stage_length} {
        return [list $inputs]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lmap item [lsort -real -index $axis $placed] { lindex $item 2 }]
    set cut [expr {$count / 2}]
    return [concat [tap_groups [lrange $sorted 0 [expr {$cut - 1}]]] [tap_groups [lrange $sorted $cut end]]]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set level_zero_inputs [lmap group $core_groups { $group findITerm A }]
set trunk_inputs {}
foreach iterm $orphans {
    if {[$iterm getInst] ni $core_groups} { lappend trunk_inputs $iterm }
}

# A level-0 buffer alone in its group goes straight on a line
set tap_count 0
foreach group [tap_groups $level_zero_inputs] {
    if {[llength $group] == 1} {
        lappend trunk_inputs [lindex $group 0]
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $group {
        lassign [enable_point [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set tap [enable_buffer scan_enable_tap_$tap_count $enable_tap_cell \
                 [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}] "" tap]
    foreach iterm $group {
        $iterm connect [[$tap findITerm Y] getNet]
    }
    lappend trunk_inputs [$tap findITerm A]
    incr tap_count
}

# ----------------------------------------------------------------------------
# Trunk line
# ----------------------------------------------------------------------------

# The trunk runs east from the port buffer along the south channel and turns
# north up the middle of the spine, between the west and east partitions.
set die_middle [expr {([um [$core xMin]] + [um [$core xMax]]) / 2}]
set spine_west [um [$core xMin]]
set spine_east [um [$core xMax]]
foreach inst [block_instances] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    set box [$inst getBBox]
    if {[lindex [enable_point $inst] 0] < $die_middle} {
        set spine_west [expr {max($spine_west, [um [$box xMax]])}]
    } else {
        set spine_east [expr {min($spine_east, [um [$box xMin]])}]
    }
}
set spine_x [expr {($spine_west + $spine_east) / 2}]

lassign [enable_point $enable_port_buffer] port_x port_y
set trunk_line [list [list $port_x $port_y] [list $spine_x $port_y] [list $spine_x [um [$core yMax]]]]
puts [format "Scan enable trunk from (%.2f, %.2f) um up x = %.2f um, spine %.2f to %.2f um" \
          $port_x $port_y $spine_x $spine_west $spine_east]

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------

# Inputs far from the trunk are gathered by side and height into branches
# that leave the trunk square to it, out to the furthest of them.
set near {}
set far {}
foreach iterm $trunk_inputs {
    lassign [enable_point [$iterm getInst]] x y
    lassign [line_position $trunk_line $x $y] distance offset line_x line_y
    if {$offset <= $enable_reach} {
        lappend near $iterm
    } else {
        set side [expr {$x < $line_x ? "west" : "east"}]
        lappend far [list $side $distance $iterm $x $y $line_x]
    }
}

set enable_repeaters 0
set branches {}
set current {}
foreach entry [lsort -index 0 [lsort -real -index 1 $far]] {
    if {[llength $current] && ([lindex $entry 0] ne [lindex $current 0 0] ||
                               [lindex $entry 1] - [lindex $current 0 1] > $enable_band)} {
        lappend branches $current
        set current {}
    }
    lappend current $entry
}
if {[llength $current]} { lappend branches $current }

set branch_count 0
foreach branch $branches {
    set ys [lmap entry $branch { lindex $entry 4 }]
    set xs [lmap entry $branch { lindex $entry 3 }]
    set branch_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set start_x [lindex $branch 0 5]
    set end_x [expr {[lindex $branch 0 0] eq "west" ? [tcl::mathfunc::min {*}$xs] : [tcl::mathfunc::max {*}$xs]}]
    set root [enable_buffer scan_enable_branch_$branch_count $enable_trunk_cell $start_x $branch_y "" line]
    lay_line [list [list $start_x $branch_y] [list $end_x $branch_y]] [[$root findITerm Y] getNet] \
        [lmap entry $branch { lindex $entry 2 }] scan_enable_branch_${branch_count}
    lappend near [$root findITerm A]
    incr branch_count
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# The port buffer is a small cell, so the first repeater stands beside it
# and the port buffer drives that alone.
set first [enable_buffer scan_enable_trunk_start $enable_trunk_cell $port_x $port_y $enable_port_net line]
lay_line $trunk_line [[$first findITerm Y] getNet] $near scan_enable_trunk

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every SE pin must still be reached, through buffers only
lassign [enable_census] pins_after groups_after
set depth_after [tcl::mathfunc::max {*}[dict values $enable_groups]]
if {$groups_after != $groups_before} {
    error "scan_enable: $groups_after level-0 inputs reached from scan_en, $groups_before before"
}
if {$pins_after ne $pins_before} {
    error "scan_enable: [llength $pins_after] SE pins reached from scan_en, [llength $pins_before] before"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc net_extent {net} {
    set box ""
    foreach iterm [$net getITerms] {
        lassign [enable_point [$iterm getInst]] x y
        set box [expr {$box eq "" ? [list $x $y $x $y] : [grow $box $x $y]}]
    }
    return [half_perimeter $box]
}

set longest 0.0
set channel [open $report_dir/cts_scan_enable.txt w]
puts $channel [format "%-36s %-22s %-6s %5s %12s" Net Driver Kind Pins "Length (um)"]
foreach entry [concat [list [list $enable_port_net port]] $enable_built] {
    lassign $entry net kind
    set length [net_extent $net]
    set longest [expr {max($longest, $length)}]
    puts $channel [format "%-36s %-22s %-6s %5d %12.1f" [$net getName] \
        [[[enable_driver $net] getMaster] getName] $kind [llength [$net getITerms]] $length]
}
puts $channel ""
puts $channel [format "%-36s %8.1f" "Stage length limit (um)"     $enable_stage_length]
puts $channel [format "%-36s %8.1f" "Longest new net (um)"        $longest]
puts $channel [format "%-36s %8d"   "Upper buffers removed"       [llength $removed_names]]
puts $channel [format "%-36s %8d"   "Taps"                        $tap_count]
puts $channel [format "%-36s %8d"   "Branches"                    $branch_count]
puts $channel [format "%-36s %8d"   "Line repeaters"              [expr {$enable_repeaters + $branch_count + 1}]]
puts $channel [format "%-36s %8d"   "Level-0 inputs reached"      $groups_after]
puts $channel [format "%-36s %8d"   "SE pins reached"             [llength $pins_after]]
puts $channel [format "%-36s %8s"   "Stages to level 0, before"   $depth_before]
puts $channel [format "%-36s %8s"   "Stages to level 0, after"    $depth_after]
close $channel
puts [format "Scan enable: %d upper buffers removed, %d taps, %d branches, longest net %.1f um, %d SE pins" \
          [llength $removed_names] $tap_count $branch_count $longest [llength $pins_after]]
