# ===========================================================================
# rpc_top.upf : power domains and supplies of rpc_top
# ===========================================================================

upf_version 2.1

# Power domains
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
# VDD is never switched while the block is in use. BANK_OFF is legal only
# while pwr_off_ack is high, which UPF cannot express as a condition on a
# port of the design, so the sequence is kept in the comments below.
add_power_state PD_TOP \
    -state RUN      {-logic_expr {primary == ON && PD_BANK == ACTIVE}} \
    -state BANK_OFF {-logic_expr {primary == ON && PD_BANK == OFF}}

# Isolation
# The kit has no isolation cells. Every output of every bank passes an
# rpc_clamp gate (AND or OR) in the RTL of rpc_top, which lies in PD_TOP and
# is driven by the power sequencer, so the isolation is ordinary logic that
# synthesis, equivalence and timing already see. A set_isolation strategy
# here would ask the implementation tools for cells the kit does not have.
# Inputs of the banks need no isolation, because they are driven from PD_TOP.
# No state is retained in PD_BANK, so there is no retention strategy.

# Power-down sequence (pwr_off_req rises)
#   1. every req_ready falls and accepted requests are answered
#   2. every bank writes back its dirty lines and every B response returns
#   3. the clamps are set
#   4. the bank clock gates are closed and the bank reset is asserted
#   5. pwr_off_ack rises, and VDD_BANK may then be switched off

# Power-up sequence (pwr_off_req low and pwr_bank_good high)
#   1. pwr_off_ack falls
#   2. the bank clocks run with the bank reset asserted for 16 cycles
#   3. the bank reset is released, then the clamps
#   4. every bank writes all 64 of its tags invalid
#   5. req_ready rises

# The sequencer comes out of rst_n in its off state (clamps set, bank clocks
# stopped, bank reset asserted, pwr_off_ack high), so a cold start also runs
# the power-up sequence before the first access.
