# ============================================================================
# clocks.tcl : insertion delay, skew and clock pin slew at one corner
# ============================================================================

# One corner a session, so that every latency and slew is that corner's
read_db $::env(IN)
set corner $::env(CORNER)
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
foreach lib [concat $::env(KIT_LIBS_$corner) $::env(KIT_MACRO_LIBS)] {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(KIT_RC)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -signal $::env(PLACE_MIN_LAYER)-$::env(PLACE_MAX_LAYER) \
    -clock $::env(CTS_MIN_LAYER)-$::env(PLACE_MAX_LAYER)
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} elseif {[info exists ::env(GLOBAL_ROUTED)]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Register latencies as sign-off measures them, from the SDC's own helper
set clock $::env(CTS_CLOCK_PORT)
lassign [::clock_arrival::measure $clock] name pins means
set latencies {}
dict for {pin corners} $pins {
    lappend latencies [list [lindex [dict values $corners] 0] [get_full_name $pin]]
}
set latencies [lsort -real -index 0 $latencies]
set least [lindex $latencies 0]
set most [lindex $latencies end]
set mean [lindex [dict values $means] 0]

# Arrival at the clock pin's loads, which the driving cell of the SDC and
# the pin's own wire set
set pin_arrival 1.0
foreach pin [get_pins -of_objects [get_nets $clock] -filter "direction == input"] {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $arrival $name]} {
        set pin_arrival [expr {min($pin_arrival, [lindex [dict values [dict get $arrival $name]] 0])}]
    }
}

# Macro clock pins, rising edge
set macro_latencies {}
foreach pin [get_pins -of_objects [get_cells -filter "is_memory || is_macro" *] -filter "name == clk"] {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $arrival $name]} {
        lappend macro_latencies [list [lindex [dict values [dict get $arrival $name]] 0] [get_full_name $pin]]
    }
}
set macro_latencies [lsort -real -index 0 $macro_latencies]

# Slew at every pin of the tree: clock pins of registers, gates and macros,
# and the inputs of the tree's buffers
set slews {}
set nets [get_nets $clock]
while {[llength $nets] > 0} {
    set onward {}
    foreach pin [get_pins -of_objects $nets -filter "direction == input"] {
        set vertex [lindex [$pin vertices] 0]
        set slew [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
        lappend slews [list $slew [get_full_name $pin]]
        set cell [get_cells -of_objects $pin]
        if {[string match {BUF*} [get_property $cell ref_name]] || [string match {*INV*} [get_property $cell ref_name]]
                || [string match {ICG*} [get_property $cell ref_name]] && [get_property $pin lib_pin_name] eq "CLK"} {
            lappend onward {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
    }
    set nets $onward
}
set slews [lsort -real -decreasing -index 0 $slews]
set limit [expr {$::env(CTS_MAX_SLEW_PS) * 1e-12}]
set over 0
set sinks_over 0
set sinks 0
foreach entry $slews {
    set sink [expr {[get_property [get_cells -of_objects [get_pins [lindex $entry 1]]] is_buffer] == 0
        && ![string match ICG* [get_property [get_cells -of_objects [get_pins [lindex $entry 1]]] ref_name]]}]
    incr sinks $sink
    if {[lindex $entry 0] > $limit} {
        incr over
        incr sinks_over $sink
    }
}

set file [open $::env(OUT) w]
puts $file "corner $corner, clock $name, [llength $latencies] registers, [llength $macro_latencies] macros"
puts $file [format "%-26s %8.1f ps  %s" "least register latency" [expr {[lindex $least 0] * 1e12}] [lindex $least 1]]
puts $file [format "%-26s %8.1f ps" "mean register latency" [expr {$mean * 1e12}]]
puts $file [format "%-26s %8.1f ps  %s" "greatest register latency" [expr {[lindex $most 0] * 1e12}] [lindex $most 1]]
puts $file [format "%-26s %8.1f ps" "arrival at the clock pin" [expr {$pin_arrival * 1e12}]]
puts $file [format "%-26s %8.1f ps" "mean, from the clock pin" [expr {($mean - $pin_arrival) * 1e12}]]
puts $file [format "%-26s %8.1f ps" "greatest, from the pin" [expr {([lindex $most 0] - $pin_arrival) * 1e12}]]
puts $file [format "%-26s %8.1f ps" "register skew" [expr {([lindex $most 0] - [lindex $least 0]) * 1e12}]]
if {[llength $macro_latencies] > 0} {
    puts $file [format "%-26s %8.1f ps  %s" "least macro latency" [expr {[lindex $macro_latencies 0 0] * 1e12}] [lindex $macro_latencies 0 1]]
    puts $file [format "%-26s %8.1f ps  %s" "greatest macro latency" [expr {[lindex $macro_latencies end 0] * 1e12}] [lindex $macro_latencies end 1]]
}
puts $file [format "%-26s %8.1f ps  %s" "greatest clock pin slew" [expr {[lindex $slews 0 0] * 1e12}] [lindex $slews 0 1]]
puts $file [format "%-26s %8d of %d, limit %s ps" "tree pins over the limit" $over [llength $slews] $::env(CTS_MAX_SLEW_PS)]
puts $file [format "%-26s %8d of %d" "clock pins over the limit" $sinks_over $sinks]
puts $file ""
puts $file "Latency distribution (ps)"
set step 10e-12
set bins {}
foreach entry $latencies {
    dict incr bins [expr {int(floor([lindex $entry 0] / $step))}]
}
foreach bin [lsort -integer [dict keys $bins]] {
    puts $file [format "  %5.0f to %5.0f  %6d" [expr {$bin * 10.0}] [expr {$bin * 10.0 + 10}] [dict get $bins $bin]]
}
puts $file ""
puts $file "Worst slews (ps)"
foreach entry [lrange $slews 0 9] {
    puts $file [format "  %7.1f  %s" [expr {[lindex $entry 0] * 1e12}] [lindex $entry 1]]
}
close $file
puts [exec cat $::env(OUT)]
