# ============================================================================
# rpc_top_eco.tcl : repair rounds on the routed top's extraction
# ============================================================================

# Each round works in sessions of its own: the functional repair (slew,
# setup, hold) on the extraction, the shift-mode hold repair on the shift
# SDC where ECO_SHIFT_HOLD is 1, and the detailed route of what they
# changed. The shift step sees no functional constraint: on run top-7c,
# whose ring tree was 240 ps early, its 595 delay cells broke the
# functional bound of one clock period on the ring-to-core paths. Both modes are timed
# as sign-off times them, with the test pins held by case analysis: with
# them free, the repair spends itself on paths that neither mode has. The global router is
# started incrementally from the routed database's guides, and takes the
# wires off every net whose pins a repair changed or moved, so that the
# detailed router routes only those nets again.
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "rounds"}]

read_db $::env(IN)
source flow/open.tcl
source $::env(KIT_RC)
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) \
    -clock $::env(CTS_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)
set_dont_use $::env(KIT_DONT_USE)
set block [ord::get_db_block]

proc report_state {title} {
    puts "$title"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    sta::with_output_to_variable slews {report_check_types -max_slew -violators}
    puts "pins over the slew limit  [regexp -all {VIOLATED} $slews]"
}

# Masters before a repair
proc masters {} {
    global block
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Legalization around the repair's cells: every cell that the repair left
# as it was is locked, so that only new and resized cells move.
proc legalize {before} {
    global block
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
                && [dict get $before $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    # Repeaters that the slew repair puts over a bank go to the spine or a
    # strip, as at the global route
    if {[info exists ::env(ECO_SLEW_BUFFERS)] && $::env(ECO_SLEW_BUFFERS)} {
        detailed_placement -max_displacement $::env(ROUTE_DISPLACEMENT)
    } else {
        detailed_placement
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    puts "cells locked during legalization  [llength $locked]"
}

# Hold cells at their loads: the hold repair reads the net that it makes
# without wire, since the extraction has none for it, and its delay cell
# takes the far loads' wire away from the net's own driver. In run
# clean-12 the functional step put hold44554 (HB4xp67, 1 fF read) on the
# net of rebuffer41192 behind sh1_req_addr[7]; routed, it drove 11.6 fF
# in 256.3 ps, and the select copies of column 1 missed setup by up to
# 198.9 ps. Each cell that the repair added is moved to the median of its
# loads' pins, so that the long wire stays with the driver that the
# extraction timed and the cell drives a short one; a chain of them is
# moved from its last cell back. Returns the number of cells moved.
proc hold_cells_to_loads {before} {
    global block
    set cells {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]
                && [[$inst getMaster] getName] in $::env(REPAIR_HOLD_CELLS)} {
            lappend cells $inst
        }
    }
    for {set pass 0} {$pass < 4} {incr pass} {
        foreach inst $cells {
            set net ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set net [$iterm getNet]
                }
            }
            if {$net eq "" || $net eq "NULL"} {
                continue
            }
            set xs {}
            set ys {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lassign [$iterm getAvgXY] found x y
                    if {$found} {
                        lappend xs $x
                        lappend ys $y
                    }
                }
            }
            if {![llength $xs]} {
                continue
            }
            set xs [lsort -integer $xs]
            set ys [lsort -integer $ys]
            set middle [expr {[llength $xs] / 2}]
            set master [$inst getMaster]
            $inst setLocation [expr {[lindex $xs $middle] - [$master getWidth] / 2}] \
                [expr {[lindex $ys $middle] - [$master getHeight] / 2}]
        }
    }
    return [llength $cells]
}

# Slew by sizing: the driver of each net with a pin over its limit, less
# ECO_SLEW_MARGIN percent, takes the next larger buffer or inverter of its
# flavour, for up to four rounds. A driver of another kind, or one at the
# largest size, is listed. No net is added, so every net keeps its extracted
# wire.
proc ladder {kind} {
    global block
    set sizes {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp "^${kind}x(\\d+)(f?)_ASAP7_75t_(L|R|SL)\$" [$master getName] -> drive f vt]} {
                lappend sizes [list $vt $drive$f [$master getName]]
            }
        }
    }
    return $sizes
}

proc next_size {name} {
    if {![regexp {^(BUF|INV)x(\d+)(f?)_ASAP7_75t_(L|R|SL)$} $name -> kind drive f vt]} {
        return ""
    }
    set larger {}
    foreach entry [ladder $kind] {
        lassign $entry entry_vt entry_drive entry_name
        if {$entry_vt ne $vt} {
            continue
        }
        regexp {^(\d+)} $entry_drive -> number
        if {$number > $drive} {
            lappend larger [list $number $entry_name]
        }
    }
    if {[llength $larger] == 0} {
        return ""
    }
    return [lindex [lsort -integer -index 0 $larger] 0 1]
}

