# ============================================================================
# rpc_top_apply.tcl : threshold swaps on the routed top
# ============================================================================

# A session of its own, without the global router, which takes the wires
# off every net of a cell whose master changes.
read_db $::env(IN)
set db [ord::get_db]
set block [ord::get_db_block]

# Swaps
set swaps [open $::env(SWAPS)]
set count 0
while {[gets $swaps line] >= 0} {
    lassign $line name master
    [$block findInst $name] swapMaster [$db findMaster $master]
    incr count
}
close $swaps
puts "cells swapped  $count"

write_db $::env(OUT)
