# ============================================================================
# cts.tcl : clock tree of a placed level
# ============================================================================

read_db $::env(IN)
source flow/open.tcl
read_sdc $::env(FLOW_SDC)
source flow/test_pins.tcl
source $::env(KIT_RC)
set_routing_layers -signal $::env(PLACE_MIN_LAYER)-$::env(PLACE_MAX_LAYER) \
    -clock $::env(CTS_MIN_LAYER)-$::env(PLACE_MAX_LAYER)
set_dont_use $::env(KIT_DONT_USE)

# The platform's clock wire estimate is 51 ohm/um; the tree is routed on
# M4 to M6, and M5 has 19.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Macro clock pins off the tree
# The builder would give the SRAMs a tree of their own, clocked well ahead
# of the registers. Their pins are hung on the register tree afterwards.
set block [ord::get_db_block]
set clock_port [$block findBTerm $::env(CTS_CLOCK_PORT)]
set root [$clock_port getNet]
set macro_pins {}
foreach term [$root getITerms] {
    if {[[[$term getInst] getMaster] isBlock]} {
        lappend macro_pins $term
    }
}
foreach term $macro_pins {
    $term disconnect
}

# Registers on the ungated root, whose leaf nets will take the macros
set root_flops {}
foreach term [$root getITerms] {
    set master [[$term getInst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend root_flops [$term getInst]
    }
}
puts "macro clock pins off the tree  [llength $macro_pins]"
puts "registers on the ungated root  [llength $root_flops]"

# Clock gates
# Synthesis maps every gate to the smallest LVT one. A stronger SLVT gate
# takes a stage off every gated branch.
set gate [[ord::get_db] findMaster $::env(CTS_GATE)]
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate} {
        $inst swapMaster $gate
        incr gates
    }
}
puts "clock gates now $::env(CTS_GATE)  $gates"

# Tree
# A level with its own trunk names the nets that the builder takes in
# CTS_ROOT_NETS. Nets behind the clock gates on those nets are added,
# because the builder leaves a gated net without a tree unless it is named.
set tree_nets {}
if {[info exists ::env(CTS_ROOT_NETS)]} {
    foreach net [$block getNets] {
        foreach pattern $::env(CTS_ROOT_NETS) {
            if {[string match $pattern [$net getName]]} {
                lappend tree_nets $net
                break
            }
        }
    }
    for {set index 0} {$index < [llength $tree_nets]} {incr index} {
        foreach term [[lindex $tree_nets $index] getITerms] {
            set inst [$term getInst]
            if {[string match ICG* [[$inst getMaster] getName]] && [[$term getMTerm] getName] eq "CLK"
                    && [[$inst findITerm GCLK] getNet] ne "NULL"} {
                lappend tree_nets [[$inst findITerm GCLK] getNet]
            }
        }
    }
    set tree_nets [lsort -unique [lmap net $tree_nets {$net getName}]]
    puts "nets given to the tree builder  [llength $tree_nets]"
}
repair_clock_inverters
clock_tree_synthesis {*}[expr {[llength $tree_nets] > 0 ? [list -clk_nets $tree_nets] : {}}] \
    -buf_list $::env(CTS_BUFFERS) \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_buffer $::env(CTS_SINK_BUFFER) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -repair_clock_nets \
    -dont_use_dummy_load

