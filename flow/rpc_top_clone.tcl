# ============================================================================
# rpc_top_clone.tcl : copies of the registers with the widest fanout
# ============================================================================
#
# Sourced by rpc_top_place.tcl on the globally placed top, before repair.
# Each bit of a bank's select register gates one port's 168 bus bits into
# that bank's request word. In run top-9e2 the worst path left the select
# register of bank 3 through three buffers to its 168 multiplexer cells
# (206 ps) before the wire to the bank. Each register that CLONE_REGISTERS
# matches whose output reaches more than CLONE_LOADS cells, once the
# buffers that global placement put on it are taken out, gets copies: its
# loads are cut by position into groups of at most CLONE_LOADS, each copy
# takes the same clock, data and scan enable and drives one group from the
# group's centre, and repair then buffers each group alone. Sign-off's
# equivalence checks pair cloned registers with the RTL's one; the scan
# input of a copy loops back to its own output, as after the scan stage, and
# the stitch step puts every copy in a chain.

set clone_block [ord::get_db_block]

proc clone_is_buffer {inst} {
    return [string match {BUF*} [[$inst getMaster] getName]]
}

proc clone_output {inst} {
    foreach it [$inst getITerms] {
        if {[$it isOutputSignal] && [$it getNet] ne "NULL" && [$it getNet] ne ""} {
            return $it
        }
    }
    return ""
}

# Buffers in the fanout tree of a net
proc clone_buffers {net} {
    set found {}
    foreach it [$net getITerms] {
        if {![$it isInputSignal]} { continue }
        set inst [$it getInst]
        if {![clone_is_buffer $inst]} { continue }
        lappend found [$inst getName]
        set out [clone_output $inst]
        if {$out ne ""} {
            lappend found {*}[clone_buffers [$out getNet]]
        }
    }
    return $found
}

# Loads of a net as {iterm x y}, the register's own scan loop left out
proc clone_loads {net self} {
    set loads {}
    foreach it [$net getITerms] {
        if {![$it isInputSignal]} { continue }
        if {[$it getInst] eq $self} { continue }
        lassign [[$it getInst] getLocation] x y
        lappend loads [list $it $x $y]
    }
    return $loads
}

