# ============================================================================
# rpc_top_groute.tcl : global route of the top, with repair
# ============================================================================

read_db $::env(IN)
source flow/open.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/test_pins.tcl
source $::env(KIT_RC)
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) \
    -clock $::env(CTS_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)
set_dont_use $::env(KIT_DONT_USE)

# Non-default rules
# With ROUTE_CLOCK_RULES at 0 the tree builder's rules on its root nets and
# the trunk's double spacing are taken off. With the rules and clocks on M6
# and M7, the global route on the grid of run top-8g did not converge: after
# 49 extra iterations the router dropped the rule of one clock net after
# another and stopped with GRT-0183 (heap underflow) on one (run top-8c2).
# On the same placement and tree it converged in ten extra iterations either
# without the rules or with clocks from M5 (Runs top-9: Closure of the Top,
# section 1). Run top-9d, routed without them, read 6.4% more capacitance on
# its clock nets than run top-8c and 35 ps more mean latency (section 6).
set block [ord::get_db_block]
if {!$::env(ROUTE_CLOCK_RULES)} {
    set ruled 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr ruled
        }
    }
    puts "non-default rules taken off  $ruled nets"
}

# Congestion
# Overflow fails the stage: no -allow_congestion. With ROUTE_CRITICAL_NETS,
# that share of the nets, the least slack first, is assigned to layers by
# resistance.
set_global_routing_layer_adjustment $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) $::env(ROUTE_ADJUSTMENT)
pin_access
set critical_args {}
if {[info exists ::env(ROUTE_CRITICAL_NETS)]} {
    set critical_args [list -critical_nets_percentage $::env(ROUTE_CRITICAL_NETS) -resistance_aware]
}
global_route \
    -congestion_iterations 50 \
    -congestion_report_file $::env(BUILD)/reports/congestion.rpt \
    {*}$critical_args \
    -verbose

# Repair on the routed estimate
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# repair_design legalizes the repeaters that it puts on long nets over a
# bank with the placer's default reach (about 27 um), which fails there
# (DPL-0036). They are then legalized with the reach of ROUTE_DISPLACEMENT,
# and a second pass repairs what the first left. Detailed routing slowed
# long nets beyond the global route's estimate (85 pins over the slew limit
# in run top-7c, up to 562 ps, on wires partly on M2), so the repair works
# to ROUTE_SLEW_MARGIN percent below the limits.
set design_args [list -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN)]
if {[catch {repair_design {*}$design_args} message]} {
    puts "repair_design stopped: $message"
    detailed_placement -max_displacement $::env(ROUTE_DISPLACEMENT)
    repair_design {*}$design_args
}
global_route -start_incremental

# Long nets that cross a bank get their repeaters over it, up to 66 um
# from the nearest row, so the legalizer may move cells that far.
detailed_placement -max_displacement $::env(ROUTE_DISPLACEMENT)
global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
# Hold repair may take the kit's delay cells, as after the tree
unset_dont_use $::env(REPAIR_HOLD_CELLS)
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) \
    -max_buffer_percent $::env(REPAIR_HOLD_BUFFERS)
global_route -start_incremental
detailed_placement -max_displacement $::env(ROUTE_DISPLACEMENT)
global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/congestion_timing.rpt

# The hold repair puts its cells on the ports' shared input wires: in run
# top-8c a BUFx2 that it had put behind tr0_req_addr[8] drove 22 fF of
# wire in 137 ps, on the worst setup path after routing, and no setup pass
# came after it. A second setup pass resizes such cells, and the hold
# repair then mends what that pass took.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) \
    -max_buffer_percent $::env(REPAIR_HOLD_BUFFERS)
detailed_placement -max_displacement $::env(ROUTE_DISPLACEMENT)
global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/congestion_setup.rpt
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

write_guides $::env(BUILD)/5_1_grt.guide
write_db $::env(OUT)
