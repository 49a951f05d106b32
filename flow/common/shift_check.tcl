# ============================================================================
# shift_check.tcl  Shift-mode constraint check of a stitched stage
# ============================================================================

source flow/common/openroad.tcl
source flow/common/checks.tcl

set stage $::env(STAGE)

read_physical_libraries
read_timing_libraries SS
read_db $out_dir/$stage.odb
read_constraints shift

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# which would leave every gated flop's scan input unconstrained here. This
# check therefore holds test_mode at 0 and leaves the gates' enables free.
# Sign-off reads the shift constraints as written and times those flops.
set_case_analysis 0 [get_ports test_mode]

check_constraints $report_dir/${stage}_check_setup_shift.txt
report_setup $report_dir/${stage}_setup_shift.txt 5
report_hold $report_dir/${stage}_hold_shift.txt 5

if {[llength $check_failures]} {
    puts "Mode shift of $stage failed its checks"
    exit 1
}
puts "Mode shift of $stage checked"
