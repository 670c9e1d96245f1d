# ============================================================================
# rpc_top_trim.tcl : slower flavours of the eco's skew buffers at the last
#                    setup misses
# ============================================================================

# A register that the eco's useful skew clocked later (flow/rpc_top_eco.tcl,
# skew_late_registers) has a chain of CTS_FINE_BUFFERs, named eco_skew_N, on
# its clock pin alone, in steps of about 17 ps at SS. The port window of the
# clocks check then leaves a select copy two buffers late with no room for a
# third. The kit's SL, L and R flavours of a buffer have the same outline and
# pins, and at SS a BUFx2 driving one register takes about 17, 21 and 26 ps:
# a flavour step moves the register's clock by 3 to 9 ps, and no wire or
# extraction changes.
#
# Every register whose data input misses MARGIN_TRIM_TARGET ps of setup (func, SS,
# on the routed extraction) and has such a chain takes one flavour step on
# one of its buffers a pass, the fastest buffer first, and is read again on
# the same extraction. A step is taken back, and the register left, when its
# clock then comes later than the port window (mean arrival of clk plus
# MARGIN_TRIM_SPREAD ps, at SS and at FF) for a register on a port path, or
# later than ECO_SKEW_LATEST otherwise, when an input's hold falls under
# ECO_HOLD_MARGIN, when an output's setup falls under MARGIN_TRIM_TARGET, or when
# the data input gains nothing. Hold in shift mode is read in a session of
# its own afterwards (step shift), where a register whose inputs fall under
# ECO_HOLD_MARGIN gives back one step a pass, its slowest buffer first.
#
# The margin stage runs both steps (flow/rpc_top_margin.tcl) with IN, OUT,
# TRIM_SPEF, TRIM_STEP (func or shift) and TRIM_LIST (the registers trimmed,
# written by func and read by shift); its settings are MARGIN_TRIM_TARGET,
# MARGIN_TRIM_SPREAD and MARGIN_TRIM_PASSES.

set step $::env(TRIM_STEP)

read_db $::env(IN)
source flow/open.tcl
source $::env(KIT_RC)
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) \
    -clock $::env(CTS_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)
set block [ord::get_db_block]

proc read_extraction {} {
    foreach corner {ss ff} {
        read_spef -corner $corner $::env(TRIM_SPEF)
    }
}

proc report_state {title} {
    puts "$title"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
}

# The skew buffers on a register's clock pin, nearest the register first
proc skew_chain {inst} {
    set chain {}
    set term [$inst findITerm CLK]
    while {$term ne "NULL"} {
        set net [$term getNet]
        if {$net eq "NULL"} {
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set buffer [$driver getInst]
        if {![string match eco_skew_* [$buffer getName]]} {
            break
        }
        lappend chain $buffer
        set term [$buffer findITerm A]
    }
    return $chain
}

# The next slower flavour of a master, or "" for the slowest
proc slower {master} {
    if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
        set next [dict get {SL L L R R ""} $flavour]
        if {$next ne ""} {
            return $stem$next
        }
    }
    return ""
}

# Clock arrival of a register in ps at a corner
proc arrival {inst corner} {
    set pin [get_pins [$inst getName]/CLK]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals clk $corner]} {
        return ""
    }
    return [expr {[dict get $arrivals clk $corner] * 1e12}]
}

# {input setup, least output setup, least input hold} of a register; the
# input is the data pin that missed
proc figures {inst data_pin} {
    set input [get_property [get_pins [$inst getName]/$data_pin] slack_max]
    set output 1e6
    set hold 1e6
    foreach term [$inst getITerms] {
        if {[$term getSigType] ne "SIGNAL"} {
            continue
        }
        set name [[$term getMTerm] getName]
        if {$name eq "CLK"} {
            continue
        }
        set pin [get_pins -quiet [$inst getName]/$name]
        if {$pin eq ""} {
            continue
        }
        if {[$term isOutputSignal]} {
            set slack [get_property $pin slack_max]
            if {$slack ne ""} {
                set output [expr {min($output, $slack)}]
            }
        } else {
            set slack [get_property $pin slack_min]
            if {$slack ne ""} {
                set hold [expr {min($hold, $slack)}]
            }
        }
    }
    return [list $input $output $hold]
}

