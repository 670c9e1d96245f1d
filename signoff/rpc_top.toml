# ============================================================================
# rpc_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/rpc_top.limits.toml"
design = "design.json"

[files]
synth = "build/rpc_top/1_synth.v"
odb   = "build/rpc_top/6_final.odb"
gds   = "build/rpc_top/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rpc_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rpc_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Hardened bank and the macros inside it
# ----------------------------------------------------------------------------

[[macro]]
name = "rpc_bank"
lef  = "build/rpc_bank/abstract/rpc_bank.lef"
gds  = "build/rpc_bank/6_final.gds"
lib  = { slow = "build/rpc_bank/abstract/rpc_bank_ss.lib", typical = "build/rpc_bank/abstract/rpc_bank_tt.lib", fast = "build/rpc_bank/abstract/rpc_bank_ff.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.v"]

# ----------------------------------------------------------------------------
# Scan port budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and the clock gates' test enables are joined to scan_en after synthesis, and the chains are stitched after placement"
