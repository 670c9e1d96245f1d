# ============================================================================
# place.tcl : port buffers, repair and detailed placement
# ============================================================================

read_db $::env(IN)
source flow/open.tcl
read_sdc $::env(FLOW_SDC)
source flow/test_pins.tcl
source $::env(KIT_RC)
set_routing_layers -signal $::env(PLACE_MIN_LAYER)-$::env(PLACE_MAX_LAYER)
set_dont_use $::env(KIT_DONT_USE)
estimate_parasitics -placement

# Port buffers
buffer_ports -inputs -outputs

# Slew, capacitance and fanout, then setup
repair_design
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)

# Legal rows
global_connect
detailed_placement
check_placement -verbose

write_db $::env(OUT)

# Mirroring in a session of its own (flow/mirror.tcl), on the database
# just written
set mirror_log $::env(BUILD)/logs/[file rootname [file tail $::env(OUT)]]_mirror.log
exec env IN=$::env(OUT) OUT=$::env(OUT) openroad -no_init -no_splash -threads 1 -exit \
    flow/mirror.tcl >& $mirror_log
puts [exec cat $mirror_log]
