# ============================================================================
# place.tcl  Repair, detailed placement and setup repair at SS
# ============================================================================

source flow/common/openroad.tcl
source flow/common/checks.tcl

load_stage gpl
set_dont_use $dont_use_cells
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
estimate_parasitics -placement
report_setup $report_dir/place_setup_before_repair.txt 5

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# Clocks are still ideal, so the margin stands in for the skew that the
# tree will add.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

global_connect
check_macros
check_supplies
check_legal_placement $report_dir/place_placement.txt
check_constraints $report_dir/place_check_setup.txt

report_area $report_dir/place_area.txt
report_cells $report_dir/place_cells.txt
report_setup $report_dir/place_setup.txt 30
report_path_summary $report_dir/place_paths.txt 50
report_hold $report_dir/place_hold.txt 5
report_design_area

write_stage place
