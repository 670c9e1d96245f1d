# ============================================================================
# rpc_top_shift_hold.tcl : hold repair of the top on the shift SDC
# ============================================================================

read_db $::env(IN)
source flow/open.tcl
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SHIFT_SDC)

# With scan_en held high, the kit's clock gates pass no rising edge to
# OpenSTA (a conditional fall arc disables the unconditional one), so no
# gated register would have a clock. Sign-off mends that arc and times the
# capture paths between the ring and core trees (-240.8 ps in run top-7c).
# The enable is freed here, which times those paths and the shift paths
# together.
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
source $::env(KIT_RC)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -signal $::env(PLACE_MIN_LAYER)-$::env(PLACE_MAX_LAYER) \
    -clock $::env(CTS_MIN_LAYER)-$::env(PLACE_MAX_LAYER)
set_dont_use $::env(KIT_DONT_USE)
unset_dont_use $::env(REPAIR_HOLD_CELLS)
estimate_parasitics -placement
puts [format "shift hold before  %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]

repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) \
    -max_buffer_percent $::env(REPAIR_HOLD_BUFFERS)
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "shift hold after   %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
write_db $::env(OUT)