read_extraction
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Shift-mode hold of the trimmed registers
# ----------------------------------------------------------------------------

if {$step eq "shift"} {
    read_sdc $::env(REPAIR_SHIFT_SDC)
    unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
    global_route -start_incremental
    set open {}
    foreach line [split [string trim [exec cat $::env(TRIM_LIST)]] "\n"] {
        if {$line ne ""} {
            lappend open [$block findInst $line]
        }
    }
    # A register under the hold margin gives back one flavour step a pass,
    # its slowest buffer first, until its hold is met or its buffers are SL
    set restored 0
    for {set pass 1} {$pass <= $::env(MARGIN_TRIM_PASSES) && [llength $open]} {incr pass} {
        set stepped {}
        foreach inst $open {
            lassign [figures $inst D] input output hold
            puts [format "trim shift, pass %d: %s input hold %.1f ps" $pass [$inst getName] $hold]
            if {$hold >= $::env(ECO_HOLD_MARGIN)} {
                continue
            }
            set worst ""
            set worst_rank 0
            foreach buffer [skew_chain $inst] {
                set rank [lsearch {SL L R} [lindex [split [[$buffer getMaster] getName] _] end]]
                if {$rank > $worst_rank} {
                    set worst $buffer
                    set worst_rank $rank
                }
            }
            if {$worst eq ""} {
                puts "trim shift: [$inst getName] left at SL, hold [format %.1f $hold] ps"
                continue
            }
            set master [[$worst getMaster] getName]
            set faster [string range $master 0 [string last _ $master]][lindex {SL SL L} $worst_rank]
            replace_cell [get_cells [$worst getName]] $faster
            puts "trim shift: [$inst getName], [$worst getName] back to $faster"
            incr restored
            lappend stepped $inst
        }
        set open $stepped
        if {[llength $stepped]} {
            read_extraction
        }
    }
    puts "trim shift: $restored flavour steps given back"
    report_state "shift mode after the trim, on the same extraction"
    write_db $::env(OUT)
    exit
}

# ----------------------------------------------------------------------------
# Functional trim
# ----------------------------------------------------------------------------

read_sdc $::env(FLOW_SDC)
report_state "functional mode before the trim"
# The router's callbacks on a swap need its incremental state; no net is
# routed again.
global_route -start_incremental

set target $::env(MARGIN_TRIM_TARGET)
set mean_ss [mean_clock_arrival clk ss]
set mean_ff [mean_clock_arrival clk ff]
puts [format "trim: mean clock arrival %.1f ps at SS and %.1f ps at FF, port registers up to %.1f ps over it" \
    $mean_ss $mean_ff $::env(MARGIN_TRIM_SPREAD)]
set inputs {}
foreach port [all_inputs -no_clocks] {
    dict set inputs [get_full_name $port] 1
}
set outputs {}
foreach port [all_outputs] {
    dict set outputs [get_full_name $port] 1
}

# Candidates: registers with a skew chain whose data input misses the target.
# Names first: a later query leaves the path ends dangling.
set ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
        -slack_max $target -sort_by_slack] {
    lappend ends [list [get_full_name [$path_end pin]] [$path_end slack]]
}
set candidates {}
foreach end $ends {
    lassign $end pin_name slack
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [$pin is_top_level_port]} {
        puts [format "trim: %s left, a port (%.1f ps)" $pin_name [sta::time_sta_ui $slack]]
        continue
    }
    set inst_name [get_full_name [$pin instance]]
    set inst [sta::sta_to_db_inst [$pin instance]]
    set data_pin [string range $pin_name [expr {[string last / $pin_name] + 1}] end]
    # A clock gate, whose output is a clock, is left as the eco leaves it
    if {![[$inst getMaster] isSequential] || [$inst findITerm CLK] eq "NULL"
            || [$inst findITerm GCLK] ne "NULL"} {
        puts [format "trim: %s left, no register (%.1f ps)" $pin_name [sta::time_sta_ui $slack]]
        continue
    }
    set chain [skew_chain $inst]
    if {![llength $chain]} {
        puts [format "trim: %s left, no skew buffer on its clock (%.1f ps)" $pin_name [sta::time_sta_ui $slack]]
        continue
    }
    # On a port path: a port in the data input's fan-in, or an output port
    # in the register's fan-out
    set port 0
    foreach start [get_fanin -to [get_pins $pin_name] -startpoints_only -flat] {
        if {[dict exists $inputs [get_full_name $start]]} {
            set port 1
            break
        }
    }
    if {!$port} {
        set drivers [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"]
        foreach end_pin [expr {[llength $drivers] ? [get_fanout -from $drivers -endpoints_only -flat] : {}}] {
            if {[dict exists $outputs [get_full_name $end_pin]]} {
                set port 1
                break
            }
        }
    }
    lappend candidates [list $inst $data_pin $port]
}
puts "trim: [llength $candidates] registers with skew buffers under $target ps"

