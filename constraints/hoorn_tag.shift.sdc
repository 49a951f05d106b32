# ============================================================================
# hoorn_tag.shift.sdc  Top level scan shift mode, times in ps
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core   -period 10000 [get_ports clk_core]
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift holds the scan enable and the test mode high, which opens every
# clock gate, selects the scan input of every flop and takes both resets
# around their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Both resets stay released while the chains shift. With test_mode high
# they reach the reset flops around the synchronizers, and a reset pin
# that changed during shift would clear the chains' contents.
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports rst_fabric_n]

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

# Each side of a port path gets 30% of the 10 ns shift cycle. The AHB-Lite
# ports, the fabric reset and the last chain belong to the fabric clock.
set core   [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

set core_chain_in  {}
set core_chain_out {}
for {set chain 0} {$chain < 24} {incr chain} {
    lappend core_chain_in  "scan_in\[$chain\]"
    lappend core_chain_out "scan_out\[$chain\]"
}

set core_in    [concat [get_ports {req_valid[*] req_id[*] req_last[*] rsp_ready[*] miss_ready
                                   fill_valid fill_slot[*]}] \
                       [get_ports $core_chain_in]]
set core_out   [concat [get_ports {req_ready[*] rsp_valid[*] rsp_slot[*] rsp_hit[*] rsp_pending[*]
                                   rsp_bypass[*] miss_valid miss_data[*] fill_ready}] \
                       [get_ports $core_chain_out]]
set fabric_in  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
                           ahb_hwdata[*] ahb_hready scan_in[24]}]
set fabric_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[24]}]

set_input_delay  {*}$core   -max 3000 $core_in
set_input_delay  {*}$core   -min 0    $core_in
set_output_delay {*}$core   -max 3000 $core_out
set_output_delay {*}$core   -min 0    $core_out
set_input_delay  {*}$fabric -max 3000 $fabric_in
set_input_delay  {*}$fabric -min 0    $fabric_in
set_output_delay {*}$fabric -max 3000 $fabric_out
set_output_delay {*}$fabric -min 0    $fabric_out

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# The two clocks stay asynchronous in shift. The register bridge's
# handshake crossings keep the functional bound of one core cycle, and hold
# is not checked across the two clocks.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core]   -to [get_clocks clk_fabric]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core]   -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
