# ============================================================================
# eco_report.tcl  Timing of the repaired database as sign-off reads it
# ============================================================================

source flow/common/openroad.tcl
source flow/common/corners.tcl
source flow/$level/clock.tcl

load_corner_stage eco $clock_corners 1 $out_dir/eco.spef

report_corner_slack     $report_dir/eco_slack.txt $clock_corners
report_corner_endpoints $report_dir/eco_endpoints.txt $clock_corners 20
report_corner_paths     $report_dir/eco_paths.txt $clock_corners
report_clock_arrival    $report_dir/eco_latency.txt $clock_port $clock_corners
report_check_types -max_slew -max_capacitance -violators > $report_dir/eco_electrical.txt
