# ============================================================================
# rpc_bank.toml : sign-off configuration of the bank partition
# ============================================================================

include = "signoff/rpc_bank.limits.toml"
design = "designs/rpc_bank.json"

# The flow's build folder; another one for a kept copy of a run
[vars]
build = "build/rpc_bank"

[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rpc_bank.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rpc_bank.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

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
# Port budgets at the spine edge, from the mean clock arrival
# ----------------------------------------------------------------------------

[[timing.port]]
name     = "*"
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 10.0

[[timing.port]]
name     = ["req_*", "slot_grant*"]
modes    = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name      = ["rsp_*"]
modes     = ["func"]
output_ns = [0.0, 0.550]

[[timing.port]]
name      = ["slot_req", "slot_replay", "slot_port", "slot_stop"]
modes     = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name     = ["miss_ready", "wb_ready", "wb_data_ready", "wb_done*", "fill_*"]
modes    = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name      = ["miss_*", "wb_*"]
modes     = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name     = ["ctl_*", "rst_n", "scan_in"]
modes    = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name      = ["sts_*", "scan_out"]
modes     = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["miss_stage", "wb_stage"]
reason = "with one staging line (STAGING_LINES = 1) the staging line index is always 0; the ports keep the two bits of the AXI ID's staging field"

[[allow]]
what   = "unread_input"
names  = ["fill_last", "fill_stage[1]"]
reason = "the bank counts each line's fill beats itself, and one staging line reads only the low bit of the index"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and the clock gates' test enables are joined to scan_en after synthesis, and the chains are stitched after placement"

# ----------------------------------------------------------------------------
# Bumps: each rail's own, at 50 um pitch over the outline
# ----------------------------------------------------------------------------

[power]
# Written by flow/bumps.py from build/rpc_bank/2_4_power.odb: one feed point for each bump,
# on the rail's nearest M6 strap
sources.VDD_BANK = [
    ["M6", 37.500, 12.764], ["M6", 87.500, 12.764], ["M6", 137.500, 12.764],
    ["M6", 37.500, 61.364], ["M6", 87.500, 61.364], ["M6", 137.500, 61.364],
    ["M6", 37.500, 109.964], ["M6", 87.500, 109.964], ["M6", 137.500, 109.964],
]
sources.VSS = [
    ["M6", 12.500, 39.380], ["M6", 62.500, 39.380], ["M6", 112.500, 39.380],
    ["M6", 12.500, 87.980], ["M6", 62.500, 87.980], ["M6", 112.500, 87.980],
]
