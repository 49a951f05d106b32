# ============================================================================
# eco_report.tcl  Extraction and timing of an ECO revision
# ============================================================================

source flow/common/openroad.tcl
source flow/common/corners.tcl
source flow/$eco_base/clock.tcl

# The extraction is read back for each corner in a session of its own, as
# for the released revisions (flow/common/eco_report.tcl)
if {$::env(ECO_REPORT_STEP) eq "extract"} {
    load_corner_stage final $clock_corners 1
    extract_routed $out_dir/final.spef $clock_corners
    exit 0
}

load_corner_stage final $clock_corners 1 $out_dir/final.spef

report_corner_slack     $report_dir/${eco_name}_slack.txt $clock_corners
report_corner_endpoints $report_dir/${eco_name}_endpoints.txt $clock_corners 20
report_corner_paths     $report_dir/${eco_name}_paths.txt $clock_corners
report_clock_arrival    $report_dir/${eco_name}_latency.txt $clock_port $clock_corners
report_check_types -max_slew -max_capacitance -violators > $report_dir/${eco_name}_electrical.txt
