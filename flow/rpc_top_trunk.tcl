# ============================================================================
# rpc_top_trunk.tcl : bank clock trunk, balanced against the top's registers
# ============================================================================

# Run twice: TRUNK_STEP=detach takes the bank clock gates off the clock
# before the register tree is built, and TRUNK_STEP=build feeds them from
# the trunk afterwards.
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

proc is_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

proc new_buffer {master name x y} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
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
set gates {}
foreach name $banks {
    set pin [[$block findInst $name] findITerm clk]
    set net [$pin getNet]
    set source [driver_of $net]
    while {[is_buffer $source]} {
        set net [[$source findITerm A] getNet]
        set source [driver_of $net]
    }
    if {![string match ICG* [[$source getMaster] getName]]} {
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
    lappend gates $source
    puts "bank clock gate  $name  [$source getName]"
}

if {$::env(TRUNK_STEP) eq "detach"} {
    foreach gate $gates {
        [$gate findITerm CLK] disconnect
    }
    write_db $::env(OUT)
    exit
}

source flow/open.tcl
read_sdc $::env(FLOW_SDC)
source flow/test_pins.tcl
source $::env(KIT_RC)
set_routing_layers -signal $::env(PLACE_MIN_LAYER)-$::env(PLACE_MAX_LAYER) \
    -clock $::env(CTS_MIN_LAYER)-$::env(PLACE_MAX_LAYER)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Branch point of the register tree
# ----------------------------------------------------------------------------

# The tree builder runs one buffered wire from the clock pin to the middle
# of the registers before the tree branches. The trunk leaves from the
# input of the last buffer of that wire, so that both share it.
set clock_port [$block findBTerm $::env(CTS_CLOCK_PORT)]
set net [$clock_port getNet]
set branch ""
while 1 {
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lappend loads $term
        }
    }
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
        break
    }
    set branch [[lindex $loads 0] getInst]
    set net [[$branch findITerm Y] getNet]
}
if {$branch eq ""} {
    error "the register tree does not start with a buffer"
}
set shared [[$branch findITerm A] getNet]
lassign [centre [$branch getBBox]] branch_x branch_y
puts [format "register tree branches after %s at (%.1f, %.1f)" [$branch getName] \
    [ord::dbu_to_microns $branch_x] [ord::dbu_to_microns $branch_y]]

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# The taps stand on the spine's middle line at each column's bank clock
# pins. The trunk runs along the spine from the branch point to the middle
# of the four taps, and splits there in two levels, so that every gate is
# the same length of wire from the branch point's side.
set lower_top 0
set upper_bottom [[$block getDieArea] yMax]
set columns {}
foreach name $banks gate $gates {
    set bank [$block findInst $name]
    set box [$bank getBBox]
    lassign [centre [[$bank findITerm clk] getBBox]] pin_x pin_y
    if {[$bank getOrient] eq "R0"} {
        set lower_top [expr {max($lower_top, [$box yMax])}]
    } else {
        set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
    }
    dict lappend columns [expr {$pin_x / 1000}] [list $gate $pin_x $pin_y]
}
set spine_y [expr {($lower_top + $upper_bottom) / 2}]
set taps [lsort -integer [dict keys $columns]]
if {[llength $taps] != 4} {
    error "expected four bank columns, found [llength $taps]"
}

# Gates beside their bank's clock pin, a row into the spine
set row [ord::microns_to_dbu 0.27]
set tap_x {}
foreach key $taps {
    set xs {}
    foreach entry [dict get $columns $key] {
        lassign $entry gate pin_x pin_y
        set y [expr {$pin_y < $spine_y ? $pin_y + 2 * $row : $pin_y - 3 * $row}]
        $gate setLocation [expr {$pin_x - [[$gate getMaster] getWidth] / 2}] $y
        $gate setPlacementStatus PLACED
        lappend xs $pin_x
    }
    lappend tap_x [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
}
set half_x [list [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2}] \
                 [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2}]]
set middle_x [expr {([lindex $half_x 0] + [lindex $half_x 1]) / 2}]

