# ============================================================================
# floorplan.tcl : die, core rows and routing tracks
# ============================================================================

# Views and netlist
read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS)] {
    read_lef $lef
}
if {[info exists ::env(LEVEL_LEFS)]} {
    foreach lef $::env(LEVEL_LEFS) {
        read_lef $lef
    }
}
source flow/open.tcl
read_verilog $::env(IN)
link_design $::env(SYNTH_TOP)
read_sdc $::env(FLOW_SDC)

# Die and rows
if {[info exists ::env(FLOOR_UTILIZATION)]} {
    # Core sized from the synthesized cells and the macros
    initialize_floorplan \
        -utilization $::env(FLOOR_UTILIZATION) \
        -aspect_ratio $::env(FLOOR_ASPECT) \
        -core_space $::env(FLOOR_MARGIN) \
        -site $::env(KIT_SITE)
} else {
    # Die sized from the banks, the strips, the channels and the spine
    set bank [[ord::get_db] findMaster $::env(FLOOR_BANK)]
    set bank_width [ord::dbu_to_microns [$bank getWidth]]
    set bank_height [ord::dbu_to_microns [$bank getHeight]]
    set width [expr {$::env(FLOOR_WEST) + 4 * $bank_width + 3 * $::env(FLOOR_CHANNEL) + $::env(FLOOR_EAST)}]
    set height [expr {2 * $bank_height + $::env(FLOOR_SPINE) + 2 * $::env(FLOOR_MARGIN)}]
    set margin $::env(FLOOR_MARGIN)
    initialize_floorplan \
        -die_area [list 0 0 $width $height] \
        -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] \
        -site $::env(KIT_SITE)
}
source $::env(KIT_TRACKS)

# Tie cells
# Synthesis leaves one tie cell of each kind; give every load its own.
repair_tie_fanout -separation 2 [lindex [get_lib_pins */[lindex $::env(KIT_TIE_LO) 0]/[lindex $::env(KIT_TIE_LO) 1]] 0]
repair_tie_fanout -separation 2 [lindex [get_lib_pins */[lindex $::env(KIT_TIE_HI) 0]/[lindex $::env(KIT_TIE_HI) 1]] 0]

report_design_area
write_db $::env(OUT)
