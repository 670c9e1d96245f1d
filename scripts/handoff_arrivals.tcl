# ============================================================================
# handoff_arrivals.tcl : reference clock arrivals of one mode and corner
# ============================================================================

suppress_message STA 1212
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(IN)
read_spef $::env(SPEF)

# The mode's own SDC, as the flow and sign-off read it after the tree
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# ----------------------------------------------------------------------------
# Reference register of each clock
# ----------------------------------------------------------------------------

# at_mean_arrival names the register nearest the mean. OpenSTA adds its late
# arrival to a -max port delay and its early arrival to a -min one, at inputs
# and outputs alike.
set arrivals [open $::env(OUT) w]
puts $arrivals "clock\tpin\tearly_ps\tlate_ps\tmean_ps"
foreach clock [sta::all_clocks] {
    if {[$clock is_virtual]} {
        continue
    }
    set name [sta::get_name $clock]
    set words [at_mean_arrival $name]
    if {[llength $words] != 4} {
        error "$name: no register arrival, the clock tree is not propagated"
    }
    set pin [lindex $words 3]
    set vertex [lindex [$pin vertices] 0]
    set early [dict values [::clock_arrival::edges $vertex rise min]]
    set late [dict values [::clock_arrival::edges $vertex rise max]]
    if {[llength $early] != 1 || [llength $late] != 1} {
        error "$name: [get_full_name $pin] has no single rising arrival"
    }
    puts $arrivals [format "%s\t%s\t%.3f\t%.3f\t%.3f" $name [get_full_name $pin] \
        [sta::time_sta_ui [lindex $early 0]] [sta::time_sta_ui [lindex $late 0]] [mean_clock_arrival $name]]
}
close $arrivals

# ----------------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------------

# The written SDC must give every port these slacks again
set lines {}
foreach port [get_ports *] {
    lappend lines "[get_full_name $port]\t[get_property $port slack_max]\t[get_property $port slack_min]"
}
set slacks [open $::env(SLACKS) w]
puts $slacks [join [lsort -dictionary $lines] \n]
close $slacks
