# ============================================================================
# rpc_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/rpc_top.limits.toml"
design = "design.json"

# Eight banks and 30,000 cells of the top's own: every tool gets three times
# its usual time.
patience = 3

# The bank's views. A top built on views kept aside names their folder, for
# example -D bank_views=build/rpc_top/bank_views -D bank_gds=build/rpc_top/bank_views/rpc_bank.gds
[vars]
bank_views = "build/rpc_bank/abstract"
bank_gds   = "build/rpc_bank/6_final.gds"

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
lef  = "$bank_views/rpc_bank.lef"
gds  = "$bank_gds"
lib  = { slow = "$bank_views/rpc_bank_ss.lib", typical = "$bank_views/rpc_bank_tt.lib", fast = "$bank_views/rpc_bank_ff.lib" }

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

# In functional mode the test controller holds the scan inputs still and
# samples the scan outputs from registers beside the cluster's edge.
[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 0.100]
output_ns = [0.0, 0.100]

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

# ----------------------------------------------------------------------------
# Bumps: each rail's own, at 50 um pitch over the outline
# ----------------------------------------------------------------------------

[power]
# Written by flow/bumps.py from build/rpc_top/2_4_power.odb: one feed point for each bump,
# on the rail's nearest M9 strap
sources.VDD_BANK = [
    ["M9", 40.738, 12.500], ["M9", 90.738, 12.500], ["M9", 140.738, 12.500],
    ["M9", 190.738, 12.500], ["M9", 240.738, 12.500], ["M9", 290.738, 12.500],
    ["M9", 340.738, 12.500], ["M9", 390.738, 12.500], ["M9", 440.738, 12.500],
    ["M9", 490.738, 12.500], ["M9", 540.738, 12.500], ["M9", 590.738, 12.500],
    ["M9", 640.738, 12.500], ["M9", 690.738, 12.500], ["M9", 40.738, 62.500],
    ["M9", 90.738, 62.500], ["M9", 140.738, 62.500], ["M9", 190.738, 62.500],
    ["M9", 240.738, 62.500], ["M9", 290.738, 62.500], ["M9", 340.738, 62.500],
    ["M9", 390.738, 62.500], ["M9", 440.738, 62.500], ["M9", 490.738, 62.500],
    ["M9", 540.738, 62.500], ["M9", 590.738, 62.500], ["M9", 640.738, 62.500],
    ["M9", 690.738, 62.500], ["M9", 40.738, 112.500], ["M9", 90.738, 112.500],
    ["M9", 140.738, 112.500], ["M9", 190.738, 112.500], ["M9", 240.738, 112.500],
    ["M9", 290.738, 112.500], ["M9", 340.738, 112.500], ["M9", 390.738, 112.500],
    ["M9", 440.738, 112.500], ["M9", 490.738, 112.500], ["M9", 540.738, 112.500],
    ["M9", 590.738, 112.500], ["M9", 640.738, 112.500], ["M9", 690.738, 112.500],
    ["M9", 40.738, 162.500], ["M9", 90.738, 162.500], ["M9", 140.738, 162.500],
    ["M9", 190.738, 162.500], ["M9", 240.738, 162.500], ["M9", 290.738, 162.500],
    ["M9", 340.738, 162.500], ["M9", 390.738, 162.500], ["M9", 440.738, 162.500],
    ["M9", 490.738, 162.500], ["M9", 540.738, 162.500], ["M9", 590.738, 162.500],
    ["M9", 640.738, 162.500], ["M9", 690.738, 162.500], ["M9", 40.738, 212.500],
    ["M9", 90.738, 212.500], ["M9", 140.738, 212.500], ["M9", 190.738, 212.500],
    ["M9", 240.738, 212.500], ["M9", 290.738, 212.500], ["M9", 340.738, 212.500],
    ["M9", 390.738, 212.500], ["M9", 440.738, 212.500], ["M9", 490.738, 212.500],
    ["M9", 540.738, 212.500], ["M9", 590.738, 212.500], ["M9", 640.738, 212.500],
    ["M9", 690.738, 212.500], ["M9", 40.738, 262.500], ["M9", 90.738, 262.500],
    ["M9", 140.738, 262.500], ["M9", 190.738, 262.500], ["M9", 240.738, 262.500],
    ["M9", 290.738, 262.500], ["M9", 340.738, 262.500], ["M9", 390.738, 262.500],
    ["M9", 440.738, 262.500], ["M9", 490.738, 262.500], ["M9", 540.738, 262.500],
    ["M9", 590.738, 262.500], ["M9", 640.738, 262.500], ["M9", 690.738, 262.500],
    ["M9", 40.738, 312.500], ["M9", 90.738, 312.500], ["M9", 140.738, 312.500],
    ["M9", 190.738, 312.500], ["M9", 240.738, 312.500], ["M9", 290.738, 312.500],
    ["M9", 340.738, 312.500], ["M9", 390.738, 312.500], ["M9", 440.738, 312.500],
    ["M9", 490.738, 312.500], ["M9", 540.738, 312.500], ["M9", 590.738, 312.500],
    ["M9", 640.738, 312.500], ["M9", 690.738, 312.500],
]
sources.VSS = [
    ["M9", 10.138, 37.500], ["M9", 60.138, 37.500], ["M9", 110.138, 37.500],
    ["M9", 160.138, 37.500], ["M9", 210.138, 37.500], ["M9", 260.138, 37.500],
    ["M9", 310.138, 37.500], ["M9", 360.138, 37.500], ["M9", 410.138, 37.500],
    ["M9", 460.138, 37.500], ["M9", 510.138, 37.500], ["M9", 560.138, 37.500],
    ["M9", 610.138, 37.500], ["M9", 660.138, 37.500], ["M9", 10.138, 87.500],
    ["M9", 60.138, 87.500], ["M9", 110.138, 87.500], ["M9", 160.138, 87.500],
    ["M9", 210.138, 87.500], ["M9", 260.138, 87.500], ["M9", 310.138, 87.500],
    ["M9", 360.138, 87.500], ["M9", 410.138, 87.500], ["M9", 460.138, 87.500],
    ["M9", 510.138, 87.500], ["M9", 560.138, 87.500], ["M9", 610.138, 87.500],
    ["M9", 660.138, 87.500], ["M9", 10.138, 137.500], ["M9", 60.138, 137.500],
    ["M9", 110.138, 137.500], ["M9", 160.138, 137.500], ["M9", 210.138, 137.500],
    ["M9", 260.138, 137.500], ["M9", 310.138, 137.500], ["M9", 360.138, 137.500],
    ["M9", 410.138, 137.500], ["M9", 460.138, 137.500], ["M9", 510.138, 137.500],
    ["M9", 560.138, 137.500], ["M9", 610.138, 137.500], ["M9", 660.138, 137.500],
    ["M9", 10.138, 187.500], ["M9", 60.138, 187.500], ["M9", 110.138, 187.500],
    ["M9", 160.138, 187.500], ["M9", 210.138, 187.500], ["M9", 260.138, 187.500],
    ["M9", 310.138, 187.500], ["M9", 360.138, 187.500], ["M9", 410.138, 187.500],
    ["M9", 460.138, 187.500], ["M9", 510.138, 187.500], ["M9", 560.138, 187.500],
    ["M9", 610.138, 187.500], ["M9", 660.138, 187.500], ["M9", 10.138, 237.500],
    ["M9", 60.138, 237.500], ["M9", 110.138, 237.500], ["M9", 160.138, 237.500],
    ["M9", 210.138, 237.500], ["M9", 260.138, 237.500], ["M9", 310.138, 237.500],
    ["M9", 360.138, 237.500], ["M9", 410.138, 237.500], ["M9", 460.138, 237.500],
    ["M9", 510.138, 237.500], ["M9", 560.138, 237.500], ["M9", 610.138, 237.500],
    ["M9", 660.138, 237.500], ["M9", 10.138, 287.500], ["M9", 60.138, 287.500],
    ["M9", 110.138, 287.500], ["M9", 160.138, 287.500], ["M9", 210.138, 287.500],
    ["M9", 260.138, 287.500], ["M9", 310.138, 287.500], ["M9", 360.138, 287.500],
    ["M9", 410.138, 287.500], ["M9", 460.138, 287.500], ["M9", 510.138, 287.500],
    ["M9", 560.138, 287.500], ["M9", 610.138, 287.500], ["M9", 660.138, 287.500],
]
sources.VDD = [
    ["M9", 4.538, 12.500], ["M9", 54.538, 12.500], ["M9", 104.538, 12.500],
    ["M9", 154.538, 12.500], ["M9", 204.538, 12.500], ["M9", 254.538, 12.500],
    ["M9", 304.538, 12.500], ["M9", 354.538, 12.500], ["M9", 404.538, 12.500],
    ["M9", 454.538, 12.500], ["M9", 504.538, 12.500], ["M9", 554.538, 12.500],
    ["M9", 604.538, 12.500], ["M9", 654.538, 12.500], ["M9", 4.538, 62.500],
    ["M9", 54.538, 62.500], ["M9", 104.538, 62.500], ["M9", 154.538, 62.500],
    ["M9", 204.538, 62.500], ["M9", 254.538, 62.500], ["M9", 304.538, 62.500],
    ["M9", 354.538, 62.500], ["M9", 404.538, 62.500], ["M9", 454.538, 62.500],
    ["M9", 504.538, 62.500], ["M9", 554.538, 62.500], ["M9", 604.538, 62.500],
    ["M9", 654.538, 62.500], ["M9", 4.538, 112.500], ["M9", 54.538, 112.500],
    ["M9", 104.538, 112.500], ["M9", 154.538, 112.500], ["M9", 204.538, 112.500],
    ["M9", 254.538, 112.500], ["M9", 304.538, 112.500], ["M9", 354.538, 112.500],
    ["M9", 404.538, 112.500], ["M9", 454.538, 112.500], ["M9", 504.538, 112.500],
    ["M9", 554.538, 112.500], ["M9", 604.538, 112.500], ["M9", 654.538, 112.500],
    ["M9", 4.538, 162.500], ["M9", 54.538, 162.500], ["M9", 104.538, 162.500],
    ["M9", 154.538, 162.500], ["M9", 204.538, 162.500], ["M9", 254.538, 162.500],
    ["M9", 304.538, 162.500], ["M9", 354.538, 162.500], ["M9", 404.538, 162.500],
    ["M9", 454.538, 162.500], ["M9", 504.538, 162.500], ["M9", 554.538, 162.500],
    ["M9", 604.538, 162.500], ["M9", 654.538, 162.500], ["M9", 4.538, 212.500],
    ["M9", 54.538, 212.500], ["M9", 104.538, 212.500], ["M9", 154.538, 212.500],
    ["M9", 204.538, 212.500], ["M9", 254.538, 212.500], ["M9", 304.538, 212.500],
    ["M9", 354.538, 212.500], ["M9", 404.538, 212.500], ["M9", 454.538, 212.500],
    ["M9", 504.538, 212.500], ["M9", 554.538, 212.500], ["M9", 604.538, 212.500],
    ["M9", 654.538, 212.500], ["M9", 4.538, 262.500], ["M9", 54.538, 262.500],
    ["M9", 104.538, 262.500], ["M9", 154.538, 262.500], ["M9", 204.538, 262.500],
    ["M9", 254.538, 262.500], ["M9", 304.538, 262.500], ["M9", 354.538, 262.500],
    ["M9", 404.538, 262.500], ["M9", 454.538, 262.500], ["M9", 504.538, 262.500],
    ["M9", 554.538, 262.500], ["M9", 604.538, 262.500], ["M9", 654.538, 262.500],
    ["M9", 4.538, 312.500], ["M9", 54.538, 312.500], ["M9", 104.538, 312.500],
    ["M9", 154.538, 312.500], ["M9", 204.538, 312.500], ["M9", 254.538, 312.500],
    ["M9", 304.538, 312.500], ["M9", 354.538, 312.500], ["M9", 404.538, 312.500],
    ["M9", 454.538, 312.500], ["M9", 504.538, 312.500], ["M9", 554.538, 312.500],
    ["M9", 604.538, 312.500], ["M9", 654.538, 312.500],
]