proc size_for_slew {} {
    # The kit's limit less the margin, for the design as a whole, so that
    # the violators' list holds the pins within the margin too
    set_max_transition [expr {$::env(ECO_SLEW_LIMIT) * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}] [current_design]
    for {set round 1} {$round <= 4} {incr round} {
        sta::with_output_to_variable text {report_check_types -max_slew -violators}
        set drivers [dict create]
        set left 0
        foreach line [split $text "\n"] {
            if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit slew slack]} {
                continue
            }
            set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
            if {$net eq ""} {
                incr left
                continue
            }
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
            }
        }
        set sized 0
        foreach name [dict keys $drivers] {
            set cell [get_cells $name]
            set master [get_property $cell ref_name]
            set larger [next_size $master]
            if {$larger eq ""} {
                puts "slew: $name ($master) not sized"
                incr left
                continue
            }
            replace_cell $cell $larger
            incr sized
        }
        puts "slew round $round: [dict size $drivers] drivers, $sized sized"
        if {$sized == 0} {
            break
        }
    }
}

# Nets that sizing leaves over the slew limit are split. In run top-9g's
# round the net of a BUFx24 with 49 loads in the response OR stage, spread
# over 30 by 40 um, read 222 ps of wire delay and 380.5 ps of slew at its
# far loads at sign-off, and a BUFx8 net ran 130 um to one inverter. The
# loads are cut at the median of the longer side of their box until a group
# holds at most ECO_SPLIT_LOADS loads within ECO_SPLIT_SPAN um (half
# perimeter), and each group gets an ECO_SPLIT_BUFFER at its centre, or half
# way from the driver where it is one load. Clock nets and nets with a port
# are left as they are, and listed. Returns the number of buffers.
#
# Where those buffers would lie more than ECO_CHAIN_REACH um (Manhattan)
# from the driver, the buffers on the driver's net only move the long wire
# in front of them. In run top-9i's round, fill_last and fill_stage[1],
# driven from the spine's east end to one pin of each of the eight banks,
# got a buffer half way to each bank pin: the driver's net still ran about
# 240 um and read 845.6 ps at its buffer inputs at sign-off (top.9i). Such a
# net's loads are grouped again within ECO_CHAIN_SPAN um, and where that
# gives two groups or more, the groups are chained: each group's buffer
# stands at its centre and drives the group and the next group's buffer
# away from the driver, and the driver drives the nearest buffer only. For
# the fill nets that is one buffer in the spine at each bank column (a pair
# of pins 80 um apart), on hops of 162 um.
proc load_groups {loads {span ""}} {
    if {$span eq ""} {
        set span $::env(ECO_SPLIT_SPAN)
    }
    if {[llength $loads] <= 1} {
        return [list $loads]
    }
    set xs {}
    set ys {}
    foreach load $loads {
        lappend xs [lindex $load 1]
        lappend ys [lindex $load 2]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] <= $::env(ECO_SPLIT_LOADS) && $width + $height <= $span} {
        return [list $loads]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $index $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
        [load_groups [lrange $sorted $half end] $span]]
}

# Each group as {pins x y}: its centre, or half way from the driver for one
# load where half_way is set
proc group_places {groups driver half_way} {
    set places {}
    foreach group $groups {
        set pins {}
        set sx 0.0
        set sy 0.0
        foreach load $group {
            lappend pins [lindex $load 0]
            set sx [expr {$sx + [lindex $load 1]}]
            set sy [expr {$sy + [lindex $load 2]}]
        }
        set x [expr {$sx / [llength $group]}]
        set y [expr {$sy / [llength $group]}]
        if {$half_way && [llength $group] == 1} {
            set x [expr {($x + [lindex $driver 0]) / 2.0}]
            set y [expr {($y + [lindex $driver 1]) / 2.0}]
        }
        lappend places [list $pins $x $y \
            [expr {abs($x - [lindex $driver 0]) + abs($y - [lindex $driver 1])}]]
    }
    return $places
}

