# ============================================================================
# scan.tcl  Scan chains stitched by location after placement
# ============================================================================

source flow/common/openroad.tcl
source flow/common/checks.tcl

load_stage place
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan flops and their tie-offs
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL" && [[$inst getMaster] findMTerm SE] ne "NULL"} {
        lappend flops $inst
    }
}
if {![llength $flops]} {
    error "scan: no scan flops in the placed database"
}

# The swap tied SE and SI of each group of flops to one tie cell. Those
# cells and their nets go.
set removed_ties 0
foreach inst [$block getInsts] {
    if {![string match scan_tie_* [$inst getName]]} continue
    set net [[$inst findITerm [lindex $tie_low 1]] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
    incr removed_ties
}
foreach flop $flops {
    foreach pin {SE SI} {
        if {[[$flop findITerm $pin] getNet] ne "NULL"} {
            error "scan: [$flop getName]/$pin is still tied after the tie-offs were removed"
        }
    }
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# A level with more than one clock lists its chains in scan_chains, as
# clock port, chain count and first scan port for each domain, so that no
# chain mixes clocks. A flop belongs to the clock port that its clock pin
# traces back to, through buffers, inverters and clock gates.
set clock_sources {}
proc clock_source {net} {
    global clock_sources
    set key [$net getName]
    if {[dict exists $clock_sources $key]} {
        return [dict get $clock_sources $key]
    }
    set source ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set source [$bterm getName] }
    }
    if {$source eq ""} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} {
            error "scan: clock net $key has no driver"
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
        }
        set clock_input [$driver findITerm CLK]
        if {$clock_input ne "NULL" && [$clock_input getNet] ne "NULL"} {
            set inputs [list $clock_input]
        }
        if {[llength $inputs] != 1} {
            error "scan: clock net $key passes through [$driver getName], which is no buffer or clock gate"
        }
        set source [clock_source [[lindex $inputs 0] getNet]]
    }
    dict set clock_sources $key $source
    return $source
}

if {[info exists scan_chains]} {
    set domains $scan_chains
    set chain_total 0
    set listed {}
    foreach {clock count first_port} $domains {
        incr chain_total $count
        lappend listed $clock
    }
    if {$chain_total != $scan_chain_count} {
        error "scan: scan_chains lists $chain_total chains, scan_chain_count $scan_chain_count"
    }
    set domain_flops {}
    foreach flop $flops {
        set net [[$flop findITerm CLK] getNet]
        if {$net eq "NULL"} {
            error "scan: [$flop getName] has no clock"
        }
        dict lappend domain_flops [clock_source $net] $flop
    }
    foreach clock [dict keys $domain_flops] {
        if {$clock ni $listed} {
            error "scan: [llength [dict get $domain_flops $clock]] flops on $clock, which scan_chains does not list"
        }
    }
} else {
    set domains [list "" $scan_chain_count 0]
    set domain_flops [dict create "" $flops]
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# One serpentine for each domain runs over the core in stripes of four
# rows, east to west in the first stripe from the south, west to east in the
# next, and so on. It is cut into equal pieces, one a chain, so each hop is
# to a flop nearby.
set stripe_height [expr {4 * $row_height}]
set core [$block getCoreArea]

# A synchronizer's first stage must not end a chain, since the scan output
# would then be timed from a flop that samples another clock. The last
# flop of the chain that is no first stage moves to its end instead.
set sync_first_stage *sync.stage1_reg

set chains {}
set flop_count 0
foreach {clock count first_port} $domains {
    set placed {}
    foreach flop [dict get $domain_flops $clock] {
        set box [$flop getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set stripe [expr {int(([um $y] - [um [$core yMin]]) / $stripe_height)}]
        set key [expr {$stripe % 2 ? $x : -$x}]
        lappend placed [list $stripe $key [$flop getName] $flop $x $y]
    }
    set order [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $placed]]]
    set domain_count [llength $order]
    incr flop_count $domain_count

    set first 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set size [expr {($domain_count * ($chain + 1)) / $count - ($domain_count * $chain) / $count}]
        set members [lrange $order $first [expr {$first + $size - 1}]]
        incr first $size
        set last [expr {$size - 1}]
        while {$last >= 0 && [string match $sync_first_stage [lindex $members $last 2]]} {
            incr last -1
        }
        if {$last < 0} {
            error "scan: chain on scan_in\[[expr {$first_port + $chain}]\] holds only synchronizer first stages"
        }
        set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
        lappend chains [list [expr {$first_port + $chain}] $clock $members]
    }
}

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Scan ports drove nothing until now, so the placement stages gave them no
# port buffer. The enable gets one beside its pin, as every other input has.
# Each scan input goes straight to the first SI of its chain, a single
# load, so that the chain is traced from the port.
proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set enable_port [$block findBTerm scan_en]
set enable_buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] scan_enable_port]
set enable_net [odb::dbNet_create $block scan_enable_port_out]
[$enable_buffer findITerm A] connect [port_net scan_en]
[$enable_buffer findITerm Y] connect $enable_net
set pin_box [$enable_port getBBox]
set enable_master [$enable_buffer getMaster]
$enable_buffer setLocation \
    [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$enable_master getWidth])}] \
    [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$enable_master getHeight])}]
