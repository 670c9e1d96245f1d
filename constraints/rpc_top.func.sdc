# ============================================================================
# rpc_top.func.sdc : functional mode constraints of the top
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period   943.4 [get_ports clk]
create_clock -name ring_clk -period 10000.0 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold   8 [get_clocks {clk ring_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift and test mode are off in functional mode: flops take their
# functional inputs, clamps act and resets pass their synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

# The abstract views are written without a driving cell, because the timing
# model would count it into every arc.
if {![info exists ::abstract_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# Shader and traversal ports
# ----------------------------------------------------------------------------

set requests [get_ports {sh0_* sh1_* tr0_* tr1_*}]
set request_inputs  [get_ports {sh0_req_valid sh0_req_write sh0_req_addr* sh0_req_wdata* sh0_req_id*
                                sh1_req_valid sh1_req_write sh1_req_addr* sh1_req_wdata* sh1_req_id*
                                tr0_req_valid tr0_req_write tr0_req_addr* tr0_req_wdata* tr0_req_id*
                                tr1_req_valid tr1_req_write tr1_req_addr* tr1_req_wdata* tr1_req_id*}]
set request_outputs [get_ports {sh0_req_ready sh0_rsp_* sh1_req_ready sh1_rsp_*
                                tr0_req_ready tr0_rsp_* tr1_req_ready tr1_rsp_*}]
set_input_delay  {*}$core -max 425 $request_inputs
set_input_delay  {*}$core -min   0 $request_inputs
set_output_delay {*}$core -max 425 $request_outputs
set_output_delay {*}$core -min   0 $request_outputs

# ----------------------------------------------------------------------------
# Resume hints
# ----------------------------------------------------------------------------

set_input_delay  {*}$core -max 380 [get_ports {hint_valid hint_line*}]
set_input_delay  {*}$core -min   0 [get_ports {hint_valid hint_line*}]
set_output_delay {*}$core -max 380 [get_ports hint_ready]
set_output_delay {*}$core -min   0 [get_ports hint_ready]

# ----------------------------------------------------------------------------
# AXI4 master
# ----------------------------------------------------------------------------

set axi_inputs  [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bid* m_axi_bresp*
                            m_axi_arready m_axi_rvalid m_axi_rid* m_axi_rdata* m_axi_rresp*
                            m_axi_rlast m_axi_ruser}]
set axi_outputs [get_ports {m_axi_awvalid m_axi_awid* m_axi_awaddr* m_axi_wvalid m_axi_wdata*
                            m_axi_wlast m_axi_wuser m_axi_bready m_axi_arvalid m_axi_arid*
                            m_axi_araddr* m_axi_rready}]
set_input_delay  {*}$core -max 500 $axi_inputs
set_input_delay  {*}$core -min   0 $axi_inputs
set_output_delay {*}$core -max 500 $axi_outputs
set_output_delay {*}$core -min   0 $axi_outputs

# ----------------------------------------------------------------------------
# Register ring
# ----------------------------------------------------------------------------

set_input_delay  {*}$ring -max 5000 [get_ports ring_in_*]
set_input_delay  {*}$ring -min    0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 5000 [get_ports ring_out_*]
set_output_delay {*}$ring -min    0 [get_ports ring_out_*]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Shift data has no function in this mode. The cluster's test controller
# holds the chains' inputs still and samples their outputs from registers
# beside the cluster's edge, so both take 100 ps outside, and the chain ends
# may sit anywhere on the die. Chain 19 holds the ring's registers, so its
# ports are timed on ring_clk.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                              scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                              scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]
                              scan_in[17] scan_in[18]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                              scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                              scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
                              scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay  {*}$core -max 100 $core_scan_in
set_input_delay  {*}$core -min   0 $core_scan_in
set_output_delay {*}$core -max 100 $core_scan_out
set_output_delay {*}$core -min   0 $core_scan_out
set_input_delay  {*}$ring -max 100 [get_ports {scan_in[19]}]
set_input_delay  {*}$ring -min   0 [get_ports {scan_in[19]}]
set_output_delay {*}$ring -max 100 [get_ports {scan_out[19]}]
set_output_delay {*}$ring -min   0 [get_ports {scan_out[19]}]

# ----------------------------------------------------------------------------
# Resets and power handshake
# ----------------------------------------------------------------------------

# Both resets are asserted asynchronously and released through a
# synchronizer, so each is bounded to one period of its clock instead.
set_max_delay 943.4 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# The power controller's handshake is asynchronous: its inputs reach the
# sequencer's synchronizers and its acknowledge leaves from a core register.
set_max_delay 943.4 -ignore_clock_latency -from [get_ports {pwr_off_req pwr_bank_good}]
set_false_path -hold -from [get_ports {pwr_off_req pwr_bank_good}]
set_max_delay 943.4 -ignore_clock_latency -to [get_ports pwr_off_ack]
set_false_path -hold -to [get_ports pwr_off_ack]

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------

# Toggles pass two-flop synchronizers and their held data waits for them.
# Each direction is bounded to one core period, so that the data is settled
# before the synchronized toggle can select it.
set_max_delay 943.4 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 943.4 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