# The input pin of the buffer that now drives pin
proc buffer_input {pin} {
    set net [get_nets -of_objects [get_pins $pin]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    return [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
}

proc split_for_slew {} {
    global block
    sta::with_output_to_variable text {report_check_types -max_slew -violators}
    set nets [dict create]
    foreach line [split $text "\n"] {
        if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> pin]} {
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
        if {$net ne ""} {
            dict set nets [get_full_name $net] $net
        }
    }
    set buffers 0
    set index 0
    set ::split_nets {}
    dict for {name net} $nets {
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] ne "SIGNAL" || [llength [$db_net getBTerms]] > 0
                || [sta::is_clock [lindex [get_pins -of_objects $net] 0]]} {
            puts "slew split: $name left, a clock net or one with a port"
            continue
        }
        set driver ""
        set loads {}
        foreach pin [get_pins -of_objects $net] {
            set term [sta::sta_to_db_pin $pin]
            lassign [$term getAvgXY] found x y
            if {!$found} {
                set box [[$term getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            set x [ord::dbu_to_microns $x]
            set y [ord::dbu_to_microns $y]
            if {[$term isOutputSignal]} {
                set driver [list $x $y]
            } else {
                lappend loads [list $pin $x $y]
            }
        }
        if {$driver eq "" || [llength $loads] == 0} {
            puts "slew split: $name left, no driver or no load"
            continue
        }
        set groups [load_groups $loads]
        set places [group_places $groups $driver 1]
        lappend ::split_nets $name
        set reach [tcl::mathfunc::max {*}[lmap place $places {lindex $place 3}]]
        if {$reach > $::env(ECO_CHAIN_REACH)} {
            set chain [load_groups $loads $::env(ECO_CHAIN_SPAN)]
            if {[llength $chain] > 1} {
                # Farthest first: each buffer takes its group and the input
                # of the buffer put in before it
                set next {}
                foreach place [lsort -real -decreasing -index 3 [group_places $chain $driver 0]] {
                    lassign $place pins x y
                    insert_buffer -load_pins [concat $pins $next] -net $net \
                        -buffer_cell $::env(ECO_SPLIT_BUFFER) -location [list $x $y] \
                        -buffer_name eco_chain_$index -net_name eco_chain_net_$index
                    set next [get_full_name [buffer_input [lindex $pins 0]]]
                    lappend ::split_nets eco_chain_net_$index
                    incr index
                    incr buffers
                }
                puts [format "slew split: %s, %d loads chained in %d groups (star reach %.1f um)" \
                    $name [llength $loads] [llength $chain] $reach]
                continue
            }
        }
        foreach place $places {
            lassign $place pins x y
            insert_buffer -load_pins $pins -net $net -buffer_cell $::env(ECO_SPLIT_BUFFER) \
                -location [list $x $y] -buffer_name eco_split_$index -net_name eco_split_net_$index
            lappend ::split_nets eco_split_net_$index
            incr index
            incr buffers
        }
        puts [format "slew split: %s, %d loads in %d groups (reach %.1f um)" \
            $name [llength $loads] [llength $groups] $reach]
    }
    return $buffers
}

# The nets that the split makes or changes have no extracted wire, so the
# sizing saw their drivers' slew without it: run clean-11's routed round
# read 403.8 ps at the inputs of two split buffers (eco_split_1844656/A),
# against the limit of 320 ps. Each such net gets a wire load from the
# kit's signal capacitance per um over an estimate of its length (the
# half perimeter of its pins, or half the sum of the driver's Manhattan
# distances to its loads where that is longer), and the drivers are sized
# for slew again. Wire resistance is not modelled, so the slew limit's
# margin stays. Returns the number of nets loaded.
proc load_split_nets {} {
    # The signal capacitance per um that the kit's RC script gives the
    # estimates (set_wire_rc -signal), in the SDC's unit
    set file [open $::env(KIT_RC)]
    set text [read $file]
    close $file
    if {![regexp {set_wire_rc\s+-signal\s+-resistance\s+\S+\s+-capacitance\s+(\S+)} $text -> per_um]} {
        error "no signal capacitance in $::env(KIT_RC)"
    }
    set loaded 0
    # insert_buffer appends a number to the name that it is given, so the
    # new nets are found by pattern and each driver's own net by its name
    set nets {}
    foreach name $::split_nets {
        if {[string match eco_* $name]} {
            set found [get_nets -quiet ${name}*]
        } else {
            set found [get_nets -quiet $name]
        }
        foreach net $found {
            dict set nets [get_full_name $net] $net
        }
    }
    dict for {name net} $nets {
        set driver ""
        set points {}
        foreach pin [get_pins -of_objects $net] {
            set term [sta::sta_to_db_pin $pin]
            set box [[$term getInst] getBBox]
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {[$term isOutputSignal]} {
                set driver [list $x $y]
            } else {
                lappend points [list $x $y]
            }
        }
        if {$driver eq "" || ![llength $points]} {
            continue
        }
        set xs [lmap point [concat [list $driver] $points] {lindex $point 0}]
        set ys [lmap point [concat [list $driver] $points] {lindex $point 1}]
        set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set star 0.0
        foreach point $points {
            set star [expr {$star + abs([lindex $point 0] - [lindex $driver 0])
                                  + abs([lindex $point 1] - [lindex $driver 1])}]
        }
        set length [expr {max($length, $star / 2.0)}]
        set_load [expr {$per_um * $length}] $net
        incr loaded
    }
    return $loaded
}

# Useful skew: a register whose data input misses its setup limit or lies
# within the margin of it, while its outputs keep ECO_SKEW_SETUP ps of setup
# and that input ECO_SKEW_HOLD ps of hold, is clocked later by a chain of
# CTS_FINE_BUFFERs on its clock pin: one for each CTS_FINE_PS that the input
# misses the margin by, up to ECO_SKEW_STEPS, as long as its outputs and its
# input keep those figures before the last buffer (as before the only one). The hold repair that follows sees the
# scan input. Clock gates are left as they are. In run top-9g four port
# inputs missed by up to 5.4 ps into the ports' held and ready registers,
# which sit on column 0's register branch about 70 ps before the mean clock
# arrival that the input budget counts from, with 128 ps or more of setup at
# their outputs and 57 ps or more of hold at their inputs. In run clean-10
# the crossbar's select copies missed by up to 59.7 ps with 130.2 ps of setup
# at their outputs and 88.8 ps of hold at their inputs, and one buffer each
# left them up to 40 ps short. Every figure is read before the first buffer
# goes in, since the incremental update after insert_buffer leaves endpoints
# without a required time (run top-9l). Returns the number of buffers.
proc skew_late_registers {} {
    global block

    # The port budgets count from the register nearest each clock's mean
    # arrival, so clocking that one later would move every budget with it
    # (run top-9l: tr0_rsp_data_reg[89], 17.0 ps)
    set references {}
    foreach clock {clk ring_clk} {
        lappend references [get_full_name [lindex [at_mean_arrival $clock] 3]]
    }

    set names {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max $::env(ECO_SETUP_MARGIN) -sort_by_slack] {
        lappend names [get_full_name [$path_end pin]]
    }

    # Clock arrivals at SS. A register on a port path must stay within the
    # clocks check's window about the mean arrival of the core clock's
    # registers (5% of the period at every corner, 47.2 ps), and no register
    # may come later than ECO_SKEW_LATEST, under the specification's
    # insertion delay of 595 ps. Run clean-11's chains of four buffers put a
    # select copy at 603.9 ps against a mean of 535.5 ps. The mean is the
    # sign-off helper's, and a register's own arrival is read by its
    # procedure as in flow/clocks.tcl, midway between early and late.
    set mean [mean_clock_arrival clk ss]
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        dict set inputs [get_full_name $port] 1
    }
    set outputs {}
    foreach port [all_outputs] {
        dict set outputs [get_full_name $port] 1
    }
    puts [format "useful skew: mean clock arrival %.1f ps at SS, port registers up to %.1f ps, others up to %.1f ps" \
        $mean [expr {$mean + $::env(ECO_SKEW_PORT_SPREAD)}] $::env(ECO_SKEW_LATEST)]

    set chosen {}
    set buffers 0
    foreach pin_name $names {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq "" || [$pin is_top_level_port]} {
            continue
        }
        set inst_name [get_full_name [$pin instance]]
        set cell [get_cells $inst_name]
        set db_inst [sta::sta_to_db_inst $cell]
        if {[[$db_inst getMaster] isBlock] || ![[$db_inst getMaster] isSequential]} {
            continue
        }
        set clock_pin ""
        set setup 1e6
        set hold 1e6
        foreach cell_pin [get_pins -of_objects $cell] {
            set term [sta::sta_to_db_pin $cell_pin]
            # A register's clock pin has the signal type CLOCK
            if {[$term getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            if {[sta::is_clock $cell_pin] && [$term getIoType] eq "INPUT"} {
                set clock_pin $cell_pin
            } elseif {[$term isOutputSignal]} {
                if {[sta::is_clock $cell_pin]} {
                    # A clock gate: its output is a clock
                    set setup -1e6
                }
                set slack [get_property $cell_pin slack_max]
                if {$slack ne ""} {
                    set setup [expr {min($setup, $slack)}]
                }
            }
        }
        # Hold is read at the data input that misses setup; the scan input's
        # hold, live in the functional mode too, is left to the hold repair
        set slack [get_property $pin slack_min]
        if {$slack ne ""} {
            set hold $slack
        }
        set input [get_property $pin slack_max]
        if {$clock_pin eq "" || $setup < $::env(ECO_SKEW_SETUP) || $hold < $::env(ECO_SKEW_HOLD)
                || $buffers >= $::env(ECO_SKEW_LIMIT) || [get_full_name $clock_pin] in $references} {
            puts [format "useful skew: %s left, setup %.1f ps, output setup %.1f ps, input hold %.1f ps" \
                $inst_name $input $setup $hold]
            continue
        }
        # The latest arrival allowed: the port window where the register
        # takes a port's data or drives a port, else ECO_SKEW_LATEST
        set arrivals [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise 1]
        if {![dict exists $arrivals clk ss]} {
            puts "useful skew: $inst_name left, no arrival of clk at SS"
            continue
        }
        set arrival [expr {[dict get $arrivals clk ss] * 1e12}]
        set port ""
        foreach start [get_fanin -to $pin -startpoints_only -flat] {
            if {[dict exists $inputs [get_full_name $start]]} {
                set port [get_full_name $start]
                break
            }
        }
        if {$port eq ""} {
            set drivers [get_pins -of_objects $cell -filter "direction == output"]
            foreach end [expr {[llength $drivers] ? [get_fanout -from $drivers -endpoints_only -flat] : {}}] {
                if {[dict exists $outputs [get_full_name $end]]} {
                    set port [get_full_name $end]
                    break
                }
            }
        }
        set latest [expr {$port ne "" ? min($mean + $::env(ECO_SKEW_PORT_SPREAD), $::env(ECO_SKEW_LATEST))
                          : $::env(ECO_SKEW_LATEST)}]
        set room [expr {int(($latest - $arrival) / $::env(CTS_FINE_PS))}]
        if {$room < 1} {
            puts [format "useful skew: %s left, clock at %.1f ps against %.1f ps%s, setup %.1f ps" \
                $inst_name $arrival $latest [expr {$port ne "" ? " (port $port)" : ""}] $input]
            continue
        }
        set miss [expr {$::env(ECO_SETUP_MARGIN) - $input}]
        set steps [expr {max(1, int(ceil($miss / $::env(CTS_FINE_PS))))}]
        set steps [expr {min($steps, $::env(ECO_SKEW_STEPS), $room,
            1 + int(($setup - $::env(ECO_SKEW_SETUP)) / $::env(CTS_FINE_PS)),
            1 + int(($hold - $::env(ECO_SKEW_HOLD)) / $::env(CTS_FINE_PS)),
            $::env(ECO_SKEW_LIMIT) - $buffers)}]
        incr buffers $steps
        lappend chosen [list $db_inst [get_full_name $clock_pin] $steps]
        puts [format "useful skew: %s clocked later by %d buffers, setup %.1f ps, output setup %.1f ps, input hold %.1f ps, clock at %.1f ps against %.1f ps" \
            $inst_name $steps $input $setup $hold $arrival $latest]
    }

    set index 0
    foreach register $chosen {
        lassign $register db_inst clock_name steps
        set box [$db_inst getBBox]
        for {set step 0} {$step < $steps} {incr step} {
            insert_buffer -load_pins [list [get_pins $clock_name]] -buffer_cell $::env(CTS_FINE_BUFFER) \
                -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
                -buffer_name eco_skew_$index -net_name eco_skew_net_$index
            incr index
        }
    }
    return $index
}

# Shift-mode hold misses left by the repair, mended at the endpoint itself:
# a delay cell on the endpoint pin alone, the smallest of REPAIR_HOLD_CELLS,
# in up to three passes. An endpoint with less than ECO_SHIFT_GUARD ps of
# functional setup is left as it is and reported. Names are read before a cell goes in, since the
# incremental update leaves the path ends dangling. Returns the number of
# cells.
proc hold_at_endpoints {guarded_pins} {
    set cells 0
    for {set pass 1} {$pass <= 3} {incr pass} {
        set misses {}
        foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max 0 -sort_by_slack] {
            lappend misses [get_full_name [$path_end pin]]
        }
        set added 0
        foreach pin_name $misses {
            set pin [get_pins -quiet $pin_name]
            if {$pin eq "" || [$pin is_top_level_port]} {
                puts "shift hold: $pin_name left (a port)"
                continue
            }
            if {[dict exists $guarded_pins $pin_name]} {
                puts "shift hold: $pin_name left (guarded), [format %.1f [get_property $pin slack_min]] ps"
                continue
            }
            set inst [sta::sta_to_db_inst [$pin instance]]
            set box [$inst getBBox]
            insert_buffer -load_pins [list $pin] -buffer_cell [lindex $::env(REPAIR_HOLD_CELLS) 0] \
                -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
                -buffer_name eco_hold_$cells -net_name eco_hold_net_$cells
            incr cells
            incr added
        }
        puts "shift hold: pass $pass, [llength $misses] endpoints under zero, $added cells"
        sta::find_timing -full_update
        if {!$added} {
            break
        }
    }
    return $cells
}

proc read_extraction {spef} {
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}

# ----------------------------------------------------------------------------
# Functional repair
# ----------------------------------------------------------------------------

if {$step eq "func"} {
    read_extraction $::env(ECO_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    report_state "functional mode before the round"

    # Sizes and thresholds only: a net that a repair adds has no extracted
    # wire, and the repair reads it as none. In run top-9 repair_design and
    # repair_timing with buffering took setup from -62.8 ps to +100.9 ps on
    # that reading, and the detailed route of their buffers to -83.0 ps.
    set before [masters]
    global_route -start_incremental
    # The clock buffers go in first: after the sizing below, whose swaps
    # drop their nets' parasitics in the session, a test on run top-9g's
    # routed database read -5,969.4 ps once they were in, and -73.2 ps
    # (unchanged) with them put in first.
    if {[info exists ::env(ECO_SKEW)] && $::env(ECO_SKEW)} {
        puts "useful skew buffers  [skew_late_registers]"
        # The incremental update after insert_buffer left endpoints without
        # a required time, whose slack then read as minus their arrival (run
        # top-9l: -1,404.1 ps against -44.2 ps), so the design is timed again
        # in full.
        sta::find_timing -full_update
        report_state "functional mode after the useful skew, on the extraction"
    }
    size_for_slew
    if {[info exists ::env(ECO_SPLIT)] && $::env(ECO_SPLIT)} {
        puts "slew split buffers  [split_for_slew]"
        report_state "functional mode after the slew split, on the extraction"
        puts "split nets with a wire load  [load_split_nets]"
        size_for_slew
        report_state "functional mode after sizing the split nets' drivers"
    }

    # A net whose wire sets its slew even behind the largest driver gets
    # repeaters (run top-9e: 16 pins over the limit after the round, among
    # them spine nets of 160 um on M4 behind BUFx16f and BUFx24 drivers).
    # Their nets read without wire until the round's route is extracted.
    # The limit already stands ECO_SLEW_MARGIN below the kit's (size_for_slew).
    if {[info exists ::env(ECO_SLEW_BUFFERS)] && $::env(ECO_SLEW_BUFFERS)} {
        repair_design -slew_margin 0 -cap_margin 0
        report_state "functional mode after the slew repair, on the extraction"
    }
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$::env(ECO_SETUP_ARGS)
    report_state "functional mode after sizing, on the extraction"
    unset_dont_use $::env(REPAIR_HOLD_CELLS)
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
        -max_buffer_percent $::env(REPAIR_HOLD_BUFFERS)
    puts "hold cells moved to their loads  [hold_cells_to_loads $before]"
    legalize $before
    global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/congestion_eco.rpt
    global_connect
    check_placement -verbose

    # On the extraction still: the hold repair's nets read without wire
    report_state "functional mode after the repair, on the extraction"

    # Nets whose driver has less than ECO_SHIFT_GUARD ps of functional setup,
    # for the shift step, which sees no functional constraint
    set guard [open $::env(OUT).guard w]
    set guarded 0
    set drivers {}
    foreach pin [get_pins -of_objects [get_cells *] -filter "direction==output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $::env(ECO_SHIFT_GUARD)} {
            lappend drivers [get_nets -quiet -of_objects $pin]
        }
    }
    foreach port [all_inputs] {
        set slack [get_property $port slack_max]
        if {$slack ne "" && $slack < $::env(ECO_SHIFT_GUARD)} {
            lappend drivers [get_nets -quiet [get_full_name $port]]
        }
    }
    foreach net $drivers {
        if {$net eq ""} {
            continue
        }
        puts $guard "net [get_full_name $net]"
        incr guarded
        # and its loads under the same figure
        foreach load [get_pins -quiet -of_objects $net] {
            if {[get_property $load direction] ne "input"} {
                continue
            }
            set slack [get_property $load slack_max]
            if {$slack ne "" && $slack < $::env(ECO_SHIFT_GUARD)} {
                puts $guard "pin [get_full_name $load]"
            }
        }
    }
    close $guard
    puts "nets guarded for the shift step  $guarded"
    write_db $::env(OUT)
    exit
}

# ----------------------------------------------------------------------------
# Shift-mode hold
# ----------------------------------------------------------------------------

# scan_clk clocks the core's and the ring's registers together, so paths
# between the two trees are live in every capture cycle.
if {$step eq "shift"} {
    read_extraction $::env(ECO_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(REPAIR_SHIFT_SDC)

    # With scan_en held high, the kit's clock gates pass no rising edge to
    # OpenSTA, so no gated register would have a clock; sign-off mends
    # that arc. The enable is freed here, which times the capture paths
    # and the shift paths together.
    unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
    report_state "shift mode before the repair"

    # The functional step's guarded nets keep their loads: a hold buffer
    # there would delay functional paths that the shift SDC does not time.
    # In run clean-10 this step put an HB4 (129.9 ps at SS) behind the ports
    # sh0_req_addr[6] and sh1_req_addr[6], and the functional setup of the
    # crossbar's select copies fell from -59.7 ps to -118.1 ps on the
    # routed extraction. Hold misses whose path has no other net are then
    # mended at their own endpoint, unless that endpoint is itself guarded.
    set guarded {}
    set guarded_pins [dict create]
    if {[file exists $::env(IN).guard]} {
        set file [open $::env(IN).guard]
        foreach line [split [string trim [read $file]] "\n"] {
            lassign $line kind name
            if {$kind eq "net"} {
                set net [get_nets -quiet $name]
                if {$net ne ""} {
                    lappend guarded $net
                }
            } else {
                dict set guarded_pins $name 1
            }
        }
        close $file
    } elseif {[info exists ::env(ECO_SHIFT_GUARD)]} {
        error "no list of guarded nets beside $::env(IN)"
    }
    puts "nets guarded  [llength $guarded]"
    if {[llength $guarded]} {
        set_dont_touch $guarded
    }

    set before [masters]
    global_route -start_incremental
    unset_dont_use $::env(REPAIR_HOLD_CELLS)
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
        -max_buffer_percent $::env(REPAIR_HOLD_BUFFERS)
    if {[llength $guarded]} {
        unset_dont_touch $guarded
    }
    report_state "shift mode after the repair"
    puts "endpoint hold cells  [hold_at_endpoints $guarded_pins]"
    puts "hold cells moved to their loads  [hold_cells_to_loads $before]"
    legalize $before
    global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/congestion_eco_shift.rpt
    global_connect
    check_placement -verbose
    write_db $::env(OUT)
    exit
}

# ----------------------------------------------------------------------------
# Detailed route of the changed nets
# ----------------------------------------------------------------------------

# The detailed router can stop with DRT-1231 on a pin that it finds no
# access point for, on a net that no repair touched (run top-9e:
# u_ring_regs.bist_done_q[7]/SE, ten minutes in). Such a net loses its wires
# and the route starts again (ECO_CLEAR_PINS).
if {$step eq "route"} {
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    foreach pin [expr {[info exists ::env(ECO_CLEAR_PINS)] ? $::env(ECO_CLEAR_PINS) : {}}] {
        # The router prints the name as the database holds it, brackets
        # escaped or not
        set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $name]]
        }
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        }
        if {$inst eq "NULL"} {
            error "no instance $name for the pin $pin that the router named"
        }
        set term [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
        set net [$term getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "wires taken off [$net getName] for $pin"
    }
    detailed_route \
        -output_drc $::env(BUILD)/reports/eco_route_drc.rpt \
        -droute_end_iter $::env(ROUTE_ITERATIONS) \
        -verbose 1
    write_db $::env(OUT)
    exit
}