# Macro clock pins on leaf buffers of their own
# Each macro gets a copy of the nearest leaf buffer of the ungated tree, fed
# from that buffer's input, so that it is clocked with the registers and
# the leaf keeps its load.
set leaves {}
foreach flop $root_flops {
    set net [[$flop findITerm CLK] getNet]
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            dict set leaves [$net getName] [$driver getInst]
        }
    }
}
foreach term $macro_pins {
    set macro [$term getInst]
    set pin [$term getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    set best_distance 0
    dict for {name leaf} $leaves {
        set box [$leaf getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set name clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} [$macro getName] _]
    set buffer [odb::dbInst_create $block [$best getMaster] $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $term connect $net

    # Beside the leaf buffer, so that the long wire is on the strong side,
    # with a repeater halfway where the macro is far
    set box [$best getBBox]
    $buffer setLocation [$box xMax] [$box yMin]
    $buffer setPlacementStatus PLACED
    if {$best_distance > [ord::microns_to_dbu $::env(CTS_MACRO_REACH)]} {
        set repeater [odb::dbInst_create $block [$best getMaster] ${name}_repeater]
        set far [odb::dbNet_create $block ${name}_far]
        $far setSigType CLOCK
        $term disconnect
        [$repeater findITerm A] connect $net
        [$repeater findITerm Y] connect $far
        $term connect $far
        $repeater setLocation [expr {([$box xMax] + $x) / 2}] [expr {([$box yMin] + $y) / 2}]
        $repeater setPlacementStatus PLACED
    }
    puts [format "%-36s %s, fed beside %s (%.1f um)" [$macro getName] $name [$best getName] \
        [ord::dbu_to_microns $best_distance]]
}
global_connect

# Root buffers at the clock pin
# The port net then carries no more than the pin's own wire. An own trunk
# has placed its root already.
set pin_box [$clock_port getBBox]
foreach term [[$clock_port getNet] getITerms] {
    if {[llength $tree_nets] > 0} {
        break
    }
    set inst [$term getInst]
    $inst setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
        [expr {[$pin_box yMin] - 2 * [[$inst getMaster] getHeight]}]
}

# Delay on the ungated registers
# The builder delays the ungated registers to match its estimate of the
# gated branches, which runs long. Delay buffers are taken out of that
# chain, last first, while the ungated registers stay later than the
# gated ones by more than half a buffer. An own trunk balances its
# branches itself.
set_propagated_clock [all_clocks]
set gated_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]
            && [lsearch -exact $root_flops $inst] < 0} {
        lappend gated_flops $inst
    }
}
proc mean_latency {flops} {
    sta::worst_slack_cmd max
    set total 0.0
    set count 0
    foreach flop $flops {
        set pin [get_pins [$flop getName]/CLK]
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]

        # Registers of another clock, such as the ring's, are left out
        if {![dict exists $arrival clk ss]} {
            continue
        }
        set total [expr {$total + [dict get $arrival clk ss]}]
        incr count
    }
    return [expr {$total / $count * 1e12}]
}
while {[llength $root_flops] > 0 && [llength $tree_nets] == 0} {
    estimate_parasitics -placement
    set ungated [mean_latency $root_flops]
    set gated [mean_latency $gated_flops]
    puts [format "mean latency at ss: ungated %.1f ps, gated %.1f ps" $ungated $gated]

    # Last delay buffer ahead of the ungated tree
    set net [[[lindex $root_flops 0] findITerm CLK] getNet]
    set last ""
    while {$last eq ""} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        if {[string match delaybuf_* [$driver getName]]} {
            set last $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$last eq "" || $ungated - $gated < $::env(CTS_TRIM_PS)} {
        break
    }
    set input [[$last findITerm A] getNet]
    set output [[$last findITerm Y] getNet]
    foreach term [$output getITerms] {
        if {[$term getInst] ne $last} {
            $term connect $input
        }
    }
    puts "removed [$last getName]"
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output
}

# Clock buffers one size up where a load sees more than the slew limit. A
# level may give the buffers that drive no register a limit of their own
# (CTS_TRUNK_SLEW_PS), so that a tighter limit at the leaves does not
# grow every buffer up to the root.
set sizes $::env(CTS_UPSIZE)
set inner_limit [expr {[info exists ::env(CTS_TRUNK_SLEW_PS)] ? $::env(CTS_TRUNK_SLEW_PS) : $::env(CTS_MAX_SLEW_PS)}]
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set resized 0
    foreach inst [$block getInsts] {
        set size [lsearch -exact $sizes [[$inst getMaster] getName]]
        if {$size < 0 || $size == [llength $sizes] - 1 || [[$inst findITerm Y] getNet] eq "NULL"} {
            continue
        }
        set worst 0.0
        set limit $inner_limit
        foreach term [[[$inst findITerm Y] getNet] getITerms] {
            if {[$term isInputSignal]} {
                set vertex [lindex [[get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] vertices] 0]
                set worst [expr {max($worst, [$vertex slew rise max], [$vertex slew fall max])}]
                set master [[$term getInst] getMaster]
                if {[$master isSequential] || [$master isBlock]} {
                    set limit $::env(CTS_MAX_SLEW_PS)
                }
            }
        }
        if {$worst > $limit * 1e-12} {
            $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
            incr resized
        }
    }
    puts "clock buffers upsized  $resized"
    if {$resized == 0} {
        break
    }
}

# Legal rows for the tree's buffers
estimate_parasitics -placement
detailed_placement
check_placement -verbose

write_db $::env(OUT)
