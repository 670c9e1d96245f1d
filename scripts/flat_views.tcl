# ============================================================================
# flat_views.tcl : netlist and estimated parasitics of an unrouted top
# ============================================================================

read_db $::env(IN)

# Tap and fill cells have no Liberty view
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]]
                || [string match {DECAP*} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)

# Slow corner only: ASAP7 has one set of layer resistances and capacitances
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
foreach lib [concat $::env(KIT_LIBS_ss) $::env(KIT_MACRO_LIBS) $::env(BANK_LIB)] {
    read_liberty $lib
}

# Propagated clocks, so that the clock nets are estimated too. Before the
# tree is built, a clock is one long net per gate, and its delay here says
# nothing of the built tree.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source $::env(KIT_RC)

# Clock wires as the top's tree and repair stages estimate them, on M6.
# The platform's 51 ohm/um read the top's insertion about 70 ps high.
set_wire_rc -clock -layer M6

estimate_parasitics -placement -spef_file $::env(SPEF)
puts "flat_views: [llength [get_cells *]] cells, netlist $::env(NETLIST), estimated parasitics $::env(SPEF)"
