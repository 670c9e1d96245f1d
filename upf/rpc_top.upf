# ===========================================================================
# rpc_top.upf : power domains and supplies of rpc_top
# ===========================================================================

upf_version 2.1

# ---------------------------------------------------------------------------
# Domains and supplies
# ---------------------------------------------------------------------------

create_power_domain PD_TOP -include_scope
create_power_domain PD_BANK -elements {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}

# Supply ports
create_supply_port VDD      -direction in
create_supply_port VDD_BANK -direction in
create_supply_port VSS      -direction in

# Supply nets
create_supply_net VDD
create_supply_net VDD_BANK
create_supply_net VSS

connect_supply_net VDD      -ports VDD
connect_supply_net VDD_BANK -ports VDD_BANK
connect_supply_net VSS      -ports VSS

# Domain supplies
set_domain_supply_net PD_TOP  -primary_power_net VDD      -primary_ground_net VSS
set_domain_supply_net PD_BANK -primary_power_net VDD_BANK -primary_ground_net VSS

# VDD_BANK is switched by the package regulator, outside the block, so no
# power switch is created here. Both rails run at the same voltage (0.70 V
# nominal, signed off at 0.63 V and 0.77 V), so no level shifters are needed.

# ---------------------------------------------------------------------------
# Power states
# ---------------------------------------------------------------------------

# Supply states
add_power_state PD_TOP.primary \
    -state ON  {-supply_expr {power == `{FULL_ON, 0.70} && ground == `{FULL_ON, 0.00}} -simstate NORMAL}

add_power_state PD_BANK.primary \
    -state ON  {-supply_expr {power == `{FULL_ON, 0.70} && ground == `{FULL_ON, 0.00}} -simstate NORMAL} \
    -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.00}} -simstate CORRUPT}

# Domain states
add_power_state PD_BANK \
    -state ACTIVE {-logic_expr {primary == ON}} \
    -state OFF    {-logic_expr {primary == OFF}}

# Block states
# VDD is never switched while the block is in use. The power controller
# switches VDD_BANK off only while pwr_off_ack is high and raises
# pwr_bank_good only once it is on again, so BANK_OFF is reached and left
# only through the sequence at the end of this file.
add_power_state PD_TOP \
    -state RUN      {-logic_expr {primary == ON && PD_BANK == ACTIVE}} \
    -state BANK_OFF {-logic_expr {primary == ON && PD_BANK == OFF}}

describe_state_transition BANK_DOWN -object PD_TOP -from RUN      -to BANK_OFF -legal
describe_state_transition BANK_UP   -object PD_TOP -from BANK_OFF -to RUN      -legal

# ---------------------------------------------------------------------------
# Isolation
# ---------------------------------------------------------------------------

# The kit has no isolation cells, so every bank output already passes an
# rpc_clamp in the RTL of rpc_top, an AND gate per bit that forces 0 while
# the sequencer's clamp register (net bank_clamp) is high. The strategies
# below describe those clamps. Each names its clamp instances with -instance,
# which in UPF 2.1 declares isolation that exists in the design, so no cell
# is inserted. -no_isolation would declare the crossings unprotected, and
# use_interface_cell (UPF 3.0) maps a strategy to a library cell, which the
# kit does not have.
#
# -instance expects a leaf cell. The clamps are module instances in the RTL,
# and synthesis flattens them into the crossbar's gates, so the names hold
# for the RTL only and a tool that reads the netlist finds no such instance.
set bank_outputs {
    rsp_valid rsp_port rsp_write rsp_id rsp_data rsp_err
    slot_req slot_replay slot_port slot_stop
    miss_valid miss_tag miss_set miss_stage
    wb_valid wb_tag wb_set wb_stage wb_data_valid wb_data wb_poison wb_last
    sts_hint_ready sts_walk_done sts_flush_done sts_bist_done sts_bist_fail
    sts_idle sts_inject_done sts_corr sts_err_valid sts_err_poison
    sts_err_tag sts_err_set sts_err_beat sts_tag_err
}

set clamps      {}
set scan_clamps {}
set scan_ports  {}
for {set bank 0} {$bank < 8} {incr bank} {
    foreach port $bank_outputs {
        lappend clamps [list "g_bank_edge\[$bank\]/u_clamp" "u_bank$bank/$port"]
    }
    lappend scan_clamps [list "g_bank_edge\[$bank\]/u_scan_clamp" "u_bank$bank/scan_out"]
    lappend scan_ports "u_bank$bank/scan_out"
}

# Functional outputs
# The clamp is also opened by test_mode, so that the chains through the
# banks stay whole in the shift mode. Both rails are on in that mode, so
# bank_clamp alone is the enable wherever VDD_BANK can be off.
set_isolation ISO_BANK \
    -domain PD_BANK \
    -applies_to outputs \
    -exclude_elements $scan_ports \
    -isolation_supply PD_TOP.primary \
    -isolation_signal bank_clamp \
    -isolation_sense high \
    -clamp_value 0 \
    -location parent \
    -instance $clamps

# Scan outputs
# Their clamp has its control tied high, so test_mode alone opens it, and
# they read 0 in the functional mode whatever the power state.
set_isolation ISO_BANK_SCAN \
    -domain PD_BANK \
    -elements $scan_ports \
    -isolation_supply PD_TOP.primary \
    -isolation_signal test_mode \
    -isolation_sense low \
    -clamp_value 0 \
    -location parent \
    -instance $scan_clamps

# Bank inputs are driven from PD_TOP and need no isolation. No state is
# retained in PD_BANK, so there is no retention strategy.

# ---------------------------------------------------------------------------
# Power sequence
# ---------------------------------------------------------------------------

# pwr_off_req and pwr_bank_good pass two-flop synchronizers, so the
# sequencer acts at the third rising edge of clk after a pin changes, or at
# the fourth when the change falls close to an edge. Edges below count from
# the edge at which it acts (edge 0).

# Power-down (pwr_off_req rises while the cache is ready)
#   edge 0    drain starts, and every req_ready falls at edge 1
#   drain     ends after four cycles with no request held or in a bank
#   flush     every bank writes back its dirty lines, and every B response
#             returns
#   edge F    clamps set, bank clock gates closed, bank reset asserted
#   edge F+1  pwr_off_ack rises, after which VDD_BANK may be switched off

# Power-up (pwr_off_req low and pwr_bank_good high)
#   edge 0    pwr_off_ack falls and the bank clock gates open
#   edges 1 to 16
#             the banks are clocked with the bank reset asserted
#   edge 16   bank reset released
#   edge 18   clamps released and the walk pulse sent to every bank
#   walk      every bank writes all 64 of its tags invalid, one set a
#             maintenance slot
#   ready     two edges after the last bank raises sts_walk_done, and every
#             req_ready rises one edge later

# The sequencer comes out of rst_n in its off state (clamps set, bank clocks
# stopped, bank reset asserted, pwr_off_ack high), so a cold start also runs
# the power-up sequence before the first access.
