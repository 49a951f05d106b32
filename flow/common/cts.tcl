# ============================================================================
# cts.tcl  Clock tree, insertion delay and two-corner repair
# ============================================================================

source flow/common/openroad.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
source flow/$level/clock.tcl

load_corner_stage scan $clock_corners 0
set_dont_use $dont_use_cells
estimate_parasitics -placement

set block [ord::get_db_block]
set clock_net [[$block findBTerm $clock_port] getNet]
set slow [lindex $clock_corners 0]

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder would give the register files a tree of their own, whose
# arrival differs from the flops'. Their clock pins leave the net here and
# are driven from the register tree once it is built.
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_clock_pins $iterm
    }
}
foreach iterm $macro_clock_pins {
    $iterm disconnect
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Clock gates on the tree's own cell
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
if {$gate_master eq "NULL"} {
    error "cts: clock gate cell $clock_gate_cell is not loaded"
}
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
        $inst swapMaster $gate_master
        incr gates
    }
}
puts "Clock gates on $clock_gate_cell: $gates"

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets

# Each macro gets a buffer of its own beside the nearest leaf buffer that
# no clock gate feeds, on that buffer's input, so that it is clocked with
# the leaf's flops without loading them.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc ungated {inst} {
    while {$inst ne ""} {
        if {[string match ICG* [[$inst getMaster] getName]]} { return 0 }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
        set inst [driver_of [$input getNet]]
    }
    return 1
}

set leaves {}
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match clkbuf* [$driver getName]]} continue
    set flops 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        }
    }
    if {$flops && [ungated $driver]} {
        lappend leaves $driver
    }
}
if {![llength $leaves]} {
    error "cts: no ungated leaf buffer found for the macro clock pins"
}

set macro_pins {}
foreach iterm $macro_clock_pins {
    dict lappend macro_pins [[$iterm getInst] getName] $iterm
}
dict for {macro pins} $macro_pins {
    set box [[lindex $pins 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set name clkbuf_macro_[regsub -all {\W} $macro _]
    set buffer [odb::dbInst_create $block [$best getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    lassign [$best getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "Macro clock of %s on %s, beside %s at %.1f um" $macro $name [$best getName] [um $best_distance]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [latency_summary [clock_latencies $clock_port] $slow] low high mean count
puts [format "Tree built: %d flops, latency %.1f to %.1f ps, mean %.1f ps at %s" $count $low $high $mean $slow]

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

# Port budgets now count from the registers' mean arrival
set ::clock_tree_built 1
read_constraints func
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

report_clock_arrival $report_dir/cts_latency_before_repair.txt $clock_port $clock_corners
report_corner_slack $report_dir/cts_slack_before_repair.txt $clock_corners

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin_cts -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin_cts
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# A hold buffer that the legalizer moved can cost setup again
repair_timing -setup -setup_margin $setup_margin_cts -repair_tns 100
detailed_placement
estimate_parasitics -placement
global_connect

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

check_macros
check_supplies
check_legal_placement $report_dir/cts_placement.txt
check_constraints $report_dir/cts_check_setup.txt

report_clock_arrival $report_dir/cts_latency.txt $clock_port $clock_corners
report_corner_slack $report_dir/cts_slack.txt $clock_corners
report_corner_paths $report_dir/cts_paths.txt $clock_corners
# The tool's own skew counts the clock gates' pins as targets too
file delete $report_dir/cts_skew.txt
foreach corner $clock_corners {
    report_clock_skew -scenes $corner -digits 1 >> $report_dir/cts_skew.txt
}
report_area $report_dir/cts_area.txt
report_cells $report_dir/cts_cells.txt
report_setup $report_dir/cts_setup.txt 10
report_path_summary $report_dir/cts_paths_summary.txt 30

# The tree's own window, judged on the flops at SS
set flops [clock_latencies $clock_port]
lassign [latency_summary $flops $slow] low high mean count
set low_limit  [expr {$insertion_target - $insertion_window}]
set high_limit [expr {$insertion_target + $insertion_window}]
if {$low >= $low_limit && $high <= $high_limit} {
    check_passed insertion [format "%.1f to %.1f ps at %s, within %.0f to %.0f ps" $low $high $slow $low_limit $high_limit]
} else {
    puts [format "CHECK MISS insertion: %.1f to %.1f ps at %s, outside %.0f to %.0f ps" $low $high $slow $low_limit $high_limit]
}
if {$high - $low <= $skew_limit} {
    check_passed skew [format "%.1f ps at %s (at most %.0f ps)" [expr {$high - $low}] $slow $skew_limit]
} else {
    puts [format "CHECK MISS skew: %.1f ps at %s (at most %.0f ps)" [expr {$high - $low}] $slow $skew_limit]
}

write_stage cts
