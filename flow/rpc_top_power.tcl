# ============================================================================
# rpc_top_power.tcl : taps and the VDD, VDD_BANK and VSS grids of the top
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
set upper $::env(PDN_UPPER_PITCH)
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 0.3 \
    -nets [list $power $ground]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset 0.5 \
    -nets [list $power $ground]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.0 -pitch [expr {$upper / 2.0}] -offset 1.0 \
    -nets [list $power $ground $bank_power]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.0 -pitch $upper -offset 2.0 \
    -nets [list $power $ground $bank_power]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 4.0 -pitch $upper -offset 2.0 \
    -nets [list $power $ground $bank_power]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays between these layers break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Bank grid
# Each bank's M6 supply pins are reached from the M7 straps above it.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $::env(MACRO_BANK) \
    -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078

pdngen

write_db $::env(OUT)
