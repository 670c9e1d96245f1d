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

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(OUT)
