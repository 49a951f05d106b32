# ============================================================================
# gpl.tcl  Global placement stage
# ============================================================================

source flow/common/openroad.tcl
source flow/common/checks.tcl

load_stage floorplan
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# One buffer at each port that switches, so that the budgets at the pins
# see one known cell. The clock port is left to the tree.
buffer_ports -inputs -outputs -buffer_cell $buffer_cell
global_connect

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# A site of padding on each side of every cell, unless the level sets
# place_padding
if {![info exists place_padding]} {
    set place_padding 1
}
global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left $place_padding -pad_right $place_padding
estimate_parasitics -placement

# Timing-driven placement keeps the buffers of its virtual repair
global_connect

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

check_macros
check_supplies 1
check_constraints $report_dir/gpl_check_setup.txt

report_area $report_dir/gpl_area.txt
report_cells $report_dir/gpl_cells.txt
report_setup $report_dir/gpl_setup.txt 10
report_path_summary $report_dir/gpl_paths.txt 30

write_stage gpl
