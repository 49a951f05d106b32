# ============================================================================
# tag_bank.shift.sdc  Tag bank scan shift mode, times in ps
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift holds the scan enable and the test mode high, which opens every
# clock gate and selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file has a typical view only, so it carries twice the
# margin of the characterised cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Each side of a port path gets 30% of the 10 ns shift cycle
set outside [at_mean_arrival clk_core]

set shift_in  [get_ports {scan_in[*] reset_in mb_clear op_valid op_kind[*] op_set[*]
                          op_tag[*] op_ticket[*] fill_valid fill_set[*] fill_way[*]}]
set shift_out [all_outputs]

set_input_delay  {*}$outside -max 3000 $shift_in
set_input_delay  {*}$outside -min 0    $shift_in
set_output_delay {*}$outside -max 3000 $shift_out
set_output_delay {*}$outside -min 0    $shift_out
