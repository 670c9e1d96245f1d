# ============================================================================
# rpc_bank_power.tcl : taps and the VDD_BANK grid of the bank
# ============================================================================

read_db $::env(IN)

# Taps
# Rows are cut one halo around each macro, so no cell sits against one.
set halo $::env(MACRO_HALO)
tapcell \
    -distance $::env(PDN_TAP_DISTANCE) \
    -tapcell_master $::env(KIT_TAP) \
    -endcap_master $::env(KIT_TAP) \
    -halo_width_x $halo \
    -halo_width_y $halo

# Supply nets
set power $::env(PDN_POWER)
set ground $::env(PDN_GROUND)
add_global_connection -net $power -pin_pattern {^VDD$} -power
add_global_connection -net $ground -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power -ground $ground

# Standard cell grid
# M6 straps are the bank's supply pins, which the top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)

# Rows are cut one halo around each macro, so the rail of a row east of a
# data or check macro, whose pins are all on its west edge, is fed from
# the east only. Where the first strap east of such a row end lies over
# PDN_ROW_END_REACH um away, a strap pair stands at the row end itself: at
# 4.4 um a clock leaf buffer there set the bank's worst drop (run clean-2,
# 0.81%). The west edges keep the core straps' clearance: with straps
# moved within 0.3 to 1.5 um of them, global route read 16 ps worse
# setup, first at a data macro's write data (run clean-5).
set core_x [ord::dbu_to_microns [[ord::get_db_core] xMin]]
set pitch $::env(PDN_M5_PITCH)
set first [expr {$core_x + $::env(PDN_M5_OFFSET)}]
set row_end_straps 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni [list $::env(MACRO_DATA) $::env(MACRO_CHECK)]} {
        continue
    }
    set row_end [expr {[ord::dbu_to_microns [[$inst getBBox] xMax]] + $halo}]
    if {$row_end >= [ord::dbu_to_microns [[ord::get_db_core] xMax]] - $pitch} {
        continue
    }
    # Reach of the farther net: each net's first strap that overlaps the row
    set reach 0.0
    foreach net_offset {0.0 0.192} {
        set start [expr {$first + $net_offset}]
        set next [expr {$start + ceil(($row_end - 0.12 - $start) / $pitch) * $pitch}]
        set reach [expr {max($reach, $next - $row_end)}]
    }
    if {$reach > $::env(PDN_ROW_END_REACH)} {
        add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch \
            -offset [expr {$row_end + 0.1 - $core_x}] -number_of_straps 1
        incr row_end_straps
    }
}
puts "row end strap pairs  $row_end_straps"
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro grids
# The macros' supply pins are M4 bars, reached from the M5 straps above.
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells [list $::env(MACRO_DATA) $::env(MACRO_CHECK)] \
    -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid macros -layers {M4 M5}

# A tag macro is read on every access and is only 14.6 um wide, so the core
# straps give its bars two or three vias a net. Its own M5 straps, at a fifth
# of the core pitch, share its current among more of them. The grid keeps
# to the macro's outline: with the halo as well, pdngen stopped the core
# straps below the last row under the macro, whose top rail then had no via
# to M5 (1.05% on VSS against 0.62%).
define_pdn_grid -name tags -voltage_domains CORE -macro -cells $::env(MACRO_TAG) -halo {0 0 0 0}
add_pdn_stripe -grid tags -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_TAG_PITCH) -offset 0.3
add_pdn_connect -grid tags -layers {M4 M5}
add_pdn_connect -grid tags -layers {M5 M6}

pdngen

write_db $::env(OUT)
