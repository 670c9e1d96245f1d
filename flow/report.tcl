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

# Worst paths: start, end, cells between them and where the delay goes.
# Launch is the clock-to-output, macro access or input delay.
set file [open $::env(BUILD)/reports/place_paths.txt w]
puts $file [format "%8s %5s %7s %7s %7s  %s" slack cells launch buffers logic "startpoint -> endpoint"]
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    set points [get_property $path points]
    set launch [get_property [lindex $points 0] arrival]
    set end [get_property [lindex $points end] arrival]
    set cells 0
    set buffers 0.0
    set input $launch
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] ne "output"} {
            set input $arrival
            continue
        }
        incr cells
        if {[string match {BUF*} [get_property [get_cells -of_objects $pin] ref_name]]} {
            set buffers [expr {$buffers + $arrival - $input}]
        }
    }
    puts $file [format "%8.1f %5d %7.1f %7.1f %7.1f  %s -> %s" [get_property $path slack] $cells $launch \
        $buffers [expr {$end - $launch - $buffers}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $file