# ----------------------------------------------------------------------------
# Threshold swaps on the last round's extraction
# ----------------------------------------------------------------------------

# The kit's L, R and SL flavours of a cell have the same outline and pins
# and differ only in their implant layers, so a swap between them leaves
# every wire and the extraction as they are, and needs no detailed route.
# Sizing in the round moves pins and its nets are routed again: on run
# top-9e it read -13.4 ps on the extraction and -52.9 ps once routed. Here
# every L or R cell on a path within ECO_SETUP_MARGIN of its setup limit
# takes its SL flavour, worst paths first, unless its own hold slack, at
# either corner, is below twice ECO_HOLD_MARGIN. Clock gates, the clock
# network and the hold cells keep their flavour.
# A register's hold is read at its data inputs as well as at its outputs; a
# cell that drives a clock keeps its flavour. Returns {clocked hold}.
proc vt_cell_hold {inst_name} {
    global block
    set inst [$block findInst $inst_name]
    set master [$inst getMaster]
    set clocked 0
    set hold 1e6
    foreach term [$inst getITerms] {
        if {[$term getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [get_pins -quiet $inst_name/[[$term getMTerm] getName]]
        if {$pin eq ""} {
            continue
        }
        if {[sta::is_clock $pin]} {
            if {[$term isOutputSignal]} {
                set clocked 1
            }
            continue
        }
        if {[$term isOutputSignal] || [$master isSequential]} {
            set hold [expr {min($hold, [get_property $pin slack_min])}]
        }
    }
    return [list $clocked $hold]
}

proc vt_swap_candidates {margin hold_floor done_name} {
    upvar $done_name done
    global block
    set swaps {}
    set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 4 \
        -slack_max $margin -sort_by_slack]
    # Names first: a hold query searches again and leaves the path ends
    # that find_timing_paths returned dangling (an assertion in OpenSTA).
    set names {}
    foreach path_end $paths {
        foreach pin [[$path_end path] pins] {
            if {[$pin is_top_level_port]} {
                continue
            }
            set inst_name [get_full_name [$pin instance]]
            if {[dict exists $done $inst_name]} {
                continue
            }
            dict set done $inst_name 1
            lappend names $inst_name
        }
    }
    foreach inst_name $names {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            continue
        }
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base vt]
                || [string match HB* $base] || [string match ICG* $base]} {
            continue
        }
        set target [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
        if {$target eq "NULL"} {
            continue
        }
        lassign [vt_cell_hold $inst_name] clocked hold
        if {$clocked || $hold < $hold_floor} {
            continue
        }
        lappend swaps [list $inst_name [$target getName]]
    }
    return $swaps
}

