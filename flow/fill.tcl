# ============================================================================
# fill.tcl : filler cells in every gap of the rows
# ============================================================================

read_db $::env(IN)
filler_placement $::env(KIT_FILL)
global_connect
check_placement -verbose
report_design_area
write_db $::env(OUT)
