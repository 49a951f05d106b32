# ============================================================================
# check_floorplan.tcl  Floorplan and scan targets of a placed level
# ============================================================================

# Run as: LEVEL=tag_bank DESIGN_DB=build/tag_bank/place.odb openroad -exit scripts/check_floorplan.tcl
# A .def is read with the kit's LEFs and, for the top, PARTITION_LEF.
# SCAN_STAGE=unstitched is for a database taken before the chains are
# stitched: scan_chains is then reported OPEN, as not checked, as long as
# every scan input is still tied off. A database with any stitched scan
# input has its chains checked in full.

set level    $::env(LEVEL)
set database $::env(DESIGN_DB)
set scan_stage [expr {[info exists ::env(SCAN_STAGE)] ? $::env(SCAN_STAGE) : "stitched"}]
if {$scan_stage ni {stitched unstitched}} {
    puts "FAIL SCAN_STAGE is $scan_stage, not stitched or unstitched"
    exit 1
}
set ::env(BUILD) [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
source flow/common/platform.tcl
source flow/common/pins.tcl
source flow/$level/setup.tcl

set failures 0
set open_items {}
proc item {name passed detail} {
    global failures
    puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} { incr failures }
}

proc open_item {name detail} {
    global open_items
    puts [format "%-4s %-22s %s" OPEN $name $detail]
    lappend open_items $name
}

proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {[file extension $database] eq ".def"} {
    read_lef $tech_lef
    foreach vt $cell_vts { read_lef [cell_lef $vt] }
    foreach master $macro_masters { read_lef [macro_lef $master] }
    if {[info exists ::env(PARTITION_LEF)]} { read_lef $::env(PARTITION_LEF) }
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set top   [info exists partition_master]
set memory_masters [expr {$top ? [list $memory_master] : $macro_masters}]
set halo  [expr {$top ? $memory_halo : $macro_halo}]

set memories {}
set partitions {}
set cell_area 0.0
set macro_area 0.0
# Filler cells, placed after routing, occupy no area that counts
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[$master getName] in $memory_masters} { lappend memories $inst }
    if {$top && [$master getName] eq $partition_master} { lappend partitions $inst }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# ----------------------------------------------------------------------------
# Utilization and aspect
# ----------------------------------------------------------------------------

set used [expr {($cell_area + $macro_area) / $core_area}]
set density [expr {$cell_area / ($core_area - $macro_area)}]
if {$top} {
    item utilization [expr {$density <= 0.70}] \
        [format "cells %.1f%% of the area outside macros (at most 70%%), %.1f%% with macros" \
            [expr {100 * $density}] [expr {100 * $used}]]
    set ratio [expr {double([$die dx]) / [$die dy]}]
    item aspect [expr {abs($ratio / $aspect_target - 1) <= 0.06}] \
        [format "die %.3f:1 (within 6%% of %.2f:1)" $ratio $aspect_target]
} else {
    item utilization [expr {abs($core_utilization - 0.52) < 1e-6}] \
        [format "sized at %.0f%% (52%%), now %.1f%% with macros" \
            [expr {100 * $core_utilization}] [expr {100 * $used}]]
    set ratio [expr {max(double([$core dx]) / [$core dy], double([$core dy]) / [$core dx])}]
    item aspect [expr {$ratio <= $max_aspect}] [format "core %.3f:1 (at most %.2f:1)" $ratio $max_aspect]
}

# ----------------------------------------------------------------------------
# Macros: orientation, keep-outs, alleys
# ----------------------------------------------------------------------------

# The side that a macro's signal pins lie on, after its orientation
proc pin_side {inst} {
    set master [$inst getMaster]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set box [$mterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 - [$master getWidth] / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 - [$master getHeight] / 2.0}]
        incr count
    }
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} { return "turned $orient" }
    if {$orient in {MY R180}} { set sum_x [expr {-$sum_x}] }
    if {$orient in {MX R180}} { set sum_y [expr {-$sum_y}] }
    if {abs($sum_x) >= abs($sum_y)} { return [expr {$sum_x < 0 ? "west" : "east"}] }
    return [expr {$sum_y < 0 ? "south" : "north"}]
}

# The spine is the die's vertical centre line at the top, and the side of
# the ports in a partition.
if {$top} {
    set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
} else {
    set sides {}
    foreach entry [read_pin_table $pin_table] { dict incr sides [lindex $entry 1] }
    set spine_side [lindex [lsort -stride 2 -index 1 -integer -decreasing $sides] 0]
}