# From the branch point along the spine to the middle, with a repeater
# every CTS_TRUNK_STEP
set step [ord::microns_to_dbu $::env(CTS_TRUNK_STEP)]
set trunk_net $shared
set from_x $branch_x
set from_y $branch_y
set length [expr {abs($middle_x - $branch_x) + abs($spine_y - $branch_y)}]
set repeaters [expr {$length / $step}]
for {set n 1} {$n <= $repeaters} {incr n} {
    set along [expr {$n * $step}]
    set vertical [expr {abs($spine_y - $branch_y)}]
    if {$along <= $vertical} {
        set x $branch_x
        set y [expr {$branch_y + ($spine_y > $branch_y ? $along : -$along)}]
    } else {
        set y $spine_y
        set x [expr {$branch_x + ($middle_x > $branch_x ? 1 : -1) * ($along - $vertical)}]
    }
    set buffer [new_buffer $::env(CTS_TRUNK_BUFFER) clk_trunk_$n $x $y]
    [$buffer findITerm A] connect $trunk_net
    set trunk_net [new_net clk_trunk_$n]
    [$buffer findITerm Y] connect $trunk_net
}

# Middle, halves and taps
set middle [new_buffer $::env(CTS_TRUNK_BUFFER) clk_trunk_middle $middle_x $spine_y]
[$middle findITerm A] connect $trunk_net
set middle_net [new_net clk_trunk_middle]
[$middle findITerm Y] connect $middle_net
foreach half {0 1} {
    set buffer [new_buffer $::env(CTS_TRUNK_BUFFER) clk_trunk_half$half [lindex $half_x $half] $spine_y]
    [$buffer findITerm A] connect $middle_net
    set half_net [new_net clk_trunk_half$half]
    [$buffer findITerm Y] connect $half_net
    foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
        set tap [new_buffer $::env(CTS_TAP_BUFFER) clk_tap$column [lindex $tap_x $column] $spine_y]
        [$tap findITerm A] connect $half_net
        set tap_net [new_net clk_tap$column]
        [$tap findITerm Y] connect $tap_net
        foreach entry [dict get $columns [lindex $taps $column]] {
            [[lindex $entry 0] findITerm CLK] connect $tap_net
        }
    }
}
global_connect

# ----------------------------------------------------------------------------
# Wide leaves
# ----------------------------------------------------------------------------

