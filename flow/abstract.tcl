# ============================================================================
# abstract.tcl : Liberty view of a level at one corner, and its LEF
# ============================================================================

# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output and hide hold misses at the top.
read_db $::env(IN)
set corner $::env(CORNER)
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
foreach lib [concat $::env(KIT_LIBS_$corner) $::env(KIT_MACRO_LIBS)] {
    read_liberty $lib
}

# The timing model would count a driving cell into every arc.
set ::abstract_view 1
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
} else {
    read_sdc $::env(FLOW_SDC)
    source $::env(KIT_RC)
    set_routing_layers -signal $::env(PLACE_MIN_LAYER)-$::env(PLACE_MAX_LAYER)
    estimate_parasitics -placement
}

# The view has no index over the clock pin's transition, so its clock
# latencies are found at the slew that the top gives that pin.
if {[info exists ::env(ABSTRACT_CLOCK_SLEW_$corner)]} {
    set_input_transition $::env(ABSTRACT_CLOCK_SLEW_$corner) [get_ports $::env(ABSTRACT_CLOCK)]
}

# Required time at each data input, worst over its checks
proc input_requireds {ports} {
    sta::worst_slack_cmd max
    sta::find_requireds
    set found {}
    foreach port $ports {
        set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
        foreach side {max min} {
            foreach edge {rise fall} {
                set worst {}
                set paths [$vertex path_iterator $edge $side]
                while {[$paths has_next]} {
                    set required [[$paths next] required]
                    if {abs($required) > 1e-6} {
                        continue
                    }
                    if {$worst eq ""} {
                        set worst $required
                    } else {
                        set worst [expr {$side eq "max" ? min($worst, $required) : max($worst, $required)}]
                    }
                }
                $paths finish
                if {$worst ne ""} {
                    dict set found [get_full_name $port] $side $edge $worst
                }
            }
        }
    }
    return $found
}

# write_timing_model gives each constraint at one input transition, the
# session's. A view is written at each of ABSTRACT_SLEWS on every data
# input, and flow/liberty_slews.py makes their setup, hold, recovery and
# removal figures tables over the constrained pin's transition.
# write_timing_model also sets the SDC's derates aside, which left the bank's
# own paths 5% short at the top (run top-9l). Each input's required times
# are found with the derates and without, and flow/liberty_slews.py adds
# their difference to its setup and hold figures.
set inputs [all_inputs -no_clocks]
set views {}
set derated [dict create]
foreach slew $::env(ABSTRACT_SLEWS) {
    set_input_transition $slew $inputs
    dict set derated $slew [input_requireds $inputs]
    set view $::env(OUT).slew$slew
    write_timing_model -library_name $::env(LEVEL)_$corner $view
    lappend views $slew=$view
}

unset_timing_derate
set derates [open $::env(OUT).derates w]
foreach slew $::env(ABSTRACT_SLEWS) {
    set_input_transition $slew $inputs
    dict for {port sides} [input_requireds $inputs] {
        foreach edge {rise fall} {
            set setup 0.0
            set hold 0.0
            if {[dict exists $sides max $edge] && [dict exists $derated $slew $port max $edge]} {
                set setup [expr {([dict get $sides max $edge] - [dict get $derated $slew $port max $edge]) * 1e12}]
            }
            if {[dict exists $sides min $edge] && [dict exists $derated $slew $port min $edge]} {
                set hold [expr {([dict get $derated $slew $port min $edge] - [dict get $sides min $edge]) * 1e12}]
            }
            puts $derates [format "%s %s %s %.5f %.5f" $port $edge $slew $setup $hold]
        }
    }
}
close $derates

# The view holds the clock pin's load at the late analysis only
sta::redirect_string_begin
report_net -digits 5 [get_full_name [get_nets $::env(ABSTRACT_CLOCK)]]
set clock_net [sta::redirect_string_end]
if {![regexp {Total capacitance: ([0-9.]+)} $clock_net -> clock_early]} {
    error "no load of the clock net $::env(ABSTRACT_CLOCK) in: $clock_net"
}

exec python3 flow/liberty_slews.py $::env(OUT) $::env(OUT).derates $::env(ABSTRACT_CLOCK)=$clock_early \
    {*}$views >@ stdout 2>@ stderr
foreach view $views {
    file delete [lindex [split $view =] 1]
}
if {[info exists ::env(LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
