# ============================================================================
# rpc_bank_eco.tcl : timing repair on the routed bank's extraction
# ============================================================================

read_db $::env(IN)
source flow/open.tcl
source $::env(KIT_RC)
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) \
    -clock $::env(CTS_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)
set_dont_use $::env(KIT_DONT_USE)
set block [ord::get_db_block]

# Extracted parasitics
# Global routing estimated setup 25 ps better than extraction on this block,
# so the last repair works on the extracted wires, read for each corner.
set spef $::env(BUILD)/5_2_eco.spef
exec env IN=$::env(IN) OUT=$spef openroad -no_init -no_splash -exit flow/rpc_bank_extract.tcl \
    >& $::env(BUILD)/logs/5_2_eco_extract.log
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/test_pins.tcl

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Cells before repair
# A cell is kept by its footprint: the kit's flavours of one cell share
# their layout apart from the implant, so a threshold swap needs no routing.
proc footprint {inst} {
    regsub {_(L|R|SL)$} [[$inst getMaster] getName] {} cell
    return [list $cell [$inst getOrient] {*}[$inst getLocation]]
}
set before [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [footprint $inst]
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Threshold swaps
# Scan flops may take them too. Any other move of repair_timing needs new
# wires, and buffering stopped OpenROAD with a segmentation fault on
# extracted parasitics. A swap without the global router watching stops
# OpenROAD too, so it is started, but never asked to route again, which
# would take the detailed wires off every net that a swap touched.
global_route -start_incremental
unset_dont_use [get_lib_cells */SDF*]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$::env(ECO_SETUP_ARGS)

# The repair drops the parasitics of every net on a cell that it touched.
# Threshold swaps keep the wires, so the extraction still holds for them.
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}
report_worst_slack -max -digits 1
report_tns -digits 1

# Useful skew
# Registers and clock gates that still miss setup get a later clock where a
# clock buffer or gate on their branch takes a slower flavour, which keeps
# its wires. A swap stays when the total negative slack improves by 0.1 ps,
# or by half of what is left where less than 0.2 ps is left, the worst
# setup slack does not fall, and hold keeps ECO_SKEW_HOLD_PS or what it
# had. The swaps go through the database, which keeps the extracted
# parasitics.
proc clock_driver {inst} {
    set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set pin CLK
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return NULL
    }
    return [$driver getInst]
}

proc slacks {} {
    return [list [sta::total_negative_slack -max] [sta::worst_slack -max] [sta::worst_slack -min]]
}

# The least gain in total negative slack (ps) that a swap must bring
proc least_gain {tns} {
    return [expr {min(0.1, -$tns / 2.0)}]
}

set skewed 0
if {$::env(ECO_SKEW_FLAVOURS) ne ""} {
    for {set round 0} {$round < $::env(ECO_SKEW_ROUNDS)} {incr round} {
        # Port budgets count from the registers' mean clock arrival, which
        # the last round's swaps have moved: the SDC is read again, as
        # sign-off reads it, and a cell refused before is tried again.
        read_sdc $::env(FLOW_SDC)
        source flow/test_pins.tcl
        set tried [dict create]

        set drivers {}
        foreach path [find_timing_paths -path_delay max -group_path_count 400 -slack_max 0] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]]
            if {$inst eq "NULL" || ![regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} {
                continue
            }
            set driver [clock_driver $inst]
            for {set level 0} {$level < $::env(ECO_SKEW_LEVELS) && $driver ne "NULL"} {incr level} {
                set master [[$driver getMaster] getName]
                if {![regexp {^(BUF|ICG)} $master]} {
                    break
                }
                if {[lsearch $drivers $driver] < 0} {
                    lappend drivers $driver
                }
                set driver [clock_driver $driver]
            }
        }
        set kept 0
        foreach driver $drivers {
            set name [$driver getName]
            if {[dict exists $tried $name]} {
                continue
            }
            dict set tried $name 1
            set master [[$driver getMaster] getName]
            if {![regsub {_SL$} $master {} base]} {
                continue
            }
            lassign [slacks] tns wns hold
            set best [$driver getMaster]
            set best_tns $tns
            foreach flavour $::env(ECO_SKEW_FLAVOURS) {
                set slower [[ord::get_db] findMaster ${base}_$flavour]
                $driver swapMaster $slower
                lassign [slacks] new_tns new_wns new_hold
                if {$new_tns > $best_tns + [least_gain $tns] && $new_wns >= $wns - 0.01
                    && $new_hold >= min($hold, $::env(ECO_SKEW_HOLD_PS))} {
                    set best $slower
                    set best_tns $new_tns
                }
            }
            $driver swapMaster $best
            if {[$best getName] ne $master} {
                incr kept
            }
        }
        incr skewed $kept
        if {$kept == 0} {
            break
        }
    }
}
puts "clock cells slowed for skew  $skewed"

