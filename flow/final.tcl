# ============================================================================
# final.tcl : final database, DEF, netlist, parasitics and timing
# ============================================================================

read_db $::env(IN)
source flow/open.tcl
global_connect

set final $::env(BUILD)/6_final
write_db $final.odb
write_def $final.def

# The netlist leaves out the cells without logic
set physical {}
foreach master [concat $::env(KIT_FILL) $::env(KIT_TAP)] {
    lappend physical $master
}
write_verilog -remove_cells $physical $final.v

# Extracted parasitics, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_RCX)
write_spef $final.spef
foreach corner {ss ff} {
    read_spef -corner $corner $final.spef
}

# The SDC comes after the parasitics, so that its port delays count from
# the extracted mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Timing in functional mode, as sign-off holds the test pins
set report $::env(BUILD)/reports/final_timing.txt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -corner ff -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -corner ss -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -corner ff -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
puts [exec head -3 $report]
