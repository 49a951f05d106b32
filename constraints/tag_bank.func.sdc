# ============================================================================
# tag_bank.func.sdc  Tag bank functional mode, times in ps
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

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

# Every port is the D or Q of a flop, at most one buffer from the pin, and
# the top owns the wire between the levels. Each side gets 650 ps of the
# cycle, counted from the mean clock arrival at the registers.
set outside [at_mean_arrival clk_core]

set operation_in [get_ports {op_valid op_kind[*] op_set[*] op_tag[*] op_ticket[*]}]
set fill_in      [get_ports {fill_valid fill_set[*] fill_way[*]}]
set control_in   [get_ports {mb_clear reset_in}]
set result_out   [get_ports {res_*}]
set status_out   [get_ports {fill_drop pending_any init_busy}]

set_input_delay  {*}$outside -max 650 [concat $operation_in $fill_in $control_in]
set_input_delay  {*}$outside -min 0   [concat $operation_in $fill_in $control_in]
set_output_delay {*}$outside -max 650 [concat $result_out $status_out]
set_output_delay {*}$outside -min 0   [concat $result_out $status_out]

# Test ports stay free in this mode and take the same budget as the data
# ports, so that shift paths are timed and repaired with the functional ones.
set test_in  [get_ports {test_mode scan_en scan_in[*]}]
set test_out [get_ports {scan_out[*]}]

set_input_delay  {*}$outside -max 650 $test_in
set_input_delay  {*}$outside -min 0   $test_in
set_output_delay {*}$outside -max 650 $test_out
set_output_delay {*}$outside -min 0   $test_out
