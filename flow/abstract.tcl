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

write_timing_model -library_name $::env(LEVEL)_$corner $::env(OUT)
if {[info exists ::env(LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
