# ============================================================================
# grt.tcl  Global routing and timing on its estimate
# ============================================================================

source flow/common/openroad.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
source flow/$level/clock.tcl

load_corner_stage cts $clock_corners 1
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

route_globally
estimate_parasitics -global_routing
report_corner_slack $report_dir/grt_slack_before_repair.txt $clock_corners

# ----------------------------------------------------------------------------
# Repair on the routing estimate
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin_cts -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin_cts

# Repair buffers a long wire where its route runs, over a hardened block
# too. A level may let legalization carry such buffers further than the
# tool's default reach (dpl_max_displacement, in sites and rows).
set legalize_options {}
if {[info exists dpl_max_displacement]} {
    set legalize_options [list -max_displacement $dpl_max_displacement]
}
detailed_placement {*}$legalize_options
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion.rpt
estimate_parasitics -global_routing
global_connect

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

check_macros
check_supplies
check_legal_placement $report_dir/grt_placement.txt
check_constraints $report_dir/grt_check_setup.txt

report_clock_arrival $report_dir/grt_latency.txt $clock_port $clock_corners
report_corner_slack $report_dir/grt_slack.txt $clock_corners
report_corner_paths $report_dir/grt_paths.txt $clock_corners
report_setup $report_dir/grt_setup.txt 10

write_stage grt
