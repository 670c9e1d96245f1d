# ============================================================================
# mirror.tcl : the detailed placer's mirroring step in a session of its own
# ============================================================================

# optimize_mirroring, run in the session that repaired and legalized the
# cells, gives a result that follows the process's memory layout, which the
# length of the environment (the clone's path among it) shifts, so that two
# clones of one commit mirror different cells and part from there
# (Ancud-RPC Clean-Build Runs, section 6). Run on a database read fresh, it
# gives one result under every environment. The placement and tree repair
# stages write their legal database and run this session on it; it writes
# the mirrored database in place (IN = OUT).

read_db $::env(IN)
optimize_mirroring
check_placement -verbose
write_db $::env(OUT)
