# ============================================================================
# flat_timing_skew.func.sdc  Self-test functional mode, times in ps
# ============================================================================

source /opt/signoff/sdc.tcl

create_clock -name clk_core   -period 300  [get_ports clk_core]
create_clock -name clk_fabric -period 2500 [get_ports clk_fabric]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set core   [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]
set_input_delay  {*}$core   -max 60 [get_ports in_data]
set_input_delay  {*}$core   -min 0  [get_ports in_data]
set_output_delay {*}$core   -max 60 [get_ports out_data]
set_output_delay {*}$core   -min 0  [get_ports out_data]
set_output_delay {*}$fabric -max 60 [get_ports out_fabric]
set_output_delay {*}$fabric -min 0  [get_ports out_fabric]
