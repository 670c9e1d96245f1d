# ============================================================================
# port_registers.tcl : output port registers moved beside their pins
# ============================================================================

set block [ord::get_db_block]
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 1.0]
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    set wanted 0
    foreach pattern $::env(PLACE_PORT_REGISTERS) {
        if {[string match $pattern [$bterm getName]]} {
            set wanted 1
            break
        }
    }
    if {!$wanted} {
        continue
    }

    # Back from the pin through single-input cells to a register
    set net [$bterm getNet]
    set chain {}
    set register ""
    for {set depth 0} {$depth < 4} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            set register $inst
            break
        }
        set inputs {}
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} {
                lappend inputs $term
            }
        }
        if {[llength $inputs] != 1} {
            break
        }
        lappend chain $inst
        set net [[lindex $inputs 0] getNet]
    }
    if {$register eq ""} {
        continue
    }

    # Just inside the core, level with the pin
    set box [$bterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMax] <= [$core xMin]} {
        set x [expr {[$core xMin] + $inset}]
    } elseif {[$box xMin] >= [$core xMax]} {
        set x [expr {[$core xMax] - $inset - [[$register getMaster] getWidth]}]
    } else {
        continue
    }
    foreach inst [concat [list $register] $chain] {
        $inst setLocation $x $y
    }
    incr moved
}
puts "port registers moved beside their pins  $moved"
