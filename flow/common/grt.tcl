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

# Repair buffers a long wire where its route runs, over a hardened block
# too, and the legalization inside repair_timing reaches only 27 um. A
# level may legalize with a longer reach (dpl_max_displacement, in um). It
# then repairs without the router's incremental mode, whose update of the
# moved nets broke its edge counts (GRT-0228, GRT-0229): the nets that
# repair makes or changes are estimated from placement, and the design is
# routed again from the start after each legalization.
if {[info exists dpl_max_displacement]} {
    set legalize_options [list -max_displacement $dpl_max_displacement]
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    detailed_placement {*}$legalize_options
    route_globally
    estimate_parasitics -global_routing
    est::set_parasitics_src placement
    repair_timing -setup -setup_margin $setup_margin_cts -repair_tns 100
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin_cts
    detailed_placement {*}$legalize_options
    route_globally $report_dir/grt_congestion.rpt
} else {
    global_route -start_incremental
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin $setup_margin_cts -repair_tns 100
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin_cts
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/grt_congestion.rpt
}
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
