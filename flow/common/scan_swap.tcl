# ============================================================================
# scan_swap.tcl  Replace flops by their scan twins
# ============================================================================

# DFFHQNxN becomes SDFHxN of the same flavour, under the same name and on
# the same D, CLK and QN nets. The twin has two more pins, which odb's
# swapMaster refuses, so the flop is created anew.
# Until the chains are stitched, SE and SI of each group of flops are tied
# low by one tie cell, so that placement keeps the tie beside its group.
proc swap_scan_flops {tie_cell tie_pin {group_size 8}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set tie_master [$db findMaster $tie_cell]
    if {$tie_master eq "NULL"} {
        error "scan swap: tie cell $tie_cell is not loaded"
    }

    lassign [cell_areas] area_before
    set swapped {}
    set missing {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFFHQN(x\d+)(_ASAP7_75t_\w+)$} $name -> drive suffix]} continue
        set twin [$db findMaster SDFH$drive$suffix]
        if {$twin eq "NULL"} {
            dict incr missing $name
            continue
        }
        set flop_name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $flop_name]
        foreach {pin net} $connections {
            [$flop findITerm $pin] connect $net
        }
        lappend swapped $flop
    }
    if {[dict size $missing]} {
        error "scan swap: no scan twin for [dict keys $missing]"
    }

    # Ties by name order, so that a group holds bits of the same registers
    set swapped [lsort -command compare_names $swapped]
    set group 0
    for {set first 0} {$first < [llength $swapped]} {incr first $group_size} {
        set name scan_tie_$group
        set tie [odb::dbInst_create $block $tie_master $name]
        set net [odb::dbNet_create $block $name]
        [$tie findITerm $tie_pin] connect $net
        foreach inst [lrange $swapped $first [expr {$first + $group_size - 1}]] {
            [$inst findITerm SE] connect $net
            [$inst findITerm SI] connect $net
        }
        incr group
    }

    lassign [cell_areas] area_after
    return [list [llength $swapped] $group $area_before $area_after]
}

proc report_scan_swap {result file} {
    lassign $result flops ties before after
    set channel [open $file w]
    puts $channel [format "%-32s %10s" Item Value]
    puts $channel [format "%-32s %10d" "Flops swapped to scan twins" $flops]
    puts $channel [format "%-32s %10d" "Tie cells on SE and SI" $ties]
    puts $channel [format "%-32s %10.1f" "Cell area before (um2)" $before]
    puts $channel [format "%-32s %10.1f" "Cell area after (um2)" $after]
    puts $channel [format "%-32s %10.1f" "Increase (%)" [expr {100.0 * ($after - $before) / $before}]]
    close $channel
}
