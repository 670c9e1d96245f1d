# ============================================================================
# handoff_sdc_check.tcl : a handed-off SDC read on the final netlist
# ============================================================================

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)

# Only what OpenSTA prints between the two markers is judged
puts "HANDOFF SDC READ BEGIN"
if {[catch {read_sdc $::env(SDC)} message]} {
    puts "HANDOFF SDC READ ERROR $message"
    exit 1
}
puts "HANDOFF SDC READ END"

# Port slacks, to compare with those of the source SDC. A port that starts
# or ends no path (an unread input, a pin held by case analysis) shows INF
# with a reference pin and its own arrival without one, so it is marked.
set source [dict create]
set file [open $::env(SOURCE_SLACKS)]
foreach line [split [read $file] \n] {
    if {$line ne ""} {
        dict set source [lindex [split $line \t] 0] [lrange [split $line \t] 1 2]
    }
}
close $file

set lines {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set slacks [list [get_property $port slack_max] [get_property $port slack_min]]
    set line "$name\t[join $slacks \t]"
    if {[dict exists $source $name] && "INF" in [dict get $source $name] && "INF" ni $slacks} {
        set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        if {![llength [find_timing_paths $side $port -path_delay min_max]]} {
            append line "\tno path"
        }
    }
    lappend lines $line
}
set slacks [open $::env(SLACKS) w]
puts $slacks [join [lsort -dictionary $lines] \n]
close $slacks
