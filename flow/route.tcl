# ============================================================================
# route.tcl : detailed route and antenna repair
# ============================================================================

read_db $::env(IN)
source flow/open.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(KIT_RC)
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) \
    -clock $::env(CTS_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)

set route_args [list \
    -output_drc $::env(BUILD)/reports/route_drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -verbose 1]
detailed_route {*}$route_args

# Antennas
# The kit's technology LEF states no antenna rule, so this normally finds
# nothing; a violation is repaired with jumpers and routed again.
for {set round 0} {$round < 3} {incr round} {
    set violations [check_antennas -report_file $::env(BUILD)/reports/antennas.txt]
    puts "antenna violations  $violations"
    if {$violations == 0} {
        break
    }
    repair_antennas -jumper_only
    detailed_route {*}$route_args
}

write_db $::env(OUT)
