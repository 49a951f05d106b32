# ============================================================================
# eco_swap.tcl  Threshold swaps on the extracted wires, after the ECO rounds
# ============================================================================

# Each ECO round repairs setup on placement estimates of the nets that it
# changes, and on the narrow top the routed channel nets then came out
# slower than estimated: two rounds ended at -3.1 and -1.9 ps on one path
# whose last net, 31 fF, adds 82.7 ps of wire delay that the estimate did
# not have. This step swaps cells on the failing paths to the SLVT cell of
# the same function and size, timing every swap on the extracted wires of
# the last round. The swapped cells keep their footprint, pins and place,
# so no wire changes and the extraction stays valid for the next stages.

source flow/common/openroad.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
source flow/$level/clock.tcl

load_corner_stage eco $clock_corners 1 $out_dir/eco.spef
set block [ord::get_db_block]

# Paths at the slow corner under this slack are worked on, in ps
set swap_target 2.0
# A swap is kept only if hold through the cell stays above this margin at
# every corner, or above its slack before the swap where that was lower
set swap_hold_margin $hold_margin

report_corner_slack $report_dir/eco_swap_slack_before.txt $clock_corners

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# The SLVT twin of a combinational cell: the same name with the _SL suffix,
# of the same size and pins in the kit's LEF, and not barred from use
proc slvt_twin {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name - stem]} {
        return ""
    }
    if {[$master isSequential] || [$master getType] ne "CORE"} {
        return ""
    }
    set twin [[ord::get_db] findMaster ${stem}SL]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]
            || [$twin getHeight] != [$master getHeight]} {
        return ""
    }
    set pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
    if {$pins ne [lsort [lmap mterm [$twin getMTerms] { $mterm getName }]]} {
        return ""
    }
    if {[llength [get_lib_cells -quiet */${stem}SL]] == 0} {
        return ""
    }
    foreach pattern $::dont_use_cells {
        if {[string match $pattern ${stem}SL]} { return "" }
    }
    return ${stem}SL
}

# Worst hold slack through the cell's output pins at each corner, in ps
proc hold_through {inst} {
    global clock_corners
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend outputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    set slacks {}
    foreach corner $clock_corners {
        set paths [find_timing_paths -path_delay min -scenes $corner -through $outputs -group_path_count 1]
        dict set slacks $corner [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : 1e9}]
    }
    return $slacks
}

proc endpoint_slack {pin corner} {
    set paths [find_timing_paths -path_delay max -scenes $corner -to $pin -group_path_count 1]
    return [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : 1e9}]
}

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

set slow [lindex $clock_corners 0]
set log [open $report_dir/eco_swap.txt w]
puts $log [format "%-48s %-28s %-28s %10s %10s" Endpoint Cell "New master" "Before" "After"]
set swapped 0
set tried {}
while {1} {
    # Endpoints first: a swap updates the timing, after which the path
    # objects of an earlier search are stale (reading one crashed the timer)
    set endpoints [lmap path [find_timing_paths -path_delay max -scenes $slow -group_path_count 100 \
                                  -endpoint_path_count 1 -slack_max $swap_target -sort_by_slack] {
        get_property $path endpoint
    }]
    set progress 0
    foreach endpoint $endpoints {
        set paths [find_timing_paths -path_delay max -scenes $slow -to $endpoint -group_path_count 1]
        if {![llength $paths]} continue
        set path [lindex $paths 0]
        set before [sta::time_sta_ui [$path slack]]
        if {$before >= $swap_target} continue
        # The path's cells, slowest first, by the time from input to output
        set stages {}
        set last_arrival ""
        foreach point [get_property $path points] {
            set arrival [get_property $point arrival]
            set iterm [sta::sta_to_db_pin [get_property $point pin]]
            if {$last_arrival ne "" && $iterm ne "NULL" && [$iterm isOutputSignal]} {
                lappend stages [list [$iterm getInst] [expr {$arrival - $last_arrival}]]
            }
            set last_arrival $arrival
        }
        foreach stage [lsort -real -decreasing -index 1 $stages] {
            set inst [lindex $stage 0]
            set name [$inst getName]
            if {[dict exists $tried $name]} continue
            dict set tried $name 1
            set twin [slvt_twin $inst]
            if {$twin eq ""} continue
            set old [[$inst getMaster] getName]
            set hold_before [hold_through $inst]
            replace_cell [get_cells $name] $twin
            set after [endpoint_slack $endpoint $slow]
            set hold_after [hold_through $inst]
            set keep [expr {$after > $before + 0.1}]
            dict for {corner slack} $hold_after {
                set floor [expr {min($swap_hold_margin, [dict get $hold_before $corner])}]
                if {$slack < $floor} { set keep 0 }
            }
            if {!$keep} {
                replace_cell [get_cells $name] $old
                continue
            }
            puts $log [format "%-48s %-28s %-28s %10.1f %10.1f" [get_full_name $endpoint] $name $twin $before $after]
            incr swapped
            set progress 1
            set before $after
            if {$after >= $swap_target} break
        }
    }
    if {!$progress} break
}
close $log
puts "eco_swap: $swapped cells swapped to SLVT"

report_corner_slack $report_dir/eco_swap_slack_after.txt $clock_corners

check_macros
check_supplies
check_legal_placement $report_dir/eco_swap_placement.txt
write_stage eco