# Cut a list of loads at the median of its wider spread until each part
# has at most LIMIT loads
proc clone_cut {loads limit} {
    if {[llength $loads] <= $limit} { return [list $loads] }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$spread_x >= $spread_y ? 1 : 2}]
    set sorted [lsort -integer -index $index $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [clone_cut [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [clone_cut [lrange $sorted $half end] $limit]]
}

proc clone_centre {loads} {
    set sx 0
    set sy 0
    foreach load $loads {
        set sx [expr {$sx + [lindex $load 1]}]
        set sy [expr {$sy + [lindex $load 2]}]
    }
    set n [llength $loads]
    return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# CLONE_REGISTERS is a regular expression on the register's name as the
# RTL spells it (brackets unescaped)
set clone_registers {}
foreach inst [$clone_block getInsts] {
    if {![[$inst getMaster] isSequential]} { continue }
    if {[regexp -- $::env(CLONE_REGISTERS) [string map {\\ {}} [$inst getName]]]} {
        lappend clone_registers $inst
    }
}
if {![llength $clone_registers]} {
    error "no register matches CLONE_REGISTERS ($::env(CLONE_REGISTERS))"
}

# The buffers first, in one call: remove_buffers strips every buffer of the
# design when it is given no name
set clone_strip {}
foreach inst $clone_registers {
    set out [clone_output $inst]
    if {$out ne ""} { lappend clone_strip {*}[clone_buffers [$out getNet]] }
}
if {[llength $clone_strip]} {
    remove_buffers {*}[lsort -unique $clone_strip]
}
puts [format "clone: %d registers, %d buffers taken off their outputs" \
    [llength $clone_registers] [llength [lsort -unique $clone_strip]]]

# Setup slack at a load's input pin, on the placement estimate
proc clone_slack {it} {
    set pin [get_pins -quiet "[[$it getInst] getName]/[[$it getMTerm] getName]"]
    if {$pin eq ""} {
        error "clone: no timing pin for [[$it getInst] getName]/[[$it getMTerm] getName]"
    }
    set slack [get_property $pin slack_max]
    return [expr {$slack eq "" ? 1e6 : $slack}]
}

# The register itself keeps its CLONE_KEEP loads of least setup slack, and
# the copies take every other load. In run clean-11 the copies kept 130 to
# 417 ps of setup at their outputs, while the select registers themselves,
# which kept the group of 48 multiplexer cells nearest them besides the
# gates to their banks' valid and port pins, kept 6 to 35 ps: squeezed
# between a request port and a bank pin, they missed setup at their inputs
# by up to 41.6 ps at sign-off, and no useful skew could help them.
if {[info exists ::env(CLONE_KEEP)]} {
    estimate_parasitics -placement
}

set clone_count 0
foreach inst $clone_registers {
    set out [clone_output $inst]
    if {$out eq ""} { continue }
    set net [$out getNet]
    set loads [clone_loads $net $inst]
    if {[llength $loads] <= $::env(CLONE_LOADS)} { continue }

    if {[info exists ::env(CLONE_KEEP)]} {
        set ranked [lsort -real -index 3 [lmap load $loads {list {*}$load [clone_slack [lindex $load 0]]}]]
        set kept [lrange $ranked 0 [expr {$::env(CLONE_KEEP) - 1}]]
        set rest [lmap load [lrange $ranked $::env(CLONE_KEEP) end] {lrange $load 0 2}]
        set groups [concat [list [lmap load $kept {lrange $load 0 2}]] [clone_cut $rest $::env(CLONE_LOADS)]]
        set keep 0
        puts [format "clone: %s keeps %d loads of %.1f to %.1f ps" [$inst getName] [llength $kept] \
            [lindex $kept 0 3] [lindex $kept end 3]]
    } else {
        set groups [clone_cut $loads $::env(CLONE_LOADS)]

        # The register keeps the group nearest to it
        lassign [$inst getLocation] rx ry
        set keep 0
        set best ""
        for {set g 0} {$g < [llength $groups]} {incr g} {
            lassign [clone_centre [lindex $groups $g]] cx cy
            set d [expr {abs($cx - $rx) + abs($cy - $ry)}]
            if {$best eq "" || $d < $best} { set best $d; set keep $g }
        }
    }

    set master [$inst getMaster]
    set name [$inst getName]
    set copy 0
    for {set g 0} {$g < [llength $groups]} {incr g} {
        if {$g == $keep} { continue }
        incr copy
        set clone [odb::dbInst_create $clone_block $master "${name}_copy$copy"]
        set clone_net [odb::dbNet_create $clone_block "${name}_copy${copy}_q"]
        foreach it [$inst getITerms] {
            set term [[$it getMTerm] getName]
            if {[$it isOutputSignal]} {
                [$clone findITerm $term] connect $clone_net
                continue
            }
            if {[[$it getMTerm] getSigType] in {POWER GROUND}} { continue }
            if {$term eq "SI"} { continue }
            if {[$it getNet] ne "NULL" && [$it getNet] ne ""} {
                [$clone findITerm $term] connect [$it getNet]
            }
        }
        set si [$clone findITerm SI]
        if {$si ne "NULL" && $si ne ""} { $si connect $clone_net }
        foreach load [lindex $groups $g] {
            set it [lindex $load 0]
            $it disconnect
            $it connect $clone_net
        }
        lassign [clone_centre [lindex $groups $g]] cx cy
        $clone setLocation [expr {int($cx)}] [expr {int($cy)}]
        $clone setPlacementStatus PLACED
        incr clone_count
    }
    puts [format "clone: %s, %d loads in %d groups" $name [llength $loads] [llength $groups]]
}
puts "clone: $clone_count copies"