set turned {}
set crowded {}
set narrow {}
foreach inst $memories {
    set box [$inst getBBox]
    set side [pin_side $inst]
    if {$top} {
        set want [expr {([$box xMin] + [$box xMax]) / 2 > $centre_x ? "west" : "east"}]
    } else {
        set want $spine_side
    }
    if {$side ne $want} { lappend turned "[$inst getName] faces $side" }

    set margin [ord::microns_to_dbu $halo]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {min($x1, [$area xMax]) > max($x0, [$area xMin]) && min($y1, [$area yMax]) > max($y0, [$area yMin])} {
            lappend crowded "[$inst getName] has row [$row getName] inside its keep-out"
            break
        }
    }

    # Free distance in front of the pin edge, to the next block or the core edge
    if {$side in {west east}} {
        set free [expr {$side eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
        foreach other [$block getInsts] {
            if {$other eq $inst || ![[$other getMaster] isBlock]} continue
            set obox [$other getBBox]
            if {min([$box yMax], [$obox yMax]) <= max([$box yMin], [$obox yMin])} continue
            if {$side eq "west" && [$obox xMax] <= [$box xMin]} {
                set free [expr {min($free, [$box xMin] - [$obox xMax])}]
            }
            if {$side eq "east" && [$obox xMin] >= [$box xMax]} {
                set free [expr {min($free, [$obox xMin] - [$box xMax])}]
            }
        }
        set alley_min [expr {$top ? $memory_alley_min : $macro_alley_min}]
        if {[um $free] < $alley_min} { lappend narrow [format "%s %.2f um" [$inst getName] [um $free]] }
    }
}
set count [llength $memories]
item macro_orientation [expr {$count && ![llength $turned]}] \
    [expr {[llength $turned] ? [join $turned ", "] : "$count macros, pins facing the spine"}]
item keep_outs [expr {$count && ![llength $crowded]}] \
    [expr {[llength $crowded] ? [join $crowded ", "] : "no row within $halo um of $count macros"}]
set alley_min [expr {$top ? $memory_alley_min : $macro_alley_min}]
item alleys [expr {$count && ![llength $narrow]}] \
    [expr {[llength $narrow] ? "below $alley_min um: [join $narrow {, }]" : "at least $alley_min um before every pin edge"}]

# ----------------------------------------------------------------------------
# Partitions and channels
# ----------------------------------------------------------------------------

if {$top} {
    set expected {R0 MY MX R180}
    set wrong {}
    foreach inst $partitions want $expected {
        if {$inst eq "" || [$inst getOrient] ne $want} {
            lappend wrong "[expr {$inst eq {} ? {missing} : [$inst getName]}] [expr {$inst eq {} ? {} : [$inst getOrient]}] (want $want)"
        }
    }
    item partitions [expr {[llength $partitions] == 4 && ![llength $wrong]}] \
        [expr {[llength $wrong] ? [join $wrong ", "] : "u_bank0 to u_bank3 at R0, MY, MX, R180"}]

    set limit [expr {$revision eq "narrow" ? 9.0 : 15.0}]
    if {[llength $partitions] == 4} {
        lassign $partitions northwest northeast southwest southeast
        set widths [list \
            [um [expr {[[$northwest getBBox] yMin] - [[$southwest getBBox] yMax]}]] \
            [um [expr {[[$northeast getBBox] yMin] - [[$southeast getBBox] yMax]}]] \
            [um [expr {[[$southwest getBBox] yMin] - [$die yMin]}]]]
        set widest [tcl::mathfunc::max {*}$widths]
        set mouth [list [[$southwest getBBox] yMax] [[$northwest getBBox] yMin]]
        item channels [expr {$widest <= $limit + 0.03 && [tcl::mathfunc::min {*}$widths] > 0}] \
            [format "west %.2f, east %.2f, south %.2f um (at most %.0f um)" {*}$widths $limit]
    } else {
        item channels 0 "needs four partitions"
    }
}

# ----------------------------------------------------------------------------
# Placement regions
# ----------------------------------------------------------------------------

# A level that places its units by region (flow/LEVEL/regions.tcl) has each
# unit's registers mostly inside its region and each region within its
# density limit
if {[file exists flow/$level/regions.tcl]} {
    if {![info exists ::env(THREADS)]} { set ::env(THREADS) 1 }
    source flow/common/openroad.tcl
    source flow/$level/regions.tcl
    lassign [region_report] - unit_results region_results
    set strays {}
    dict for {unit result} $unit_results {
        lassign $result region share
        if {$share > $region_share_limit} { lappend strays [format "%s %.1f%% outside %s" $unit $share $region] }
    }
    item region_units [expr {[dict size $unit_results] && ![llength $strays]}] \
        [expr {[llength $strays] ? [join $strays ", "] : "[dict size $unit_results] units with at most $region_share_limit% of their registers outside their regions"}]
    set dense {}
    set densities {}
    dict for {region limit} $region_density_limits {
        set density [lindex [dict get $region_results $region] 2]
        lappend densities [format "%s %.1f%%" $region $density]
        if {$density > $limit} { lappend dense [format "%s %.1f%% (at most %.0f%%)" $region $density $limit] }
    }
    item region_density [expr {![llength $dense]}] \
        [expr {[llength $dense] ? [join $dense ", "] : [join $densities ", "]}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set table {}
foreach entry [read_pin_table $pin_table] { dict set table [lindex $entry 0] [lindex $entry 1] }
set misplaced {}
set eastward {}
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr ports
    set name [$bterm getName]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                    [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
    if {![dict exists $table $name] || [dict get $table $name] ne $side} { lappend misplaced "$name on $side" }
    if {$side in {north south} && $x > [$die xMin] + 0.85 * [$die dx]} { lappend eastward $name }
    if {$top && $side in {west east} && [info exists mouth] && ([$box yMin] < [lindex $mouth 0] || [$box yMax] > [lindex $mouth 1])} {
        lappend misplaced "$name outside the $side channel"
    }
}
item pin_sides [expr {$ports && ![llength $misplaced]}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] off their side: [lrange $misplaced 0 5]" : "$ports ports on their table side"}]
item pin_west_85 [expr {$ports && ![llength $eastward]}] \
    [expr {!$ports ? "no ports placed" : [llength $eastward] ? "east of 85%: [lrange $eastward 0 5]" : "north and south pins in the western 85%"}]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A chain starts at a scan_in port and follows each flop's output to the
# next flop's SI, through the buffers and inverters that hold repair puts
# between them.
proc next_scan_input {net} {
    set nets [list $net]
    set visited {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
            set master [[$iterm getInst] getMaster]
            if {![regexp {^(BUF|INV|HB)} [$master getName]]} continue
            foreach pin [[$iterm getInst] getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend nets [$pin getNet] }
            }
        }
    }
    return "NULL"
}

set chains {}
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    set net [$bterm getNet]
    set length 0
    set seen {}
    while {$net ne "NULL"} {
        set iterm [next_scan_input $net]
        if {$iterm eq "NULL"} break
        set flop [$iterm getInst]
        if {[dict exists $seen [$flop getName]]} break
        dict set seen [$flop getName] 1
        incr length
        set net "NULL"
        foreach output {QN Q} {
            set pin [$flop findITerm $output]
            if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { set net [$pin getNet]; break }
        }
    }
    if {$length} { lappend chains $length }
}
# Scan inputs that are still on a tie cell, and those on anything else
set tied_inputs 0
set free_inputs 0
foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL"} continue
    set net [$si getNet]
    set tied 0
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
        }
    }
    if {$tied} { incr tied_inputs } else { incr free_inputs }
}

