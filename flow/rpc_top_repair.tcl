# ============================================================================
# rpc_top_repair.tcl : timing repair of the top after the clock tree
# ============================================================================

# As flow/repair.tcl, but hold repair may also take the kit's delay cells
# (REPAIR_HOLD_CELLS), which the platform's xp pattern bars elsewhere.

# The SDC is read again with the tree built, so that the port delays count
# from the registers' mean clock arrival.
read_db $::env(IN)
source flow/open.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/test_pins.tcl
source $::env(KIT_RC)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -signal $::env(PLACE_MIN_LAYER)-$::env(PLACE_MAX_LAYER) \
    -clock $::env(CTS_MIN_LAYER)-$::env(PLACE_MAX_LAYER)
set_dont_use $::env(KIT_DONT_USE)
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Setup at the slow corner, then hold at the fast one
set design_args {}
if {[info exists ::env(REPAIR_SLEW_MARGIN)]} {
    set design_args [list -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_SLEW_MARGIN)]
}
repair_design {*}$design_args
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN)
unset_dont_use $::env(REPAIR_HOLD_CELLS)
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) \
    -max_buffer_percent $::env(REPAIR_HOLD_BUFFERS)

# Legal rows
global_connect
detailed_placement
check_placement -verbose

# Read before the mirroring step below
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

write_db $::env(OUT)

# Mirroring in a session of its own (flow/mirror.tcl), on the database
# just written
set mirror_log $::env(BUILD)/logs/[file rootname [file tail $::env(OUT)]]_mirror.log
exec env IN=$::env(OUT) OUT=$::env(OUT) openroad -no_init -no_splash -threads 1 -exit \
    flow/mirror.tcl >& $mirror_log
puts [exec cat $mirror_log]

# Hold in shift mode
# scan_clk clocks the core's and the ring's registers together there, and
# paths between the two trees are live in every capture cycle, which the
# session above times as two clocks. A session of its own repairs hold on
# the shift SDC; the global route stage times functional setup again.
if {[info exists ::env(REPAIR_SHIFT_SDC)]} {
    exec env IN=$::env(OUT) OUT=$::env(OUT) openroad -no_init -no_splash -threads $::env(FLOW_THREADS) \
        -exit flow/rpc_top_shift_hold.tcl >& $::env(BUILD)/logs/4_2_shift_hold.log
    puts [exec grep -E {^shift} $::env(BUILD)/logs/4_2_shift_hold.log]
}
