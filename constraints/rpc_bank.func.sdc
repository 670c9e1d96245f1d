# ============================================================================
# rpc_bank.func.sdc : functional mode constraints of the bank
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 943.4 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off in functional mode, so every flop and clock gate takes
# its functional input.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The fakeram views are typical only and stand in for every corner.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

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
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Request and slot grant
# ----------------------------------------------------------------------------

set request [get_ports {req_* slot_grant*}]
set_input_delay  {*}$outside -max 400 $request
set_input_delay  {*}$outside -min   0 $request

# ----------------------------------------------------------------------------
# Response and slot request
# ----------------------------------------------------------------------------

set response [get_ports rsp_*]
set_output_delay {*}$outside -max 550 $response
set_output_delay {*}$outside -min   0 $response

set slot [get_ports {slot_req slot_replay slot_port* slot_stop}]
set_output_delay {*}$outside -max 600 $slot
set_output_delay {*}$outside -min   0 $slot

# ----------------------------------------------------------------------------
# Miss, fill and write-back
# ----------------------------------------------------------------------------

set line_out [get_ports {miss_valid miss_tag* miss_set* miss_stage* wb_valid wb_tag* wb_set* wb_stage* wb_data_valid wb_data[*] wb_poison wb_last}]
set_output_delay {*}$outside -max 500 $line_out
set_output_delay {*}$outside -min   0 $line_out

set line_in [get_ports {miss_ready wb_ready wb_data_ready wb_done* fill_*}]
set_input_delay  {*}$outside -max 450 $line_in
set_input_delay  {*}$outside -min   0 $line_in

# ----------------------------------------------------------------------------
# Control, status and reset
# ----------------------------------------------------------------------------

set control [get_ports {ctl_* rst_n}]
set_input_delay  {*}$outside -max 450 $control
set_input_delay  {*}$outside -min   0 $control

set status [get_ports sts_*]
set_output_delay {*}$outside -max 500 $status
set_output_delay {*}$outside -min   0 $status

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

set_input_delay  {*}$outside -max 450 [get_ports scan_in*]
set_input_delay  {*}$outside -min   0 [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min   0 [get_ports scan_out*]
