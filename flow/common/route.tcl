# ============================================================================
# route.tcl  Detailed routing and timing on extracted parasitics
# ============================================================================

source flow/common/openroad.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
source flow/common/names.tcl
source flow/$level/clock.tcl

load_corner_stage grt $clock_corners 1
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The guides of the global stage, repaired there, are kept in the database
if {![grt::have_routes]} {
    error "route: grt.odb holds no global routes"
}

# A level may bound the detailed router (flow/LEVEL/router.tcl)
set detailed_route_options {}
if {[file exists flow/$level/router.tcl]} {
    source flow/$level/router.tcl
}
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1 {*}$detailed_route_options

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
    set channel [open $report_dir/route_drc.rpt]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type*" $line]} { incr violations }
    }
    close $channel
}
set channel [open $report_dir/route_violations.txt w]
puts $channel [format "%-32s %8d" "Router violations" $violations]
close $channel

check_macros
check_supplies
check_constraints $report_dir/route_check_setup.txt

separate_net_names
write_stage route

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

# Extraction after the database is written, since it drops the router's
# patches. The kit has one set of rules, so both corners take the same
# parasitics.
extract_routed $out_dir/route.spef $clock_corners

check_insertion $clock_port [lindex $clock_corners 0] "extracted"
report_clock_arrival $report_dir/route_latency.txt $clock_port $clock_corners
report_corner_slack $report_dir/route_slack.txt $clock_corners
report_corner_paths $report_dir/route_paths.txt $clock_corners
report_setup $report_dir/route_setup.txt 10