if {$step eq "vt"} {
    read_extraction $::env(ECO_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    report_state "functional mode before the threshold swaps"
    # The router's callbacks on a swap need its incremental state, which
    # the swaps leave unused: no net is routed again.
    global_route -start_incremental
    set done [dict create]
    set total 0
    # Slacks in the SDC's unit, ps
    set hold_floor [expr {2 * $::env(ECO_HOLD_MARGIN)}]
    for {set round 1} {$round <= 8} {incr round} {
        set swaps [vt_swap_candidates $::env(ECO_SETUP_MARGIN) $hold_floor done]
        foreach swap $swaps {
            lassign $swap name target
            replace_cell [get_cells $name] $target
        }
        # A swap drops the parasitics of the cell's nets in the session
        # (the eco test on run top-9e read -822.6 ps after 252 swaps, a new
        # session on the same database and extraction -101.3 ps): the
        # unchanged extraction is read again.
        read_extraction $::env(ECO_SPEF)
        incr total [llength $swaps]
        puts "threshold swaps, pass $round: [llength $swaps] cells"
        if {[llength $swaps] == 0} {
            break
        }
    }
    puts "threshold swaps in all  $total cells"

    # Cells on paths that still miss whose hold lay under the floor but at
    # least ECO_HOLD_MARGIN: swapped on trial, read again on the
    # extraction, and swapped back where their hold then lies under
    # ECO_HOLD_MARGIN (run top-9g: its worst path left its select register
    # at L, hold 18.4 ps against the floor of 20 ps).
    if {![info exists ::env(ECO_VT_TRIAL)] || $::env(ECO_VT_TRIAL)} {
        set trial_done [dict create]
        set trials [vt_swap_candidates 0 $::env(ECO_HOLD_MARGIN) trial_done]
        set old [dict create]
        foreach swap $trials {
            lassign $swap name target
            dict set old $name [[[$block findInst $name] getMaster] getName]
            replace_cell [get_cells $name] $target
        }
        read_extraction $::env(ECO_SPEF)
        set back 0
        foreach swap $trials {
            set name [lindex $swap 0]
            lassign [vt_cell_hold $name] clocked hold
            if {$hold < $::env(ECO_HOLD_MARGIN)} {
                replace_cell [get_cells $name] [dict get $old $name]
                incr back
                puts [format "threshold trial: %s back to %s, hold %.1f ps" $name [dict get $old $name] $hold]
            }
        }
        if {$back} {
            read_extraction $::env(ECO_SPEF)
        }
        puts "threshold swaps on trial  [llength $trials] cells, $back swapped back"
    }
    report_state "functional mode after the threshold swaps, on the same extraction"
    write_db $::env(OUT)
    exit
}

# ----------------------------------------------------------------------------
# Timing report of a routed round
# ----------------------------------------------------------------------------

if {$step eq "report"} {
    read_extraction $::env(ECO_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(ECO_MODE_SDC)
    if {$::env(ECO_MODE_SDC) eq $::env(REPAIR_SHIFT_SDC)} {
        unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
    }
    report_state "$::env(ECO_MODE_SDC) on the extraction"
    exit
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

# Each step runs in a session of its own on the last step's database.
proc session {step in out args} {
    exec env ECO_STEP=$step IN=$in OUT=$out {*}$args \
        openroad -no_init -no_splash -threads $::env(FLOW_THREADS) -exit flow/rpc_top_eco.tcl \
        >& $::env(BUILD)/logs/5_2_eco_${step}_[file tail [file rootname $out]].log
}

proc extract {in spef} {
    exec env IN=$in OUT=$spef openroad -no_init -no_splash -exit flow/rpc_top_extract.tcl \
        >& $::env(BUILD)/logs/5_2_eco_extract.log
}

proc summary {log} {
    set text [exec cat $log]
    set lines {}
    foreach line [split $text "\n"] {
        if {[regexp {^(functional|shift|constraints|threshold|worst slack|tns|pins over|slew split buffers|useful skew buffers)} $line]} {
            lappend lines $line
        }
    }
    puts [join $lines "\n"]
}

set current $::env(IN)
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    set spef $::env(BUILD)/5_2_eco_$round.spef
    extract $current $spef
    set base $::env(BUILD)/5_2_eco_$round
    session func $current ${base}_func.odb ECO_SPEF=$spef
    summary $::env(BUILD)/logs/5_2_eco_func_5_2_eco_${round}_func.log
    set repaired ${base}_func.odb
    if {$::env(ECO_SHIFT_HOLD)} {
        session shift $repaired ${base}_shift.odb ECO_SPEF=$spef
        summary $::env(BUILD)/logs/5_2_eco_shift_5_2_eco_${round}_shift.log
        set repaired ${base}_shift.odb
    }
    # Pins on which an earlier run of the same placement stopped
    # (ECO_CLEAR_PINS_FIRST, on make's command line): the router names them
    # late, after 1 h 43 min of run top-9j's first attempt, which stopped on
    # the same pin as run top-9g's
    set clear [expr {[info exists ::env(ECO_CLEAR_PINS_FIRST)] ? $::env(ECO_CLEAR_PINS_FIRST) : {}}]
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {session route $repaired ${base}_route.odb ECO_CLEAR_PINS=$clear}]} {
            break
        }
        set log [exec cat $::env(BUILD)/logs/5_2_eco_route_5_2_eco_${round}_route.log]
        if {$attempt == 4 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
            error "the eco's detailed route failed (attempt $attempt)"
        }
        lappend clear $pin
        puts "detailed route stopped on $pin: again without its net's wires"
    }
    set current ${base}_route.odb

    # Both modes on the new extraction
    set spef $::env(BUILD)/5_2_eco_${round}_routed.spef
    extract $current $spef
    foreach sdc [list $::env(FLOW_SDC) $::env(REPAIR_SHIFT_SDC)] {
        session report $current ${base}_[file rootname [file tail $sdc]].odb ECO_SPEF=$spef ECO_MODE_SDC=$sdc
        summary $::env(BUILD)/logs/5_2_eco_report_5_2_eco_${round}_[file rootname [file tail $sdc]].log
    }
}
# Threshold swaps on the last round's extraction, which they leave valid,
# and both modes reported again on it
if {![info exists ::env(ECO_VT_SWAP)] || $::env(ECO_VT_SWAP)} {
    set swapped $::env(BUILD)/5_2_eco_vt.odb
    session vt $current $swapped ECO_SPEF=$spef
    summary $::env(BUILD)/logs/5_2_eco_vt_5_2_eco_vt.log
    set current $swapped
    foreach sdc [list $::env(FLOW_SDC) $::env(REPAIR_SHIFT_SDC)] {
        session report $current $::env(BUILD)/5_2_eco_vt_[file rootname [file tail $sdc]].odb \
            ECO_SPEF=$spef ECO_MODE_SDC=$sdc
        summary $::env(BUILD)/logs/5_2_eco_report_5_2_eco_vt_[file rootname [file tail $sdc]].log
    }
}
file copy -force $current $::env(OUT)
