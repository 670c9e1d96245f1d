# ============================================================================
# report.tcl : placed timing at the slow and fast corners
# ============================================================================

# Functional mode, as sign-off times it
read_db $::env(IN)
source flow/open.tcl
read_sdc $::env(FLOW_SDC)
source $::env(KIT_RC)
set_routing_layers -signal $::env(PLACE_MIN_LAYER)-$::env(PLACE_MAX_LAYER)
estimate_parasitics -placement

# Setup at the slow corner; hold, with ideal clocks, at the fast one
set report $::env(BUILD)/reports/place_timing.txt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -corner ss -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
