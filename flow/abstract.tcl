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

# write_timing_model gives each constraint at one input transition, the
# session's. A view is written at each of ABSTRACT_SLEWS on every data
# input, and flow/liberty_slews.py makes their setup, hold, recovery and
# removal figures tables over the constrained pin's transition.
set inputs [all_inputs -no_clocks]
set views {}
foreach slew $::env(ABSTRACT_SLEWS) {
    set_input_transition $slew $inputs
    set view $::env(OUT).slew$slew
    write_timing_model -library_name $::env(LEVEL)_$corner $view
    lappend views $slew=$view
}
exec python3 flow/liberty_slews.py $::env(OUT) {*}$views >@ stdout 2>@ stderr
foreach view $views {
    file delete [lindex [split $view =] 1]
}
if {[info exists ::env(LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
