# ============================================================================
# rpc_top_pull.tcl : request multiplexers to their bank's pins
# ============================================================================
#
# Sourced by rpc_top_place.tcl on the globally placed top, before repair.
# Each bank's request word is a four-way multiplexer of the port buses under
# the arbiter's select register. Wirelength alone puts every column's
# multiplexers next to the port registers at the west end of the spine
# (run top-9e2: banks 1 to 3 and 5 to 7 between x = 166 and 215 um), so
# that 1,344 multiplexer outputs cross up to 320 um of spine to their bank
# pins behind a select net of 168 loads. This step finds, for each bank,
# the logic cells that drive its request pins within PULL_DEPTH levels
# (buffers count as none) and serve that bank alone, and moves them to their
# pins at the bank's spine edge: one long net per bus bit and per select bit then crosses the spine,
# and repair buffers it, instead of one per multiplexer output.

set pull_block [ord::get_db_block]
set pull_dbu   [$pull_block getDbUnitsPerMicron]

proc pull_is_stop {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    set name [$master getName]
    foreach prefix {DFF SDF DHL DLL ICG TIE ASYNC} {
        if {[string match "${prefix}*" $name]} { return 1 }
    }
    return 0
}

# Buffers that global placement's repair strung along a long output count
# as no level: the walk goes through them.
proc pull_is_buffer {inst} {
    return [string match {BUF*} [[$inst getMaster] getName]]
}

proc pull_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Cells behind each bank's request pins, with the depth where first met
# and the pin position they lead to
set pull_banks {}
foreach inst [$pull_block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(LEVEL_BLOCK)} { lappend pull_banks $inst }
}
array set pull_owner {}
array set pull_target {}
foreach bank $pull_banks {
    set bname [$bank getName]
    set bbox  [$bank getBBox]
    set mid_y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    set pins 0
    foreach iterm [$bank getITerms] {
        if {![string match req_* [[$iterm getMTerm] getName]]} { continue }
        if {![$iterm isInputSignal]} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq ""} { continue }
        set pin [$iterm getBBox]
        set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
        # Pins on the bank's upper edge face the spine above it
        set side [expr {$py > $mid_y ? 1 : -1}]
        incr pins
        set front [list $net]
        for {set depth 1} {$depth <= $::env(PULL_DEPTH) && [llength $front]} {incr depth} {
            set next {}
            foreach n $front {
                set drv [pull_driver $n]
                if {$drv eq "" || [pull_is_stop $drv]} { continue }
                # Through buffers to the logic cell, each buffer kept with it
                set hops 0
                while {[pull_is_buffer $drv] && $hops < 32} {
                    set key [$drv getName]
                    if {![info exists pull_owner($key)]} {
                        set pull_owner($key) [list $bname]
                        set pull_target($key) [list $drv $depth $px $py $side 1]
                    } elseif {[lsearch -exact $pull_owner($key) $bname] < 0} {
                        lappend pull_owner($key) $bname
                    }
                    set in ""
                    foreach it [$drv getITerms] {
                        if {[$it isInputSignal]} { set in [$it getNet] }
                    }
                    if {$in eq "" || $in eq "NULL"} { set drv ""; break }
                    set drv [pull_driver $in]
                    if {$drv eq "" || [pull_is_stop $drv]} { set drv ""; break }
                    incr hops
                }
                if {$drv eq ""} { continue }
                set key [$drv getName]
                if {![info exists pull_owner($key)]} {
                    set pull_owner($key) [list $bname]
                    set pull_target($key) [list $drv $depth $px $py $side 1]
                } else {
                    if {[lsearch -exact $pull_owner($key) $bname] < 0} {
                        lappend pull_owner($key) $bname
                    }
                    lassign $pull_target($key) i d x y s c
                    set pull_target($key) [list $i [expr {min($d, $depth)}] \
                        [expr {$x + $px}] [expr {$y + $py}] $s [expr {$c + 1}]]
                }
                foreach it [$drv getITerms] {
                    if {[$it isInputSignal] && [$it getNet] ne "NULL" && [$it getNet] ne ""} {
                        lappend next [$it getNet]
                    }
                }
            }
            set front $next
        }
    }
    puts [format "pull: %s, %d request pins" $bname $pins]
}

# A cell moves only if each load of its output is a request pin of its bank
# or another cell that moves with it: a select bit's OR that also feeds the
# quiet-port term of the sequencer stays (run top-9h's first placement moved
# it, and the sequencer's paths lost 140 ps).
array set pull_moving {}
foreach key [array names pull_owner] {
    if {[llength $pull_owner($key)] == 1} { set pull_moving($key) [lindex $pull_owner($key) 0] }
}
set pull_changed 1
array set pull_kept {}
while {$pull_changed} {
    set pull_changed 0
    foreach key [array names pull_moving] {
        set bname $pull_moving($key)
        set inst [lindex $pull_target($key) 0]
        set ok 1
        foreach it [$inst getITerms] {
            if {![$it isOutputSignal]} { continue }
            set net [$it getNet]
            if {$net eq "" || $net eq "NULL"} { continue }
            if {[llength [$net getBTerms]] > 0} { set ok 0; break }
            foreach load [$net getITerms] {
                if {$load eq $it} { continue }
                set li [$load getInst]
                set ln [$li getName]
                if {$ln eq $bname} {
                    if {[string match req_* [[$load getMTerm] getName]]} { continue }
                    set ok 0; break
                }
                if {[info exists pull_moving($ln)] && $pull_moving($ln) eq $bname} { continue }
                set ok 0; break
            }
        }
        if {!$ok} {
            unset pull_moving($key)
            incr pull_kept($bname)
            set pull_changed 1
        }
    }
}

# Move the cells that serve one bank alone; leave shared ones where they
# are. Depth d sits d um from the bank's edge, at the mean x of its pins.
array set pull_moved {}
array set pull_shared {}
foreach key [array names pull_owner] {
    set owners $pull_owner($key)
    if {[llength $owners] != 1} {
        incr pull_shared([llength $owners])
        continue
    }
    if {![info exists pull_moving($key)]} { continue }
    lassign $pull_target($key) inst depth sx sy side count
    set x [expr {int($sx / $count)}]
    set y [expr {int($sy / $count) + $side * $depth * $pull_dbu}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr pull_moved([lindex $owners 0])
}
foreach bank $pull_banks {
    set bname [$bank getName]
    puts [format "pull: %s, %d cells moved to its pins, %d kept for loads elsewhere" $bname \
        [expr {[info exists pull_moved($bname)] ? $pull_moved($bname) : 0}] \
        [expr {[info exists pull_kept($bname)] ? $pull_kept($bname) : 0}]]
}
foreach n [lsort -integer [array names pull_shared]] {
    puts [format "pull: %d cells serve %d banks, left in place" $pull_shared($n) $n]
}
