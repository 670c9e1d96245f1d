# ============================================================================
# rpc_top_power.tcl : taps, supply grids and AXI4 output gates
# ============================================================================

read_db $::env(IN)

# Taps
set halo $::env(MACRO_HALO)
tapcell \
    -distance $::env(PDN_TAP_DISTANCE) \
    -tapcell_master $::env(KIT_TAP) \
    -endcap_master $::env(KIT_TAP) \
    -halo_width_x $halo \
    -halo_width_y $halo

# Supply nets
# The top's cells are on the always-on VDD, the banks on the switched
# VDD_BANK, and both share VSS.
set power $::env(PDN_POWER)
set bank_power $::env(PDN_BANK_POWER)
set ground $::env(PDN_GROUND)
add_global_connection -net $power -pin_pattern {^VDD$} -power
add_global_connection -net $bank_power -pin_pattern "^${bank_power}\$" -power
add_global_connection -net $ground -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power -ground $ground -secondary_power $bank_power

# Standard cell grid
# M5 and M6 feed the strips and the spine, and stop at the banks, whose
# abstracts block M1 to M6. M7 to M9 carry all three nets across the die.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 0.3 \
    -nets [list $power $ground]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset 0.5 \
    -nets [list $power $ground]

# M7 has two sets of the three nets at the same pitch, offset by half of it.
# The first set is where the bank's own sign-off is fed from, so it must stay.
foreach offset $::env(PDN_M7_OFFSETS) {
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.0 -pitch $::env(PDN_M7_PITCH) -offset $offset \
        -nets [list $power $ground $bank_power]
}

# M8 and M9 carry no signals, so their straps are as wide as the deck allows
# (2 um, M8.W.5 and M9.W.5) less a margin, with its wide-metal spacing.
set width $::env(PDN_UPPER_WIDTH)
set spacing $::env(PDN_UPPER_SPACING)
add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $::env(PDN_UPPER_PITCH) -offset 2.0 \
    -nets [list $power $ground $bank_power]
add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $::env(PDN_UPPER_PITCH) -offset 2.0 \
    -nets [list $power $ground $bank_power]

# Connections
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays between these layers break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Bank grid
# Each bank's M6 supply pins are reached from the M7 straps above it. The
# grid keeps to the bank's outline: with a halo, pdngen stopped the core's
# M5 straps short of the row next to the bank, whose rail then had no via
# over the whole bank width.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $::env(MACRO_BANK) -halo {0 0 0 0}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078

pdngen

# ----------------------------------------------------------------------------
# AXI4 output gates
# ----------------------------------------------------------------------------

# The gates of the valid and ready pins, the synchronizer that clears them
# and the cells between are fixed beside those pins before placement. The
# placer would otherwise leave the synchronizer near rst_n, 400 um away.
set block [ord::get_db_block]
set seeds {}
set pin_y {}
foreach port {m_axi_arvalid m_axi_awvalid m_axi_wvalid m_axi_rready m_axi_bready} {
    set bterm [$block findBTerm $port]
    set box [$bterm getBBox]
    lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach term [[$bterm getNet] getITerms] {
        if {[$term isOutputSignal] && [lsearch -exact $seeds [$term getInst]] < 0} {
            lappend seeds [$term getInst]
        }
    }
}
set gates $seeds
foreach name {u_axi_master.u_reset.stage1_q u_axi_master.u_reset.stage2_q} {
    lappend seeds [$block findInst $name]
}

# Cells on the way from the synchronizer to the gates, such as the test
# mode multiplexer
foreach term [[$block findInst u_axi_master.u_reset.stage2_q] getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
        continue
    }
    foreach load [[$term getNet] getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [$inst getMaster] eq "" || [[$inst getMaster] isSequential]
                || [lsearch -exact $seeds $inst] >= 0} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                foreach next [[$output getNet] getITerms] {
                    if {[lsearch -exact $gates [$next getInst]] >= 0 && [lsearch -exact $seeds $inst] < 0} {
                        lappend seeds $inst
                    }
                }
            }
        }
    }
}

# Rows nearest the pins, east end first, a site apart and clear of the taps
set target [expr {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y]}]
set core [$block getCoreArea]
set gap [ord::microns_to_dbu 1.08]
set rows [lsort -command [list apply {{target a b} {
    expr {abs([[$a getBBox] yMin] - $target) < abs([[$b getBBox] yMin] - $target) ? -1 : 1}
}} $target] [$block getRows]]
foreach inst $seeds {
    set width [[$inst getMaster] getWidth]
    set placed 0
    foreach row $rows {
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set x [expr {[$box xMax] - 2 * $gap - $width}]
        set x [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
        while {$x > [$box xMax] - [ord::microns_to_dbu 30] && !$placed} {
            set clear 1
            foreach other [$block getInsts] {
                if {[$other getPlacementStatus] eq "NONE" || [$other getPlacementStatus] eq "UNPLACED"} {
                    continue
                }
                set them [$other getBBox]
                if {[$them xMin] < $x + $width + $gap && $x - $gap < [$them xMax]
                        && [$them yMin] < [$box yMax] && [$box yMin] < [$them yMax]} {
                    set clear 0
                    set x [expr {[$box xMin] + ([$them xMin] - $gap - $width - [$box xMin]) / $site * $site}]
                    break
                }
            }
            if {$clear} {
                $inst setOrient [$row getOrient]
                $inst setLocation $x [$box yMin]
                $inst setPlacementStatus FIRM
                set placed 1
            }
        }
        if {$placed} {
            break
        }
    }
    puts [format "fixed beside the AXI4 pins  %-40s %s" [$inst getName] [[$inst getMaster] getName]]
}

write_db $::env(OUT)
