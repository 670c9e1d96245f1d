# ============================================================================
# global.tcl : timing-driven global placement
# ============================================================================

read_db $::env(IN)
source flow/open.tcl
read_sdc $::env(FLOW_SDC)
source flow/test_pins.tcl
source $::env(KIT_RC)
set_routing_layers -signal $::env(PLACE_MIN_LAYER)-$::env(PLACE_MAX_LAYER)
set_dont_use $::env(KIT_DONT_USE)

global_placement \
    -density $::env(PLACE_DENSITY) \
    -timing_driven \
    -routability_driven \
    -pad_left $::env(PLACE_PAD) \
    -pad_right $::env(PLACE_PAD)

# Timing-driven placement adds buffers, which need their supplies
global_connect

# Port registers at their pins
# A level may name output ports in PLACE_PORT_REGISTERS whose registers
# belong beside their pins: the placer pulls them towards the sources of
# their inputs, and the output budget leaves too little of the cycle for
# the wire to the pin. Each register, with the buffers and inverters
# between it and its pin, moves next to the pin; legalization follows.
if {[info exists ::env(PLACE_PORT_REGISTERS)]} {
    source flow/port_registers.tcl
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(OUT)
