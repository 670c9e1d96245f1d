# ============================================================================
# open.tcl : corners and Liberty views of a session
# ============================================================================

# The kit's Liberty puts timing groups on some output pins, and its fast RVT
# XNOR and XOR cells have arcs that the slow ones lack; OpenSTA ignores both.
suppress_message STA 1212
suppress_message STA 1111

# Slow corner for setup, fast corner for hold
define_corners ss ff
foreach corner {ss ff} {
    foreach lib $::env(KIT_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
    if {[info exists ::env(LEVEL_LIBS_$corner)]} {
        foreach lib $::env(LEVEL_LIBS_$corner) {
            read_liberty -corner $corner $lib
        }
    }
}

# The fakeram views are typical only, so one library serves both corners.
suppress_message STA 1140
foreach corner {ss ff} {
    foreach lib $::env(KIT_MACRO_LIBS) {
        read_liberty -corner $corner $lib
    }
}
