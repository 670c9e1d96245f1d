# ============================================================================
# rpc_top_trunk.tcl : clock trunk, region taps and their balance
# ============================================================================

# Run twice: TRUNK_STEP=detach builds the trunk and hangs every sink of the
# core clock on a region tap before the tree builder runs, and
# TRUNK_STEP=build balances the regions and the banks afterwards.
read_db $::env(IN)
set block [ord::get_db_block]
set db [ord::get_db]

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return ""
}

proc loads_of {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lappend loads $term
        }
    }
    return $loads
}

proc is_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

proc is_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

# Sinks halved across their longer side until each part spans at most SPAN
# or holds fewer than twice SMALLEST
proc halves {terms span {smallest 1}} {
    set xs {}
    set ys {}
    foreach term $terms {
        lassign [centre [[$term getInst] getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= $span || [llength $terms] < 2 * $smallest} {
        return [list $terms]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed {}
    foreach term $terms x $xs y $ys {
        lappend keyed [list [expr {$axis == 0 ? $x : $y}] $term]
    }
    set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
    set middle [expr {[llength $sorted] / 2}]
    concat [halves [lrange $sorted 0 [expr {$middle - 1}]] $span $smallest] \
        [halves [lrange $sorted $middle end] $span $smallest]
}

proc sinks_middle {terms} {
    set xs {}
    set ys {}
    foreach term $terms {
        lassign [centre [[$term getInst] getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

proc sinks_box {terms} {
    set xs {}
    set ys {}
    foreach term $terms {
        lassign [centre [[$term getInst] getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

# A buffer named NAME at (x, y) whose output drives the net NAME_net
proc new_buffer {master name x y input} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

# ----------------------------------------------------------------------------
# Bank clock gates
# ----------------------------------------------------------------------------

# Each bank's clock pin is fed straight from its gate, and buffers found
# between them are removed.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks [$inst getName]
    }
}
set banks [lsort -dictionary $banks]
set bank_gates {}
foreach name $banks {
    set pin [[$block findInst $name] findITerm clk]
    set net [$pin getNet]
    set source [driver_of $net]
    while {[is_buffer $source]} {
        set net [[$source findITerm A] getNet]
        set source [driver_of $net]
    }
    if {![is_gate $source]} {
        error "$name: clock pin is not driven by a clock gate"
    }
    set gated [[$source findITerm GCLK] getNet]
    if {[$pin getNet] ne $gated} {
        set old [$pin getNet]
        $pin disconnect
        $pin connect $gated
        while {$old ne $gated && [llength [$old getITerms]] == 1} {
            set buffer [driver_of $old]
            set upstream [[$buffer findITerm A] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $old
            set old $upstream
        }
    }
    lappend bank_gates $source
}

if {$::env(TRUNK_STEP) eq "detach"} {

    # ------------------------------------------------------------------------
    # Sinks of the core clock
    # ------------------------------------------------------------------------

    # Buffers that placement left on the clock net are removed, so that every
    # register and clock gate hangs on the port's net.
    set clock_port [$block findBTerm $::env(CTS_CLOCK_PORT)]
    set root [$clock_port getNet]
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach term [loads_of $root] {
            set inst [$term getInst]
            if {[is_buffer $inst]} {
                set output [[$inst findITerm Y] getNet]
                foreach load [loads_of $output] {
                    $load disconnect
                    $load connect $root
                }
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
                incr removed
                set found 1
            }
        }
    }
    set sinks [loads_of $root]
    puts "buffers removed from the clock net  $removed"
    puts "sinks of the clock net              [llength $sinks]"

    # ------------------------------------------------------------------------
    # Floorplan of the trunk
    # ------------------------------------------------------------------------

    # Column c holds banks c and c + 4. The spine's middle line runs between
    # the two bank rows, the west strip lies west of the banks and the east
    # strip east of them.
    set die [$block getDieArea]
    set lower_top 0
    set upper_bottom [$die yMax]
    set banks_west [$die xMax]
    set banks_east 0
    set columns {}
    foreach name $banks gate $bank_gates {
        set bank [$block findInst $name]
        set box [$bank getBBox]
        lassign [centre [[$bank findITerm clk] getBBox]] pin_x pin_y
        if {[$bank getOrient] eq "R0"} {
            set lower_top [expr {max($lower_top, [$box yMax])}]
        } else {
            set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
        }
        set banks_west [expr {min($banks_west, [$box xMin])}]
        set banks_east [expr {max($banks_east, [$box xMax])}]
        dict lappend columns [expr {$pin_x / 1000}] [list $gate $pin_x $pin_y]
    }
    set spine_y [expr {($lower_top + $upper_bottom) / 2}]
    set column_keys [lsort -integer [dict keys $columns]]
    if {[llength $column_keys] != 4} {
        error "expected four bank columns, found [llength $column_keys]"
    }
    set column_x {}
    foreach key $column_keys {
        lassign [dict get $columns $key] first second
        lappend column_x [expr {([lindex $first 1] + [lindex $second 1]) / 2}]
    }
    set west_x [expr {([$die xMin] + $banks_west) / 2}]
    set east_x [expr {($banks_east + [$die xMax]) / 2}]

    # ------------------------------------------------------------------------
    # Wide gated nets
    # ------------------------------------------------------------------------

    # A port's request registers sit partly in the west strip and partly in the
    # spine, up to 170 um apart behind one gate, and the tree builder then
    # leaves leaf nets 140 um wide. The registers of such a gate are parted
    # into groups of at most CTS_PART_SPAN, or of CTS_PART_SIZE registers or
    # more, and every group but the first gets a copy of the gate, with the
    # same enables, in its middle.
    set copies 0
    foreach term $sinks {
        set inst [$term getInst]
        if {![is_gate $inst] || [lsearch -exact $bank_gates $inst] >= 0} {
            continue
        }
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated eq "NULL" || [llength [loads_of $gated]] == 0} {
            continue
        }
        set groups [halves [loads_of $gated] [ord::microns_to_dbu $::env(CTS_PART_SPAN)] $::env(CTS_PART_SIZE)]
        foreach group [lrange $groups 1 end] {
            incr copies
            set copy [odb::dbInst_create $block [$inst getMaster] clk_gate_$copies]
            lassign [sinks_middle $group] x y
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set copy_net [odb::dbNet_create $block clk_gate_${copies}_net]
            $copy_net setSigType CLOCK
            [$copy findITerm GCLK] connect $copy_net
            foreach load $group {
                $load disconnect
                $load connect $copy_net
            }
            lappend sinks [$copy findITerm CLK]
        }
        if {[llength $groups] > 1} {
            puts [format "%s: %d registers in %d groups" [$inst getName] \
                [tcl::mathop::+ {*}[lmap group $groups {llength $group}]] [llength $groups]]
        }
    }
    puts "clock gate copies  $copies"

    # ------------------------------------------------------------------------
    # Regions
    # ------------------------------------------------------------------------

    # A top sink belongs to the west strip, to the column nearest to it or to
    # the east strip. The tree builder moves the driver of every net that it
    # builds to the middle of its sinks, so a clock gate counts where its
    # registers are.
    set regions {west column0 column1 column2 column3 east}
    foreach region $regions {
        dict set region_gates $region {}
        dict set region_registers $region {}
    }
    set top_gates 0
    foreach term $sinks {
        set inst [$term getInst]
        if {[lsearch -exact $bank_gates $inst] >= 0} {
            continue
        }
        lassign [centre [$inst getBBox]] x y
        if {[is_gate $inst]} {
            incr top_gates
            set gated [[$inst findITerm GCLK] getNet]
            if {$gated ne "NULL" && [llength [loads_of $gated]] > 0} {
                lassign [sinks_middle [loads_of $gated]] x y
            }
        }
        if {$x < $banks_west} {
            set region west
        } elseif {$x > $banks_east} {
            set region east
        } else {
            set region column0
            set best 0
            foreach column {0 1 2 3} {
                set distance [expr {abs($x - [lindex $column_x $column])}]
                if {$column == 0 || $distance < $best} {
                    set region column$column
                    set best $distance
                }
            }
        }
        if {[is_gate $inst]} {
            dict lappend region_gates $region $term
        } else {
            dict lappend region_registers $region $term
        }
    }
    puts "top clock gates  $top_gates"
    foreach region $regions {
        puts [format "region %-8s  %3d clock gates  %4d registers" $region \
            [llength [dict get $region_gates $region]] [llength [dict get $region_registers $region]]]
    }

    # ------------------------------------------------------------------------
    # Trunk
    # ------------------------------------------------------------------------

    # From the clock pin up the west strip to the spine's middle line, east to
    # the middle of the four columns, and split twice to one node a column, so
    # that every column node is the same length of wire from the pin. A
    # repeater stands every CTS_TRUNK_STEP or less.
    set step [ord::microns_to_dbu $::env(CTS_TRUNK_STEP)]
    set trunk_nets {}

    proc run {net from to name} {
        global step trunk_nets
        lassign $from x0 y0
        lassign $to x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set count [expr {($length + $step - 1) / $step - 1}]
        for {set n 1} {$n <= $count} {incr n} {
            set x [expr {$x0 + ($x1 - $x0) * $n / ($count + 1)}]
            set y [expr {$y0 + ($y1 - $y0) * $n / ($count + 1)}]
            set net [new_buffer $::env(CTS_TRUNK_BUFFER) ${name}_$n $x $y $net]
            lappend trunk_nets $net
        }
        return $net
    }

    proc node {net x y name} {
        global trunk_nets
        set net [new_buffer $::env(CTS_TRUNK_BUFFER) $name $x $y $net]
        lappend trunk_nets $net
        return $net
    }

    lassign [centre [$clock_port getBBox]] pin_x pin_y
    set row [[[lindex [$block getRows] 0] getSite] getHeight]
    set root_net [node $root $pin_x [expr {$pin_y + $row}] clk_trunk_root]
    foreach term $sinks {
        $term disconnect
    }

    set net [run $root_net [list $pin_x $pin_y] [list $west_x $spine_y] clk_trunk_west]
    set corner_net [node $net $west_x $spine_y clk_trunk_corner]
    set middle_x [expr {([lindex $column_x 0] + [lindex $column_x 3]) / 2}]
    set net [run $corner_net [list $west_x $spine_y] [list $middle_x $spine_y] clk_trunk_spine]
    set middle_net [node $net $middle_x $spine_y clk_trunk_middle]
    set column_nets {}
    foreach half {0 1} {
        set half_x [expr {([lindex $column_x [expr {2 * $half}]] + [lindex $column_x [expr {2 * $half + 1}]]) / 2}]
        set net [run $middle_net [list $middle_x $spine_y] [list $half_x $spine_y] clk_trunk_middle_half$half]
        set half_net [node $net $half_x $spine_y clk_trunk_half$half]
        foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
            set x [lindex $column_x $column]
            set net [run $half_net [list $half_x $spine_y] [list $x $spine_y] clk_trunk_half${half}_column$column]
            lappend column_nets [node $net $x $spine_y clk_trunk_column$column]
        }
    }

    # The strips hang on the outer columns' nodes, so that their wire runs as
    # far as the columns' own before it leaves the trunk.
    foreach column {0 1 2 3} {
        set region_net(column$column) [lindex $column_nets $column]
    }
    foreach {strip column x} [list west 0 $west_x east 3 $east_x] {
        if {[llength [dict get $region_gates $strip]] + [llength [dict get $region_registers $strip]] > 0} {
            set net [run [lindex $column_nets $column] [list [lindex $column_x $column] $spine_y] [list $x $spine_y] \
                clk_trunk_column${column}_$strip]
            set region_net($strip) [node $net $x $spine_y clk_trunk_${strip}_strip]
        }
    }

    # ------------------------------------------------------------------------
    # Taps
    # ------------------------------------------------------------------------

    # Every column node drives its two bank clock gates, which stand beside
    # their banks' clock pins, one tap for the clock gates of its region and
    # one for the region's other registers. The tree builder builds the tree
    # of each tap from CTS_ROOT_NETS, and moves the tap to the middle of its
    # sinks, where it is put now.
    foreach column {0 1 2 3} {
        foreach entry [dict get $columns [lindex $column_keys $column]] {
            lassign $entry gate gate_pin_x gate_pin_y
            set y [expr {$gate_pin_y < $spine_y ? $gate_pin_y + 2 * $row : $gate_pin_y - 3 * $row}]
            $gate setLocation [expr {$gate_pin_x - [[$gate getMaster] getWidth] / 2}] $y
            $gate setPlacementStatus PLACED
            [$gate findITerm CLK] connect [lindex $column_nets $column]
        }
    }
    foreach region $regions {
        foreach kind {gates registers} {
            set terms [dict get [set region_$kind] $region]
            if {[llength $terms] == 0} {
                continue
            }
            lassign [sinks_middle $terms] x y
            set tap [new_buffer $::env(CTS_TAP_BUFFER) clk_${region}_$kind $x $y $region_net($region)]
            foreach term $terms {
                $term connect $tap
            }
        }
    }

    # Trunk nets get a rule of double spacing only. A double-width wire is
    # barred by the kit's deck (M4.W.3, M5.W.3) and broke the rectangle-only
    # rule wherever it met a via: run top-6 ended its detailed route with 18
    # Rect Only markers on M4 and M5. The global route takes every rule off
    # again (flow/rpc_top_groute.tcl), since on the grid of run top-8g the
    # router stopped on them.
    create_ndr -name clock_trunk -spacing {*2}
    foreach net $trunk_nets {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
    puts "trunk buffers  [llength $trunk_nets]"
    global_connect
    write_db $::env(OUT)
    exit
}

# ----------------------------------------------------------------------------
# Timing session
# ----------------------------------------------------------------------------

source flow/open.tcl
read_sdc $::env(FLOW_SDC)
source flow/test_pins.tcl
source $::env(KIT_RC)
set_routing_layers -signal $::env(PLACE_MIN_LAYER)-$::env(PLACE_MAX_LAYER) \
    -clock $::env(CTS_MIN_LAYER)-$::env(PLACE_MAX_LAYER)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------

# A branch is a set of sinks whose latency can be moved alone: the registers
# below a top clock gate, a region's other registers, and a bank. Delay goes
# in front of the gate's clock pin, of the register tap's input and of the
# bank gate's clock pin.
proc registers_below {net} {
    set found {}
    foreach term [loads_of $net] {
        set inst [$term getInst]
        if {[is_buffer $inst]} {
            lappend found {*}[registers_below [[$inst findITerm Y] getNet]]
        } elseif {![is_gate $inst] && [[$inst getMaster] isSequential]} {
            lappend found $inst
        }
    }
    return $found
}

set branches {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_gate $inst] && [lsearch -exact $bank_gates $inst] < 0} {
        set clock_pin [$inst findITerm CLK]
        if {[$clock_pin getNet] eq "NULL"} {
            continue
        }
        set registers [registers_below [[$inst findITerm GCLK] getNet]]
        if {[llength $registers] > 0} {
            lappend branches [list gate $name $clock_pin $registers]
        }
    } elseif {[string match clk_*_registers $name]} {
        lappend branches [list registers $name [$inst findITerm A] [registers_below [[$inst findITerm Y] getNet]]]
    }
}
foreach name $banks gate $bank_gates {
    lappend branches [list bank $name [$gate findITerm CLK] [list [$block findInst $name]]]
}

# The banks' registers are clocked later than their clock pins by the
# bank's own tree, which its slow and fast views give as the shortest and
# longest clock tree path. A bank counts at the middle of the two.
foreach corner {ss ff} {
    set file [open [lindex $::env(LEVEL_LIBS_$corner) 0]]
    set text [read $file]
    close $file
    set paths {}
    foreach kind {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
        if {![regexp $pattern $text -> value]} {
            error "the bank's $corner view has no $kind clock tree path"
        }
        lappend paths $value
    }
    set inside($corner) [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
    puts [format "bank tree from its clock pin at %s: %.1f to %.1f ps, middle %.1f ps" $corner {*}$paths $inside($corner)]
}

# Latencies of a branch's registers at one corner, in ps, leaving out the
# ring clock's
proc branch_latencies {branch corner} {
    lassign $branch kind name pin registers
    set latencies {}
    foreach inst $registers {
        set pin_name [expr {$kind eq "bank" ? "$name/clk" : "[$inst getName]/CLK"}]
        set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise 1]
        if {[dict exists $arrival clk $corner]} {
            lappend latencies [expr {[dict get $arrival clk $corner] * 1e12}]
        }
    }
    return $latencies
}

proc branch_mean {branch corner} {
    global inside
    set latencies [branch_latencies $branch $corner]
    if {[llength $latencies] == 0} {
        return ""
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    if {[lindex $branch 0] eq "bank"} {
        set mean [expr {$mean + $inside($corner)}]
    }
    return $mean
}

proc report_branches {title} {
    global branches
    sta::worst_slack_cmd max
    puts $title
    set means {}
    foreach branch $branches {
        lassign $branch kind name pin registers
        set ss [branch_mean $branch ss]
        set ff [branch_mean $branch ff]
        if {$ss eq ""} {
            continue
        }
        set latencies [branch_latencies $branch ss]
        puts [format "  %-9s %-32s %4d  ss %6.1f ps (%6.1f to %6.1f)  ff %6.1f ps" $kind $name [llength $registers] \
            $ss [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $ff]
        lappend means $ss
    }
    puts [format "  branch means at ss from %.1f to %.1f ps" [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

# Buffers of the clock nets are sized up the steps of CTS_TREE_SIZES while
# a load sees more than CTS_TRUNK_SLEW_PS at SS, or CTS_MAX_SLEW_PS where
# the loads are registers, for up to three rounds. A
# buffer of the largest size that still fails has its loads halved, and a
# copy of it, fed from its input, drives the second half from its middle,
# or it gets a repeater halfway to a single load.
set splits 0
proc upsize {} {
    global block db splits
    set sizes $::env(CTS_TREE_SIZES)
    for {set round 0} {$round < 3} {incr round} {
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set resized 0
        set halved 0
        foreach inst [$block getInsts] {
            set size [lsearch -exact $sizes [[$inst getMaster] getName]]
            if {$size < 0 || [[$inst findITerm Y] getNet] eq "NULL"
                    || [[[$inst findITerm Y] getNet] getSigType] ne "CLOCK"} {
                continue
            }
            set loads [loads_of [[$inst findITerm Y] getNet]]
            set worst 0.0
            set limit $::env(CTS_TRUNK_SLEW_PS)
            foreach term $loads {
                set vertex [lindex [[get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] vertices] 0]
                set worst [expr {max($worst, [$vertex slew rise max], [$vertex slew fall max])}]
                set master [[$term getInst] getMaster]
                if {[$master isSequential] && ![$master isBlock] && ![is_gate [$term getInst]]} {
                    set limit $::env(CTS_MAX_SLEW_PS)
                }
            }
            if {$worst <= $limit * 1e-12} {
                continue
            }
            if {$size < [llength $sizes] - 1} {
                $inst swapMaster [$db findMaster [lindex $sizes [expr {$size + 1}]]]
                incr resized
            } elseif {[llength $loads] == 1} {
                incr splits
                lassign [centre [$inst getBBox]] x0 y0
                lassign [centre [[[lindex $loads 0] getInst] getBBox]] x1 y1
                set term [lindex $loads 0]
                $term disconnect
                set repeater [new_buffer [[$inst getMaster] getName] clk_split_$splits \
                    [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [[$inst findITerm Y] getNet]]
                $term connect $repeater
                incr halved
            } else {
                set half [lindex [halves $loads 0 [expr {[llength $loads] / 2}]] end]
                foreach term $half {
                    $term disconnect
                }
                incr splits
                lassign [sinks_middle $half] x y
                set copy [new_buffer [[$inst getMaster] getName] clk_split_$splits $x $y [[$inst findITerm A] getNet]]
                foreach term $half {
                    $term connect $copy
                }
                incr halved
            }
        }
        puts "clock buffers upsized  $resized, halved  $halved"
        if {$resized + $halved == 0} {
            break
        }
    }
}
upsize

# ----------------------------------------------------------------------------
# Small gated trees
# ----------------------------------------------------------------------------

# A gate's clock arrives earlier than its registers' by its own delay and
# the tree below it, and its enable, which a request pin sets in stage A,
# loses that time. A gate with CTS_DIRECT_SINKS registers or fewer loses
# the buffers that the builder put below it, drives its registers itself
# and is sized up to CTS_DIRECT_GATE, so that the balance below delays its
# clock pin further. Where its registers then see more than
# CTS_MAX_SLEW_PS, one leaf buffer in their middle drives them instead.
proc subtree {net} {
    set buffers {}
    set registers {}
    foreach term [loads_of $net] {
        set inst [$term getInst]
        if {[is_buffer $inst]} {
            lassign [subtree [[$inst findITerm Y] getNet]] below_buffers below_registers
            lappend buffers $inst {*}$below_buffers
            lappend registers {*}$below_registers
        } else {
            lappend registers $term
        }
    }
    list $buffers $registers
}

set direct {}
foreach inst [$block getInsts] {
    if {![is_gate $inst] || [lsearch -exact $bank_gates $inst] >= 0 || [[$inst findITerm GCLK] getNet] eq "NULL"} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    lassign [subtree $gated] buffers registers
    if {[llength $registers] > $::env(CTS_DIRECT_SINKS) || [llength $buffers] == 0} {
        continue
    }
    foreach term $registers {
        $term disconnect
    }
    foreach buffer $buffers {
        set output [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
    foreach term $registers {
        $term connect $gated
    }
    $inst swapMaster [$db findMaster $::env(CTS_DIRECT_GATE)]
    lassign [sinks_middle $registers] x y
    $inst setLocation $x $y
    lappend direct $inst
}
estimate_parasitics -placement
sta::worst_slack_cmd max
set leaves 0
set leaf_gates 0
foreach inst $direct {
    set gated [[$inst findITerm GCLK] getNet]
    set registers [loads_of $gated]
    set worst 0.0
    foreach term $registers {
        set vertex [lindex [[get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] vertices] 0]
        set worst [expr {max($worst, [$vertex slew rise max], [$vertex slew fall max])}]
    }
    if {$worst <= $::env(CTS_MAX_SLEW_PS) * 1e-12} {
        continue
    }
    foreach term $registers {
        $term disconnect
    }

    # Routed leaf nets of 34 registers read 80 ps at TT where placement
    # estimated under 60 (run top-7c), so a leaf buffer takes at most
    # CTS_LEAF_SINKS registers, in groups along the longer side.
    set count [expr {([llength $registers] + $::env(CTS_LEAF_SINKS) - 1) / $::env(CTS_LEAF_SINKS)}]
    set size [expr {([llength $registers] + $count - 1) / $count}]
    lassign [sinks_box $registers] x0 y0 x1 y1
    set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
    incr leaf_gates
    set ordered [lsort -real -index 0 [lmap term $registers {
        list [lindex [centre [[$term getInst] getBBox]] $axis] $term
    }]]
    for {set group 0} {$group < $count} {incr group} {
        set terms [lmap item [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
            lindex $item 1
        }]
        lassign [sinks_middle $terms] x y
        set name [$inst getName]_leaf[expr {$group > 0 ? $group : ""}]
        set leaf [new_buffer $::env(CTS_SINK_BUFFER) $name $x $y $gated]
        foreach term $terms {
            $term connect $leaf
        }
        incr leaves
    }
}
puts "gates that drive their registers directly  [expr {[llength $direct] - $leaf_gates}]"
puts "leaf buffers below gates                   $leaves"
upsize

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# Every branch is brought to the latest branch's mean at SS, with delay
# buffers of CTS_DELAY_PS and then of CTS_FINE_PS in front of it, while it
# is more than CTS_BALANCE_PS early. The count of fine buffers is rounded
# down, so that no branch ends later than the latest: a bank 9 ps early
# that took one ended 10 ps late and set the flat insertion delay. A delay buffer costs more than its own
# delay where it adds load, so a branch that ends more than CTS_BALANCE_PS
# late loses the buffer next to its pin again.
proc arrival_ss {pin_name} {
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise 1]
    dict get $arrival clk ss
}

set delays 0
proc delay {pin master} {
    global delays
    incr delays
    set name clk_delay_$delays
    set inst [$pin getInst]
    lassign [centre [$inst getBBox]] x y
    set input [$pin getNet]
    $pin disconnect
    set output [new_buffer $master $name $x $y $input]
    $pin connect $output
}

# The buffer next to PIN goes when that leaves the branch nearer the
# target than LATE ps
proc undelay {pin late} {
    set output [$pin getNet]
    set inst [driver_of $output]
    if {$inst eq "" || ![string match clk_delay_* [$inst getName]]} {
        return 0
    }
    set name [$inst getName]
    set own [expr {([arrival_ss $name/Y] - [arrival_ss $name/A]) * 1e12}]
    if {abs($late - $own) >= $late} {
        return 0
    }
    set input [[$inst findITerm A] getNet]
    $pin disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    $pin connect $input
    return 1
}

estimate_parasitics -placement
report_branches "branches after the tree"

for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set means {}
    foreach branch $branches {
        lappend means [branch_mean $branch ss]
    }
    if {$round == 0} {
        set target [tcl::mathfunc::max {*}[lmap mean $means {expr {$mean eq "" ? 0 : $mean}}]]
        set target [expr {max($target, $::env(CTS_TARGET_PS))}]
    }
    set added 0
    foreach branch $branches mean $means {
        if {$mean eq ""} {
            continue
        }
        lassign $branch kind name pin registers
        set early [expr {$target - $mean}]
        if {-$early > $::env(CTS_BALANCE_PS)} {
            incr added [undelay $pin [expr {-$early}]]
        }
        if {$early <= $::env(CTS_BALANCE_PS)} {
            continue
        }
        set coarse [expr {int($early / $::env(CTS_DELAY_PS))}]
        set fine [expr {int(($early - $coarse * $::env(CTS_DELAY_PS)) / $::env(CTS_FINE_PS))}]
        for {set n 0} {$n < $coarse} {incr n} {
            delay $pin $::env(CTS_DELAY_BUFFER)
        }
        for {set n 0} {$n < $fine} {incr n} {
            delay $pin $::env(CTS_FINE_BUFFER)
        }
        incr added [expr {$coarse + $fine}]
    }
    puts [format "round %d: target %.1f ps at ss, %d delay buffers added or removed" $round $target $added]
    if {$added == 0} {
        break
    }
}
global_connect
upsize
estimate_parasitics -placement
report_branches "branches after the balance"

# ----------------------------------------------------------------------------
# Ring tree
# ----------------------------------------------------------------------------

# In shift mode scan_clk enters at clk and at ring_clk with one edge, and
# the ring's registers launch into the core's registers in every capture
# cycle. The ring tree, which ended 240 ps ahead of the core's registers
# (run top-7c, shift-mode hold -240.8 ps), gets delay buffers at its root
# until its registers' mean at SS is within CTS_BALANCE_PS of the target.
proc ring_mean {} {
    global block
    sta::worst_slack_cmd max
    set latencies {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [is_gate $inst] || [$inst findITerm CLK] eq "NULL"} {
            continue
        }
        set arrival [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/CLK] vertices] 0] rise 1]
        if {[dict exists $arrival ring_clk ss]} {
            lappend latencies [expr {[dict get $arrival ring_clk ss] * 1e12}]
        }
    }
    expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}
}

set ring_port [$block findBTerm $::env(CTS_RING_PORT)]
set ring_root [lindex [loads_of [$ring_port getNet]] 0]
set ring_delays 0
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set early [expr {$target - [ring_mean]}]
    puts [format "ring tree round %d: %.1f ps early at ss" $round $early]
    if {$early <= $::env(CTS_BALANCE_PS)} {
        break
    }
    set coarse [expr {int($early / $::env(CTS_DELAY_PS))}]
    set fine [expr {int(($early - $coarse * $::env(CTS_DELAY_PS)) / $::env(CTS_FINE_PS))}]
    for {set n 0} {$n < $coarse} {incr n} {
        delay $ring_root $::env(CTS_DELAY_BUFFER)
    }
    for {set n 0} {$n < $fine} {incr n} {
        delay $ring_root $::env(CTS_FINE_BUFFER)
    }
    incr ring_delays [expr {$coarse + $fine}]
    if {$coarse + $fine == 0} {
        break
    }
}
puts "ring tree delay buffers  $ring_delays"
global_connect

# Legal rows for the trunk, the gates and the delay buffers
detailed_placement
check_placement -verbose

write_db $::env(OUT)