if {$scan_stage eq "unstitched" && $tied_inputs && !$free_inputs && ![llength $chains]} {
    open_item scan_chains "not stitched before placement, chains not checked ($tied_inputs scan inputs tied off)"
} elseif {![llength $chains]} {
    item scan_chains 0 "not stitched (want $scan_chain_count chains of at most about 1,000 flops)"
} else {
    set longest [tcl::mathfunc::max {*}$chains]
    item scan_chains [expr {[llength $chains] == $scan_chain_count && $longest <= 1050}] \
        "[llength $chains] chains (want $scan_chain_count), longest $longest flops (at most about 1,000)"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set tech [ord::get_db_tech]
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set want_layer [expr {$top ? "M7" : "M6"}]
set above {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            lappend above [$net getName]
            break
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend above [$bterm getName] }
        }
    }
}
item routing_layers [expr {$max_routing_layer eq $want_layer && ![llength $above]}] \
    "signals $min_routing_layer to $max_routing_layer (want up to $want_layer), [llength $above] nets or pins above"

set summary "$failures items failed"
if {[llength $open_items]} {
    append summary ", not checked: [join $open_items {, }]"
}
puts "[expr {$failures ? "FAIL" : "PASS"}]: $summary"
exit [expr {$failures ? 1 : 0}]
