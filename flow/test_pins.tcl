# ============================================================================
# test_pins.tcl : frees the test pins for the flow's own timing
# ============================================================================

# The flow times both modes in one session: its test pins are left free, so
# that repair buffers the scan enable's tree and shift paths stay timed. The
# sign-off modes hold them by case analysis.
foreach port $::env(LEVEL_TEST_PINS) {
    unset_case_analysis [get_ports $port]
}
