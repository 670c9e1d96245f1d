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
foreach inst [$block getInsts] {
    dict set before [$inst getName] [footprint $inst]
}

# Repair
# Buffering and buffer removal stopped OpenROAD with a segmentation fault on
# extracted parasitics, so ECO_SETUP_ARGS leaves them out. New and resized
# cells take estimated wires until they are routed.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$::env(ECO_SETUP_ARGS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
    -max_buffer_percent $::env(REPAIR_HOLD_BUFFERS)
detailed_placement
check_placement -verbose

# Nets to route again
# Every net on a new, moved or resized cell loses its wires, so that the
# router reaches the pins where they are now.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [footprint $inst]} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "nets routed again  [dict size $touched]"
global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/congestion_eco.rpt
global_connect

# Grid patches
# Supply wires added here may cross signal wires, which the router then
# moves.
foreach script $::env(ECO_SCRIPTS) {
    source $script
}

# The router takes as long as a first route, however few nets changed, so
# it runs only when something changed.
if {[dict size $touched] > 0 || [llength $::env(ECO_SCRIPTS)] > 0} {
    detailed_route \
        -output_drc $::env(BUILD)/reports/eco_drc.rpt \
        -droute_end_iter $::env(ROUTE_ITERATIONS) \
        -verbose 1
}

write_db $::env(OUT)

# Timing on the new extraction
exec env IN=$::env(OUT) OUT=$spef openroad -no_init -no_splash -exit flow/rpc_bank_extract.tcl \
    >& $::env(BUILD)/logs/5_2_eco_extract.log
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
