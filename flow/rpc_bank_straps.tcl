# ============================================================================
# rpc_bank_straps.tcl : core straps carried up to each tag macro's halo
# ============================================================================

# pdngen stops the core M5 straps at the last M6 strap below a tag macro's
# grid, and the tag grid reaches no rail. The top rail of the last row below
# each tag macro then hangs on its M1 and M2 rails alone, which put 7 mV on
# VSS beside the most loaded macros of the bank. Each such strap is carried
# up to the rails above its end, with the via stack that it has on every
# other rail.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set reach [expr {round(3.0 * $dbu)}]
set cover [expr {round(0.06 * $dbu)}]
set m2 [$tech findLayer M2]
set m5 [$tech findLayer M5]

set margin [expr {round(1.5 * $dbu)}]
set ::report $::env(BUILD)/reports/straps_drc.rpt
proc drc_markers {area} {
    drt::check_drc -box $area -output_file $::report
    return [regexp -all -line {^violation type} [exec cat $::report]]
}

set extended 0
set stacks 0
set taken_back 0
foreach name [list $::env(PDN_POWER) $::env(PDN_GROUND)] {
    set net [$block findNet $name]
    set straps {}
    set rails {}
    set vias {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                lappend vias $box
            } elseif {[$box getTechLayer] eq $m5} {
                lappend straps [list $wire $box]
            } elseif {[$box getTechLayer] eq $m2} {
                lappend rails $box
            }
        }
    }

    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(MACRO_TAG)} {
            continue
        }
        set bbox [$inst getBBox]
        set left [expr {[$bbox xMin] - $halo}]
        set right [expr {[$bbox xMax] + $halo}]
        set top [expr {[$bbox yMin] - $halo}]

        foreach strap $straps {
            lassign $strap wire box
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set end [$box yMax]
            if {$x <= $left || $x >= $right || $end >= $top || $end < $top - $reach} {
                continue
            }

            # Via stack of this strap on the rail below its end
            set stack {}
            set below -1
            foreach via $vias {
                set vx [expr {([$via xMin] + [$via xMax]) / 2}]
                set vy [expr {([$via yMin] + [$via yMax]) / 2}]
                if {$vx != $x || $vy >= $end || [$via getBlockVia] eq "NULL"} {
                    continue
                }
                if {![string match VIA2* [[$via getBlockVia] getName]]} {
                    continue
                }
                if {$vy > $below} {
                    set below $vy
                }
            }
            foreach via $vias {
                set vx [expr {([$via xMin] + [$via xMax]) / 2}]
                set vy [expr {([$via yMin] + [$via yMax]) / 2}]
                if {$vx == $x && $vy == $below && [$via getBlockVia] ne "NULL"
                    && [[$via getBlockVia] getName] ne "" && ![string match via5* [[$via getBlockVia] getName]]} {
                    lappend stack [$via getBlockVia]
                }
            }
            if {$below < 0 || [llength $stack] == 0} {
                continue
            }

            # Rails of the net between the strap's end and the halo
            set joined {}
            foreach rail $rails {
                set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
                if {$y > $end && $y <= $top && [$rail xMin] <= $x && [$rail xMax] >= $x} {
                    lappend joined $y
                }
            }
            if {[llength $joined] == 0} {
                continue
            }

            # Carry the strap up to the last of them, with a stack on each.
            # A patch that breaks a rule beside the routed wires is taken
            # back, so that the router need not run again.
            set last [tcl::mathfunc::max {*}$joined]
            set area [list [expr {$x - $margin}] [expr {$end - $margin}] \
                          [expr {$x + $margin}] [expr {$last + $margin}]]
            set markers [drc_markers $area]
            set patch [list [odb::dbSBox_create $wire $m5 [$box xMin] $end [$box xMax] [expr {$last + $cover}] STRIPE]]
            foreach y $joined {
                foreach via $stack {
                    lappend patch [odb::dbSBox_create $wire $via $x $y STRIPE]
                }
            }
            if {[drc_markers $area] > $markers} {
                foreach shape $patch {
                    odb::dbSBox_destroy $shape
                }
                incr taken_back
                continue
            }
            incr extended
            incr stacks [llength $joined]
        }
    }
}
puts "straps carried to the tag rows  $extended, rails joined  $stacks, taken back  $taken_back"