$enable_buffer setPlacementStatus PLACED

# ----------------------------------------------------------------------------
# Enable tree
# ----------------------------------------------------------------------------

# The enable reaches every flop within the functional budget of its port.
# Repair alone strings its buffers in series, so a tree is built here for
# each clock domain: each buffer drives a group of loads that lie together,
# at their centre. Groups taken in chain order hung the fabric flops on the
# south edge from buffers placed for the core chains up in the spine.
proc buffer_group {driver_net loads master name} {
    global block
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $loads {
        lassign [pin_place $load] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        $load disconnect
        $load connect $net
    }
    $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    return [$buffer findITerm A]
}

proc pin_place {pin} {
    set box [[$pin getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of at most size loads: the loads are halved across the longer
# side of their box until each part is small enough
proc nearby_groups {loads size} {
    set count [llength $loads]
    if {$count <= $size} {
        return [list $loads]
    }
    set placed [lmap load $loads { concat [pin_place $load] [list $load] }]
    set xs [lmap item $placed { lindex $item 0 }]
    set ys [lmap item $placed { lindex $item 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lmap item [lsort -integer -index $axis [lsort -integer -index [expr {1 - $axis}] $placed]] {
        lindex $item 2
    }]
    set parts [expr {($count + $size - 1) / $size}]
    set cut [expr {($count * ($parts / 2)) / $parts}]
    return [concat [nearby_groups [lrange $sorted 0 [expr {$cut - 1}]] $size] \
                   [nearby_groups [lrange $sorted $cut end] $size]]
}

# Fan-out and cell of each level, from the flops up
set scan_enable_tree {24 BUFx4_ASAP7_75t_L 12 BUFx8_ASAP7_75t_L 12 BUFx16f_ASAP7_75t_L}

set domain_loads {}
foreach chain $chains {
    foreach entry [lindex $chain 2] {
        set pin [[lindex $entry 3] findITerm SE]
        $pin connect $enable_net
        dict lappend domain_loads [lindex $chain 1] $pin
    }
}
set enable_buffers 0
dict for {clock loads} $domain_loads {
    set tree_level 0
    foreach {fanout cell} $scan_enable_tree {
        if {[llength $loads] <= 1} break
        set inputs {}
        foreach group [nearby_groups $loads $fanout] {
            lappend inputs [buffer_group $enable_net $group [$db findMaster $cell] \
                                scan_enable_${tree_level}_$enable_buffers]
            incr enable_buffers
        }
        set loads $inputs
        incr tree_level
    }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# SDFH has only QN, so every hop inverts. A bit shifted through a chain of
# L flops leaves scan_out inverted L times, which the shift test allows for.
set chain_report {}
foreach chain_entry $chains {
    lassign $chain_entry chain clock members
    set size [llength $members]

    set previous [port_net scan_in\[$chain\]]
    set length 0
    set last_x ""
    foreach entry $members {
        lassign $entry stripe key name flop x y
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block ${name}_scan]
            $output connect $previous
        }
        if {$last_x ne ""} {
            set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
        }
        set last_x $x
        set last_y $y
    }

    # The scan output's buffer leaves the shared tie net for the last flop
    set out_net [[$block findBTerm scan_out\[$chain\]] getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [[$driver getMaster] findMTerm A] eq "NULL"} {
        error "scan: scan_out\[$chain\] has no port buffer"
    }
    set input [$driver findITerm A]
    $input disconnect
    $input connect $previous

    lappend chain_report [list $chain $clock $size [lindex $members 0 2] [lindex $members end 2] [um $length]]
}

# Scan input buffers
# Hold repair later buffers most scan inputs, but not all, and an input must
# meet a buffer before any flop. A level that sets scan_port_buffers gives
# each of its chains a port buffer beside the pin.
if {$scan_port_buffers} {
    foreach chain_entry $chains {
        set chain [lindex $chain_entry 0]
        set port [$block findBTerm scan_in\[$chain\]]
        set port_net [$port getNet]
        set loads [$port_net getITerms]
        set buffer [odb::dbInst_create $block [$db findMaster $port_buffer_cell] scan_in_port_$chain]
        set buffered [odb::dbNet_create $block scan_in_port_${chain}_out]
        foreach load $loads {
            $load disconnect
            $load connect $buffered
        }
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $buffered
        set pin_box [$port getBBox]
        set master [$buffer getMaster]
        $buffer setLocation \
            [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}] \
            [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
        $buffer setPlacementStatus PLACED
    }
}

# Tie cells left without a load by the scan outputs go too
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [lindex $tie_low 0]} continue
    set net [[$inst findITerm [lindex $tie_low 1]] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed_ties
    }
}

# Synthesis shares one tie cell among the constant pins of a module, which
# can leave a weak cell driving pins across the die. A level that sets
# tie_separation gives every load a tie cell of its own beside it. This
# waits for the scan tie-offs above to go, or each of them would be copied
# for every flop that it holds.
if {$tie_separation > 0} {
    foreach tie [list $tie_low $tie_high] {
        lassign $tie master pin
        repair_tie_fanout -separation $tie_separation $master/$pin
    }
}

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# The chain ends run to the scan outputs at the edge, and the enable
# tree is placed before legalization, so the electrical repair follows.
global_connect
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
optimize_mirroring
estimate_parasitics -placement
global_connect

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

set channel [open $report_dir/scan_chains.txt w]
puts $channel [format "%-6s %-10s %6s %10s  %-36s %s" Chain Clock Flops "Wire (um)" "First flop" "Last flop"]
foreach row $chain_report {
    lassign $row chain clock size head tail length
    if {$clock eq ""} {
        set clock $clock_port
    }
    puts $channel [format "%-6d %-10s %6d %10.1f  %-36s %s" $chain $clock $size $length $head $tail]
}
puts $channel ""
puts $channel [format "%-36s %6d" "Scan flops" $flop_count]
puts $channel [format "%-36s %6d" "Tie cells removed" $removed_ties]
close $channel

set channel [open $report_dir/scan_order.txt w]
foreach chain_entry $chains {
    lassign $chain_entry chain clock members
    foreach entry $members {
        puts $channel "$chain [lindex $entry 2]"
    }
}
close $channel

check_macros
check_supplies
check_legal_placement $report_dir/scan_placement.txt
check_constraints $report_dir/scan_check_setup.txt

report_area $report_dir/scan_area.txt
report_cells $report_dir/scan_cells.txt
report_setup $report_dir/scan_setup.txt 10
report_hold $report_dir/scan_hold.txt 5

write_stage scan
