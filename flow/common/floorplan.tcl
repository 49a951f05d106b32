# ============================================================================
# floorplan.tcl  Floorplan stage: core, macros, pins, taps, scan, grid
# ============================================================================

source flow/common/openroad.tcl
source flow/common/checks.tcl
source flow/common/pins.tcl
source flow/common/scan_swap.tcl

load_netlist

# ----------------------------------------------------------------------------
# Die, core and macros
# ----------------------------------------------------------------------------

# The level's script sizes the core and places its macros
source flow/$level/floorplan.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set scan_result [swap_scan_flops {*}$tie_low]
report_scan_swap $scan_result $report_dir/floorplan_scan.txt

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# A level whose pins follow its outline gives their anchors in pin_anchors
if {![info exists pin_anchors]} {
    set pin_anchors {}
}
set placed_pins [place_pins_from_table $pin_table $pin_anchors]
report_pins $placed_pins $report_dir/floorplan_pins.txt

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Rows beside a macro are cut at its halo. Every segment starts and ends in
# a tap, so the cells of a narrow alley row are never far from one.
tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source flow/$level/pdn.tcl
global_connect
pdngen

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

check_macros
check_supplies
check_constraints $report_dir/floorplan_check_setup.txt

report_area $report_dir/floorplan_area.txt
report_cells $report_dir/floorplan_cells.txt
report_setup $report_dir/floorplan_setup.txt 10

write_stage floorplan