# The tree builder leaves some leaf nets spread over 70 to 180 um, such as
# those of the ungated registers scattered along the spine and those of the
# port registers along the west pins, and their far clock pins see up to
# 180 ps of slew. Such a net's sinks are halved across their longer side
# until each part spans at most CTS_LEAF_SPAN, and each further part gets a
# copy of the leaf buffer, fed from its input. Every part's buffer then
# stands in the middle of its sinks, so that the long wire is ahead of the
# buffer, where no clock pin sees its slew.
proc halves {terms span} {
    set xs {}
    set ys {}
    foreach term $terms {
        lassign [centre [[$term getInst] getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= $span || [llength $terms] < 2} {
        return [list $terms]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed {}
    foreach term $terms x $xs y $ys {
        lappend keyed [list [expr {$axis == 0 ? $x : $y}] $term]
    }
    set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
    set middle [expr {[llength $sorted] / 2}]
    concat [halves [lrange $sorted 0 [expr {$middle - 1}]] $span] [halves [lrange $sorted $middle end] $span]
}

set span [ord::microns_to_dbu $::env(CTS_LEAF_SPAN)]
set copies 0
set moved 0
foreach net [$block getNets] {
    set source [driver_of $net]
    if {$source eq "" || ![is_buffer $source] || [string match clk_* [$source getName]]} {
        continue
    }
    set sinks {}
    set leaf 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lappend sinks $term
            if {[[$term getMTerm] getName] eq "CLK"} {
                set leaf 1
            }
        }
    }
    if {!$leaf} {
        continue
    }

    set parts [halves $sinks $span]
    set input [[$source findITerm A] getNet]
    foreach part $parts {
        set xs 0
        set ys 0
        foreach term $part {
            lassign [centre [[$term getInst] getBBox]] x y
            incr xs $x
            incr ys $y
        }
        set x [expr {$xs / [llength $part]}]
        set y [expr {$ys / [llength $part]}]
        if {$part eq [lindex $parts 0]} {
            lassign [centre [$source getBBox]] source_x source_y
            if {abs($x - $source_x) + abs($y - $source_y) > $span / 2} {
                $source setLocation $x $y
                incr moved
            }
            continue
        }
        incr copies
        set name clk_leaf_$copies
        set copy [new_buffer [[$source getMaster] getName] $name $x $y]
        [$copy findITerm A] connect $input
        set part_net [new_net $name]
        [$copy findITerm Y] connect $part_net
        foreach term $part {
            $term disconnect
            $term connect $part_net
        }
    }
}
puts "leaf buffers moved  $moved"
puts "leaf buffer copies  $copies"
global_connect

# The moved leaf buffers lengthen the nets ahead of them. Their drivers are
# sized up while a load sees more than CTS_MAX_SLEW_PS, for up to three
# rounds, as in the register tree.
set sizes $::env(CTS_UPSIZE)
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set resized 0
    foreach inst [$block getInsts] {
        set size [lsearch -exact $sizes [[$inst getMaster] getName]]
        if {$size < 0 || $size == [llength $sizes] - 1 || [[$inst findITerm Y] getNet] eq "NULL"} {
            continue
        }
        set worst 0.0
        foreach term [[[$inst findITerm Y] getNet] getITerms] {
            if {[$term isInputSignal]} {
                set vertex [lindex [[get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] vertices] 0]
                set worst [expr {max($worst, [$vertex slew rise max], [$vertex slew fall max])}]
            }
        }
        if {$worst > $::env(CTS_MAX_SLEW_PS) * 1e-12} {
            $inst swapMaster [$db findMaster [lindex $sizes [expr {$size + 1}]]]
            incr resized
        }
    }
    puts "clock buffers upsized  $resized"
    if {$resized == 0} {
        break
    }
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# The banks' registers are clocked later than their clock pins by the
# bank's own tree, which its slow view gives as the mean of its shortest
# and longest clock tree path. Delay buffers go ahead of the register tree
# or of the trunk, whichever is early, until the two means at the slow
# corner are within CTS_BALANCE_PS.
set file [open [lindex $::env(LEVEL_LIBS_ss) 0]]
set text [read $file]
close $file
set paths {}
foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
        error "the bank's slow view has no $kind clock tree path"
    }
    lappend paths $value
}
set inside [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
puts [format "bank tree from its clock pin at ss: %.1f to %.1f ps, mean %.1f ps" {*}$paths $inside]

set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]
            && [$inst findITerm CLK] ne "NULL" && [[$inst findITerm CLK] getNet] ne "NULL"} {
        lappend registers [get_pins [$inst getName]/CLK]
    }
}
set bank_pins [lmap name $banks {get_pins $name/clk}]

# Registers of the ring's clock are left out
proc mean_arrival {pins} {
    set total 0.0
    set count 0
    foreach pin $pins {
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $arrival clk ss]} {
            set total [expr {$total + [dict get $arrival clk ss]}]
            incr count
        }
    }
    return [expr {$total / $count * 1e12}]
}

set chain_index 0
for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set top_mean [mean_arrival $registers]
    set bank_mean [expr {[mean_arrival $bank_pins] + $inside}]
    puts [format "round %d at ss: top registers %.1f ps, bank registers %.1f ps" $round $top_mean $bank_mean]
    set difference [expr {$bank_mean - $top_mean}]
    if {abs($difference) <= $::env(CTS_BALANCE_PS)} {
        break
    }

    # One delay buffer for every CTS_DELAY_PS of difference
    set count [expr {int(round(abs($difference) / $::env(CTS_DELAY_PS)))}]
    if {$count == 0} {
        break
    }
    if {$difference > 0} {
        set late $branch
    } else {
        set late [$block findInst clk_trunk_1]
        if {$late eq "NULL"} {
            set late $middle
        }
    }
    lassign [centre [$late getBBox]] x y
    for {set n 0} {$n < $count} {incr n} {
        incr chain_index
        set delay [new_buffer $::env(CTS_DELAY_BUFFER) clk_delay_$chain_index $x $y]
        set input [[$late findITerm A] getNet]
        [$late findITerm A] disconnect
        [$delay findITerm A] connect $input
        set output [new_net clk_delay_$chain_index]
        [$delay findITerm Y] connect $output
        [$late findITerm A] connect $output
    }
    puts "$count delay buffers ahead of [$late getName]"
    global_connect
}

# Legal rows for the trunk, the gates and the delay buffers
detailed_placement
check_placement -verbose

write_db $::env(OUT)
