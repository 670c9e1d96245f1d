# ============================================================================
# rpc_top_extract.tcl : extracted parasitics of a routed database
# ============================================================================

# A session of its own, because extraction drops the router's patches from
# the database that it reads.
read_db $::env(IN)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_RCX)
write_spef $::env(OUT)