set open $candidates
set trimmed {}
set swaps 0
for {set pass 1} {$pass <= $::env(MARGIN_TRIM_PASSES) && [llength $open]} {incr pass} {
    # One flavour step on each open register: its fastest buffer
    set stepped {}
    foreach candidate $open {
        lassign $candidate inst data_pin port
        lassign [figures $inst $data_pin] input output hold
        if {$input >= $target} {
            continue
        }
        set best ""
        set best_rank 9
        foreach buffer [skew_chain $inst] {
            set master [[$buffer getMaster] getName]
            set rank [lsearch {SL L R} [lindex [split $master _] end]]
            if {[slower $master] ne "" && $rank < $best_rank} {
                set best $buffer
                set best_rank $rank
            }
        }
        if {$best eq ""} {
            puts [format "trim: %s left, every buffer at its slowest flavour, setup %.1f ps" [$inst getName] $input]
            continue
        }
        set old [[$best getMaster] getName]
        replace_cell [get_cells [$best getName]] [slower $old]
        lappend stepped [list $candidate $best $old $input]
    }
    if {![llength $stepped]} {
        break
    }
    # A swap drops the parasitics of the cell's nets in the session
    read_extraction
    set open {}
    set back {}
    foreach entry $stepped {
        lassign $entry candidate buffer old before
        lassign $candidate inst data_pin port
        lassign [figures $inst $data_pin] input output hold
        set late_ss [arrival $inst ss]
        set late_ff [arrival $inst ff]
        set limit_ss [expr {$port ? $mean_ss + $::env(MARGIN_TRIM_SPREAD) : $::env(ECO_SKEW_LATEST)}]
        set limit_ff [expr {$port ? $mean_ff + $::env(MARGIN_TRIM_SPREAD) : $::env(ECO_SKEW_LATEST)}]
        set reason ""
        if {$late_ss eq "" || $late_ff eq ""} {
            set reason "no arrival of clk"
        } elseif {$late_ss > $limit_ss || $late_ff > $limit_ff} {
            set reason [format "clock at %.1f ps (SS) and %.1f ps (FF) against %.1f and %.1f" $late_ss $late_ff $limit_ss $limit_ff]
        } elseif {$hold < $::env(ECO_HOLD_MARGIN)} {
            set reason [format "input hold %.1f ps" $hold]
        } elseif {$output < $target} {
            set reason [format "output setup %.1f ps" $output]
        } elseif {$input <= $before} {
            set reason [format "setup %.1f ps for %.1f ps" $input $before]
        }
        if {$reason ne ""} {
            lappend back [list $buffer $old]
            puts "trim: [$inst getName] step on [$buffer getName] taken back, $reason"
            continue
        }
        incr swaps
        dict set trimmed [$inst getName] 1
        puts [format "trim: %s, %s to %s, setup %.1f to %.1f ps, output setup %.1f ps, input hold %.1f ps, clock at %.1f ps (SS)" \
            [$inst getName] [$buffer getName] [[$buffer getMaster] getName] $before $input $output $hold $late_ss]
        lappend open $candidate
    }
    foreach entry $back {
        lassign $entry buffer old
        replace_cell [get_cells [$buffer getName]] $old
    }
    if {[llength $back]} {
        read_extraction
    }
    puts "trim, pass $pass: [expr {[llength $stepped] - [llength $back]}] steps kept, [llength $back] taken back"
}
set out [open $::env(TRIM_LIST) w]
foreach name [dict keys $trimmed] {
    puts $out $name
}
close $out
puts "trim: [dict size $trimmed] registers, $swaps flavour steps"
report_state "functional mode after the trim, on the same extraction"
write_db $::env(OUT)
