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
# Tree
# ----------------------------------------------------------------------------

# A level with a tree.tcl of its own builds its tree there
if {[file exists flow/$level/tree.tcl]} {
    source flow/$level/tree.tcl
} else {
    source flow/common/tree.tcl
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

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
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

# The tree's window on estimated clock wires; route.tcl judges it again on
# extracted ones
check_insertion $clock_port $slow "estimated"

write_stage cts