# Registers that still miss setup take the fastest flavour themselves, for
# its shorter setup time, on the same terms.
# The endpoints are named before any swap, since a swap leaves the path
# ends of the search behind, and get_property on one of them then aborts
# OpenSTA (run clean-3).
set faster 0
set endpoints [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 400 -slack_max 0] {
    dict set endpoints [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach name [dict keys $endpoints] {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    if {$inst eq "NULL" || ![regsub {^(SDF\w+_ASAP7_75t)_(L|R)$} [[$inst getMaster] getName] {\1_SL} fastest]} {
        continue
    }
    lassign [slacks] tns wns hold
    set master [$inst getMaster]
    $inst swapMaster [[ord::get_db] findMaster $fastest]
    lassign [slacks] new_tns new_wns new_hold
    if {$new_tns > $tns + [least_gain $tns] && $new_wns >= $wns - 0.01 && $new_hold >= min($hold, $::env(ECO_SKEW_HOLD_PS))} {
        incr faster
    } else {
        $inst swapMaster $master
    }
}
puts "registers made faster  $faster"

# Slew
# A net that breaks the slew limit on the extracted wires gets the fastest
# flavour of its driver, for its stronger drive, on the same terms.
proc slew_violators {} {
    sta::with_output_to_variable report {report_check_types -max_slew -violators}
    set pins {}
    foreach line [split $report "\n"] {
        if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins [string map {[ \\[ ] \\]} $pin]
        }
    }
    return $pins
}

set stronger 0
foreach pin [slew_violators] {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $pin]] -filter "direction==output"]
    if {[llength $driver] != 1} {
        continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {$inst eq "NULL" || ![regsub {_(L|R)$} [[$inst getMaster] getName] {_SL} fastest]} {
        continue
    }
    lassign [slacks] tns wns hold
    set master [$inst getMaster]
    $inst swapMaster [[ord::get_db] findMaster $fastest]
    lassign [slacks] new_tns new_wns new_hold
    if {$new_wns >= $wns - 0.01 && $new_hold >= min($hold, $::env(ECO_SKEW_HOLD_PS))} {
        incr stronger
    } else {
        $inst swapMaster $master
    }
}
puts "slew drivers made stronger  $stronger"
puts "pins over the slew limit  [llength [slew_violators]]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Threshold swaps once more, on the SDC as it reads after every swap
read_sdc $::env(FLOW_SDC)
source flow/test_pins.tcl
report_worst_slack -max -digits 1
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$::env(ECO_SETUP_ARGS)
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Every cell must keep its footprint and its wires: a change that needs
# new wires costs a detailed route as long as the first.
set moved {}
set swaps [open $::env(BUILD)/5_2_eco_swaps.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [footprint $inst]} {
        lappend moved $name
    } elseif {[[$inst getMaster] getName] ne [dict get $masters $name]} {
        puts $swaps [list $name [[$inst getMaster] getName]]
    }
}
close $swaps
if {[llength $moved] > 0} {
    error "cells changed their footprint or are new: [lrange $moved 0 9]"
}

# The swaps go onto the routed database in a session of their own, because
# the global router in this one has taken the wires off every net that a
# swap touched.
exec env IN=$::env(IN) OUT=$::env(OUT) SWAPS=$::env(BUILD)/5_2_eco_swaps.txt \
    openroad -no_init -no_splash -exit flow/rpc_bank_apply.tcl >& $::env(BUILD)/logs/5_2_eco_apply.log

# Timing on the new extraction
exec env IN=$::env(OUT) OUT=$spef openroad -no_init -no_splash -exit flow/rpc_bank_extract.tcl \
    >& $::env(BUILD)/logs/5_2_eco_extract.log
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
report_design_area
