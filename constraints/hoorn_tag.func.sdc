# ============================================================================
# hoorn_tag.func.sdc  Top level functional mode, times in ps
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core   -period 1111 [get_ports clk_core]
create_clock -name clk_fabric -period 2500 [get_ports clk_fabric]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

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
# Core interfaces
# ----------------------------------------------------------------------------

set core [at_mean_arrival clk_core]

set request_in  [get_ports {req_valid[*] req_id[*] req_last[*]}]
set request_out [get_ports {req_ready[*]}]
set_input_delay  {*}$core -max 450 $request_in
set_input_delay  {*}$core -min 0   $request_in
set_output_delay {*}$core -max 450 $request_out
set_output_delay {*}$core -min 0   $request_out

set response_in  [get_ports {rsp_ready[*]}]
set response_out [get_ports {rsp_valid[*] rsp_slot[*] rsp_hit[*] rsp_pending[*] rsp_bypass[*]}]
set_input_delay  {*}$core -max 560 $response_in
set_input_delay  {*}$core -min 0   $response_in
set_output_delay {*}$core -max 560 $response_out
set_output_delay {*}$core -min 0   $response_out

set miss_in  [get_ports {miss_ready fill_valid fill_slot[*]}]
set miss_out [get_ports {miss_valid miss_data[*] fill_ready}]
set_input_delay  {*}$core -max 500 $miss_in
set_input_delay  {*}$core -min 0   $miss_in
set_output_delay {*}$core -max 500 $miss_out
set_output_delay {*}$core -min 0   $miss_out

# ----------------------------------------------------------------------------
# AHB-Lite
# ----------------------------------------------------------------------------

set fabric [at_mean_arrival clk_fabric]

set ahb_in  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay  {*}$fabric -max 1000 $ahb_in
set_input_delay  {*}$fabric -min 0    $ahb_in
set_output_delay {*}$fabric -max 1000 $ahb_out
set_output_delay {*}$fabric -min 0    $ahb_out

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------

# The test ports stay free here and take 30% of their clock's cycle, so that
# shift paths are timed and their hold is repaired with the functional ones.
# The last chain is the fabric domain's.
set core_chain_in  {}
set core_chain_out {}
for {set chain 0} {$chain < 24} {incr chain} {
    lappend core_chain_in  "scan_in\[$chain\]"
    lappend core_chain_out "scan_out\[$chain\]"
}

set core_test_in    [concat [get_ports {test_mode scan_en}] [get_ports $core_chain_in]]
set core_test_out   [get_ports $core_chain_out]
set fabric_test_in  [get_ports {scan_in[24]}]
set fabric_test_out [get_ports {scan_out[24]}]

set_input_delay  {*}$core   -max 333 $core_test_in
set_input_delay  {*}$core   -min 0   $core_test_in
set_output_delay {*}$core   -max 333 $core_test_out
set_output_delay {*}$core   -min 0   $core_test_out
set_input_delay  {*}$fabric -max 750 $fabric_test_in
set_input_delay  {*}$fabric -min 0   $fabric_test_in
set_output_delay {*}$fabric -max 750 $fabric_test_out
set_output_delay {*}$fabric -min 0   $fabric_test_out

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asynchronous at the pins and enter two-flop synchronizers.
# Each is launched at its own clock's edge only so that the bound applies.
# The wire to the first stage is bounded to one core cycle, and hold is not
# checked because the synchronizer absorbs any arrival.
set_input_delay {*}$core   0 [get_ports rst_core_n]
set_input_delay {*}$fabric 0 [get_ports rst_fabric_n]
set reset_in [get_ports {rst_core_n rst_fabric_n}]
set_max_delay 1111 -ignore_clock_latency -from $reset_in
set_false_path -hold -from $reset_in

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# The register bridge carries held data under a four-phase handshake whose
# request and acknowledge pass through two-flop synchronizers. Each
# crossing is bounded to one core cycle so that the held data settles before
# the synchronized strobe, and hold is not checked across the two clocks.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core]   -to [get_clocks clk_fabric]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core]   -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
