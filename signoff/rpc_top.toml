# ============================================================================
# rpc_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/rpc_top.limits.toml"
design = "design.json"

# Eight banks and 30,000 cells of the top's own: every tool gets three times
# its usual time.
patience = 3

# The top's build folder and the bank's views. A top built elsewhere, or on
# views kept aside, names its folders, for example -D build=build/rpc_top_try
# -D bank_views=build/rpc_top/bank_views -D bank_gds=build/rpc_top/bank_views/rpc_bank.gds
[vars]
build      = "build/rpc_top"
bank_views = "build/rpc_bank/abstract"
bank_gds   = "build/rpc_bank/6_final.gds"

[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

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
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]",
          "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]"]
reason = "the AXI4 master moves whole 64-byte lines, so bits 5:0 of every read and write address are zero"

[[allow]]
what   = "unread_input"
names  = ["sh0_req_addr[0]", "sh0_req_addr[1]", "sh0_req_addr[2]", "sh0_req_addr[3]",
          "sh1_req_addr[0]", "sh1_req_addr[1]", "sh1_req_addr[2]", "sh1_req_addr[3]",
          "tr0_req_addr[0]", "tr0_req_addr[1]", "tr0_req_addr[2]", "tr0_req_addr[3]",
          "tr1_req_addr[0]", "tr1_req_addr[1]", "tr1_req_addr[2]", "tr1_req_addr[3]"]
reason = "a request moves one 16-byte word, so bits 3:0 of its byte address are ignored"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and the clock gates' test enables are joined to scan_en after synthesis, and the chains are stitched after placement"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# Synchronizers
[[crossing]]
scheme = "synchronizer"
from   = ["pwr_off_req"]
to     = ["u_sequencer.u_sync_off_req.stage1_q"]
reason = "the power controller's off request is asynchronous to every clock and reaches the sequencer through two flops of clk"

[[crossing]]
scheme = "synchronizer"
from   = ["pwr_bank_good"]
to     = ["u_sequencer.u_sync_bank_good.stage1_q"]
reason = "the power controller's supply-good level is asynchronous to every clock and reaches the sequencer through two flops of clk"

[[crossing]]
scheme = "synchronizer"
from   = ["request_toggle"]
to     = ["u_core_link.u_sync_request.stage1_q"]
reason = "the ring inverts its request toggle once a transfer, and the core link takes it through two flops of clk"

[[crossing]]
scheme = "synchronizer"
from   = ["acknowledge_toggle"]
to     = ["u_ring_regs.u_sync_acknowledge.stage1_q"]
reason = "the core link answers a transfer by inverting its acknowledge toggle, which the ring registers take through two flops of ring_clk"

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage1_q", "u_core_reset.stage2_q", "u_axi_master.u_reset.stage1_q", "u_axi_master.u_reset.stage2_q"]
modes  = ["func"]
reason = "rst_n is asserted asynchronously and released through the core's and the AXI master's own synchronizers"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.stage1_q", "u_ring_reset.stage2_q"]
modes  = ["func"]
reason = "ring_rst_n is asserted asynchronously and released through the ring's own synchronizer"

# Held words of the ring transfer
[[crossing]]
scheme = "qualified"
from   = ["command", "u_core_link.command_arm", "u_core_link.command_start"]
reason = "the ring loads the command word at the edge that inverts its request toggle and holds it until the answer, and clk acts on it only in the answer cycle, when the synchronized request differs from the acknowledge. Its paths are bounded to one clk period, so it has settled by then"

[[crossing]]
scheme = "qualified"
from   = ["bist_start_bank"]
to     = ["u_sequencer.target_q", "bist_bank"]
reason = "the command's BIST bank selects the target and is loaded into the BIST bank register only at a drain begun by a taken start, which follows from the answer. A drain begun by pwr_off_req targets every bank and reads neither"

# Constant and held signals
[[crossing]]
scheme = "static"
from   = ["u_bank*.wb_stage", "u_bank*.miss_stage"]
reason = "the bank has one staging line, so its staging-line outputs are tied low inside it and its views carry no timing arc for them"

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "each mode holds both at a fixed value by case analysis"

# ----------------------------------------------------------------------------
# Bumps: each rail's own, at 50 um pitch over the outline
# ----------------------------------------------------------------------------

[power]
# Each bank draws its own sign-off figure of run bank-10, 44.8 mW at the bank
# testbench's workload, from VDD_BANK
macro_mw.rpc_bank = 44.8

# Written by flow/bumps.py from build/rpc_top/2_4_power.odb: each bump sits on the rail's
# nearest M9 strap and feeds it at 5 points over its 16 um pad
sources.VDD_BANK = [
    ["M9", 40.738, 4.500], ["M9", 40.738, 8.500], ["M9", 40.738, 12.500],
    ["M9", 40.738, 16.500], ["M9", 40.738, 20.500], ["M9", 90.738, 4.500],
    ["M9", 90.738, 8.500], ["M9", 90.738, 12.500], ["M9", 90.738, 16.500],
    ["M9", 90.738, 20.500], ["M9", 140.738, 4.500], ["M9", 140.738, 8.500],
    ["M9", 140.738, 12.500], ["M9", 140.738, 16.500], ["M9", 140.738, 20.500],
    ["M9", 190.738, 4.500], ["M9", 190.738, 8.500], ["M9", 190.738, 12.500],
    ["M9", 190.738, 16.500], ["M9", 190.738, 20.500], ["M9", 240.738, 4.500],
    ["M9", 240.738, 8.500], ["M9", 240.738, 12.500], ["M9", 240.738, 16.500],
    ["M9", 240.738, 20.500], ["M9", 290.738, 4.500], ["M9", 290.738, 8.500],
    ["M9", 290.738, 12.500], ["M9", 290.738, 16.500], ["M9", 290.738, 20.500],
    ["M9", 340.738, 4.500], ["M9", 340.738, 8.500], ["M9", 340.738, 12.500],
    ["M9", 340.738, 16.500], ["M9", 340.738, 20.500], ["M9", 390.738, 4.500],
    ["M9", 390.738, 8.500], ["M9", 390.738, 12.500], ["M9", 390.738, 16.500],
    ["M9", 390.738, 20.500], ["M9", 440.738, 4.500], ["M9", 440.738, 8.500],
    ["M9", 440.738, 12.500], ["M9", 440.738, 16.500], ["M9", 440.738, 20.500],
    ["M9", 490.738, 4.500], ["M9", 490.738, 8.500], ["M9", 490.738, 12.500],
    ["M9", 490.738, 16.500], ["M9", 490.738, 20.500], ["M9", 540.738, 4.500],
    ["M9", 540.738, 8.500], ["M9", 540.738, 12.500], ["M9", 540.738, 16.500],
    ["M9", 540.738, 20.500], ["M9", 590.738, 4.500], ["M9", 590.738, 8.500],
    ["M9", 590.738, 12.500], ["M9", 590.738, 16.500], ["M9", 590.738, 20.500],
    ["M9", 640.738, 4.500], ["M9", 640.738, 8.500], ["M9", 640.738, 12.500],
    ["M9", 640.738, 16.500], ["M9", 640.738, 20.500], ["M9", 690.738, 4.500],
    ["M9", 690.738, 8.500], ["M9", 690.738, 12.500], ["M9", 690.738, 16.500],
    ["M9", 690.738, 20.500], ["M9", 40.738, 54.500], ["M9", 40.738, 58.500],
    ["M9", 40.738, 62.500], ["M9", 40.738, 66.500], ["M9", 40.738, 70.500],
    ["M9", 90.738, 54.500], ["M9", 90.738, 58.500], ["M9", 90.738, 62.500],
    ["M9", 90.738, 66.500], ["M9", 90.738, 70.500], ["M9", 140.738, 54.500],
    ["M9", 140.738, 58.500], ["M9", 140.738, 62.500], ["M9", 140.738, 66.500],
    ["M9", 140.738, 70.500], ["M9", 190.738, 54.500], ["M9", 190.738, 58.500],
    ["M9", 190.738, 62.500], ["M9", 190.738, 66.500], ["M9", 190.738, 70.500],
    ["M9", 240.738, 54.500], ["M9", 240.738, 58.500], ["M9", 240.738, 62.500],
    ["M9", 240.738, 66.500], ["M9", 240.738, 70.500], ["M9", 290.738, 54.500],
    ["M9", 290.738, 58.500], ["M9", 290.738, 62.500], ["M9", 290.738, 66.500],
    ["M9", 290.738, 70.500], ["M9", 340.738, 54.500], ["M9", 340.738, 58.500],
    ["M9", 340.738, 62.500], ["M9", 340.738, 66.500], ["M9", 340.738, 70.500],
    ["M9", 390.738, 54.500], ["M9", 390.738, 58.500], ["M9", 390.738, 62.500],
    ["M9", 390.738, 66.500], ["M9", 390.738, 70.500], ["M9", 440.738, 54.500],
    ["M9", 440.738, 58.500], ["M9", 440.738, 62.500], ["M9", 440.738, 66.500],
    ["M9", 440.738, 70.500], ["M9", 490.738, 54.500], ["M9", 490.738, 58.500],
    ["M9", 490.738, 62.500], ["M9", 490.738, 66.500], ["M9", 490.738, 70.500],
    ["M9", 540.738, 54.500], ["M9", 540.738, 58.500], ["M9", 540.738, 62.500],
    ["M9", 540.738, 66.500], ["M9", 540.738, 70.500], ["M9", 590.738, 54.500],
    ["M9", 590.738, 58.500], ["M9", 590.738, 62.500], ["M9", 590.738, 66.500],
    ["M9", 590.738, 70.500], ["M9", 640.738, 54.500], ["M9", 640.738, 58.500],
    ["M9", 640.738, 62.500], ["M9", 640.738, 66.500], ["M9", 640.738, 70.500],
    ["M9", 690.738, 54.500], ["M9", 690.738, 58.500], ["M9", 690.738, 62.500],
    ["M9", 690.738, 66.500], ["M9", 690.738, 70.500], ["M9", 40.738, 104.500],
    ["M9", 40.738, 108.500], ["M9", 40.738, 112.500], ["M9", 40.738, 116.500],
    ["M9", 40.738, 120.500], ["M9", 90.738, 104.500], ["M9", 90.738, 108.500],
    ["M9", 90.738, 112.500], ["M9", 90.738, 116.500], ["M9", 90.738, 120.500],
    ["M9", 140.738, 104.500], ["M9", 140.738, 108.500], ["M9", 140.738, 112.500],
    ["M9", 140.738, 116.500], ["M9", 140.738, 120.500], ["M9", 190.738, 104.500],
    ["M9", 190.738, 108.500], ["M9", 190.738, 112.500], ["M9", 190.738, 116.500],
    ["M9", 190.738, 120.500], ["M9", 240.738, 104.500], ["M9", 240.738, 108.500],
    ["M9", 240.738, 112.500], ["M9", 240.738, 116.500], ["M9", 240.738, 120.500],
    ["M9", 290.738, 104.500], ["M9", 290.738, 108.500], ["M9", 290.738, 112.500],
    ["M9", 290.738, 116.500], ["M9", 290.738, 120.500], ["M9", 340.738, 104.500],
    ["M9", 340.738, 108.500], ["M9", 340.738, 112.500], ["M9", 340.738, 116.500],
    ["M9", 340.738, 120.500], ["M9", 390.738, 104.500], ["M9", 390.738, 108.500],
    ["M9", 390.738, 112.500], ["M9", 390.738, 116.500], ["M9", 390.738, 120.500],
    ["M9", 440.738, 104.500], ["M9", 440.738, 108.500], ["M9", 440.738, 112.500],
    ["M9", 440.738, 116.500], ["M9", 440.738, 120.500], ["M9", 490.738, 104.500],
    ["M9", 490.738, 108.500], ["M9", 490.738, 112.500], ["M9", 490.738, 116.500],
    ["M9", 490.738, 120.500], ["M9", 540.738, 104.500], ["M9", 540.738, 108.500],
    ["M9", 540.738, 112.500], ["M9", 540.738, 116.500], ["M9", 540.738, 120.500],
    ["M9", 590.738, 104.500], ["M9", 590.738, 108.500], ["M9", 590.738, 112.500],
    ["M9", 590.738, 116.500], ["M9", 590.738, 120.500], ["M9", 640.738, 104.500],
    ["M9", 640.738, 108.500], ["M9", 640.738, 112.500], ["M9", 640.738, 116.500],
    ["M9", 640.738, 120.500], ["M9", 690.738, 104.500], ["M9", 690.738, 108.500],
    ["M9", 690.738, 112.500], ["M9", 690.738, 116.500], ["M9", 690.738, 120.500],
    ["M9", 40.738, 154.500], ["M9", 40.738, 158.500], ["M9", 40.738, 162.500],
    ["M9", 40.738, 166.500], ["M9", 40.738, 170.500], ["M9", 90.738, 154.500],
    ["M9", 90.738, 158.500], ["M9", 90.738, 162.500], ["M9", 90.738, 166.500],
    ["M9", 90.738, 170.500], ["M9", 140.738, 154.500], ["M9", 140.738, 158.500],
    ["M9", 140.738, 162.500], ["M9", 140.738, 166.500], ["M9", 140.738, 170.500],
    ["M9", 190.738, 154.500], ["M9", 190.738, 158.500], ["M9", 190.738, 162.500],
    ["M9", 190.738, 166.500], ["M9", 190.738, 170.500], ["M9", 240.738, 154.500],
    ["M9", 240.738, 158.500], ["M9", 240.738, 162.500], ["M9", 240.738, 166.500],
    ["M9", 240.738, 170.500], ["M9", 290.738, 154.500], ["M9", 290.738, 158.500],
    ["M9", 290.738, 162.500], ["M9", 290.738, 166.500], ["M9", 290.738, 170.500],
    ["M9", 340.738, 154.500], ["M9", 340.738, 158.500], ["M9", 340.738, 162.500],
    ["M9", 340.738, 166.500], ["M9", 340.738, 170.500], ["M9", 390.738, 154.500],
    ["M9", 390.738, 158.500], ["M9", 390.738, 162.500], ["M9", 390.738, 166.500],
    ["M9", 390.738, 170.500], ["M9", 440.738, 154.500], ["M9", 440.738, 158.500],
    ["M9", 440.738, 162.500], ["M9", 440.738, 166.500], ["M9", 440.738, 170.500],
    ["M9", 490.738, 154.500], ["M9", 490.738, 158.500], ["M9", 490.738, 162.500],
    ["M9", 490.738, 166.500], ["M9", 490.738, 170.500], ["M9", 540.738, 154.500],
    ["M9", 540.738, 158.500], ["M9", 540.738, 162.500], ["M9", 540.738, 166.500],
    ["M9", 540.738, 170.500], ["M9", 590.738, 154.500], ["M9", 590.738, 158.500],
    ["M9", 590.738, 162.500], ["M9", 590.738, 166.500], ["M9", 590.738, 170.500],
    ["M9", 640.738, 154.500], ["M9", 640.738, 158.500], ["M9", 640.738, 162.500],
    ["M9", 640.738, 166.500], ["M9", 640.738, 170.500], ["M9", 690.738, 154.500],
    ["M9", 690.738, 158.500], ["M9", 690.738, 162.500], ["M9", 690.738, 166.500],
    ["M9", 690.738, 170.500], ["M9", 40.738, 204.500], ["M9", 40.738, 208.500],
    ["M9", 40.738, 212.500], ["M9", 40.738, 216.500], ["M9", 40.738, 220.500],
    ["M9", 90.738, 204.500], ["M9", 90.738, 208.500], ["M9", 90.738, 212.500],
    ["M9", 90.738, 216.500], ["M9", 90.738, 220.500], ["M9", 140.738, 204.500],
    ["M9", 140.738, 208.500], ["M9", 140.738, 212.500], ["M9", 140.738, 216.500],
    ["M9", 140.738, 220.500], ["M9", 190.738, 204.500], ["M9", 190.738, 208.500],
    ["M9", 190.738, 212.500], ["M9", 190.738, 216.500], ["M9", 190.738, 220.500],
    ["M9", 240.738, 204.500], ["M9", 240.738, 208.500], ["M9", 240.738, 212.500],
    ["M9", 240.738, 216.500], ["M9", 240.738, 220.500], ["M9", 290.738, 204.500],
    ["M9", 290.738, 208.500], ["M9", 290.738, 212.500], ["M9", 290.738, 216.500],
    ["M9", 290.738, 220.500], ["M9", 340.738, 204.500], ["M9", 340.738, 208.500],
    ["M9", 340.738, 212.500], ["M9", 340.738, 216.500], ["M9", 340.738, 220.500],
    ["M9", 390.738, 204.500], ["M9", 390.738, 208.500], ["M9", 390.738, 212.500],
    ["M9", 390.738, 216.500], ["M9", 390.738, 220.500], ["M9", 440.738, 204.500],
    ["M9", 440.738, 208.500], ["M9", 440.738, 212.500], ["M9", 440.738, 216.500],
    ["M9", 440.738, 220.500], ["M9", 490.738, 204.500], ["M9", 490.738, 208.500],
    ["M9", 490.738, 212.500], ["M9", 490.738, 216.500], ["M9", 490.738, 220.500],
    ["M9", 540.738, 204.500], ["M9", 540.738, 208.500], ["M9", 540.738, 212.500],
    ["M9", 540.738, 216.500], ["M9", 540.738, 220.500], ["M9", 590.738, 204.500],
    ["M9", 590.738, 208.500], ["M9", 590.738, 212.500], ["M9", 590.738, 216.500],
    ["M9", 590.738, 220.500], ["M9", 640.738, 204.500], ["M9", 640.738, 208.500],
    ["M9", 640.738, 212.500], ["M9", 640.738, 216.500], ["M9", 640.738, 220.500],
    ["M9", 690.738, 204.500], ["M9", 690.738, 208.500], ["M9", 690.738, 212.500],
    ["M9", 690.738, 216.500], ["M9", 690.738, 220.500], ["M9", 40.738, 254.500],
    ["M9", 40.738, 258.500], ["M9", 40.738, 262.500], ["M9", 40.738, 266.500],
    ["M9", 40.738, 270.500], ["M9", 90.738, 254.500], ["M9", 90.738, 258.500],
    ["M9", 90.738, 262.500], ["M9", 90.738, 266.500], ["M9", 90.738, 270.500],
    ["M9", 140.738, 254.500], ["M9", 140.738, 258.500], ["M9", 140.738, 262.500],
    ["M9", 140.738, 266.500], ["M9", 140.738, 270.500], ["M9", 190.738, 254.500],
    ["M9", 190.738, 258.500], ["M9", 190.738, 262.500], ["M9", 190.738, 266.500],
    ["M9", 190.738, 270.500], ["M9", 240.738, 254.500], ["M9", 240.738, 258.500],
    ["M9", 240.738, 262.500], ["M9", 240.738, 266.500], ["M9", 240.738, 270.500],
    ["M9", 290.738, 254.500], ["M9", 290.738, 258.500], ["M9", 290.738, 262.500],
    ["M9", 290.738, 266.500], ["M9", 290.738, 270.500], ["M9", 340.738, 254.500],
    ["M9", 340.738, 258.500], ["M9", 340.738, 262.500], ["M9", 340.738, 266.500],
    ["M9", 340.738, 270.500], ["M9", 390.738, 254.500], ["M9", 390.738, 258.500],
    ["M9", 390.738, 262.500], ["M9", 390.738, 266.500], ["M9", 390.738, 270.500],
    ["M9", 440.738, 254.500], ["M9", 440.738, 258.500], ["M9", 440.738, 262.500],
    ["M9", 440.738, 266.500], ["M9", 440.738, 270.500], ["M9", 490.738, 254.500],
    ["M9", 490.738, 258.500], ["M9", 490.738, 262.500], ["M9", 490.738, 266.500],
    ["M9", 490.738, 270.500], ["M9", 540.738, 254.500], ["M9", 540.738, 258.500],
    ["M9", 540.738, 262.500], ["M9", 540.738, 266.500], ["M9", 540.738, 270.500],
    ["M9", 590.738, 254.500], ["M9", 590.738, 258.500], ["M9", 590.738, 262.500],
    ["M9", 590.738, 266.500], ["M9", 590.738, 270.500], ["M9", 640.738, 254.500],
    ["M9", 640.738, 258.500], ["M9", 640.738, 262.500], ["M9", 640.738, 266.500],
    ["M9", 640.738, 270.500], ["M9", 690.738, 254.500], ["M9", 690.738, 258.500],
    ["M9", 690.738, 262.500], ["M9", 690.738, 266.500], ["M9", 690.738, 270.500],
    ["M9", 40.738, 304.500], ["M9", 40.738, 308.500], ["M9", 40.738, 312.500],
    ["M9", 40.738, 316.500], ["M9", 40.738, 320.500], ["M9", 90.738, 304.500],
    ["M9", 90.738, 308.500], ["M9", 90.738, 312.500], ["M9", 90.738, 316.500],
    ["M9", 90.738, 320.500], ["M9", 140.738, 304.500], ["M9", 140.738, 308.500],
    ["M9", 140.738, 312.500], ["M9", 140.738, 316.500], ["M9", 140.738, 320.500],
    ["M9", 190.738, 304.500], ["M9", 190.738, 308.500], ["M9", 190.738, 312.500],
    ["M9", 190.738, 316.500], ["M9", 190.738, 320.500], ["M9", 240.738, 304.500],
    ["M9", 240.738, 308.500], ["M9", 240.738, 312.500], ["M9", 240.738, 316.500],
    ["M9", 240.738, 320.500], ["M9", 290.738, 304.500], ["M9", 290.738, 308.500],
    ["M9", 290.738, 312.500], ["M9", 290.738, 316.500], ["M9", 290.738, 320.500],
    ["M9", 340.738, 304.500], ["M9", 340.738, 308.500], ["M9", 340.738, 312.500],
    ["M9", 340.738, 316.500], ["M9", 340.738, 320.500], ["M9", 390.738, 304.500],
    ["M9", 390.738, 308.500], ["M9", 390.738, 312.500], ["M9", 390.738, 316.500],
    ["M9", 390.738, 320.500], ["M9", 440.738, 304.500], ["M9", 440.738, 308.500],
    ["M9", 440.738, 312.500], ["M9", 440.738, 316.500], ["M9", 440.738, 320.500],
    ["M9", 490.738, 304.500], ["M9", 490.738, 308.500], ["M9", 490.738, 312.500],
    ["M9", 490.738, 316.500], ["M9", 490.738, 320.500], ["M9", 540.738, 304.500],
    ["M9", 540.738, 308.500], ["M9", 540.738, 312.500], ["M9", 540.738, 316.500],
    ["M9", 540.738, 320.500], ["M9", 590.738, 304.500], ["M9", 590.738, 308.500],
    ["M9", 590.738, 312.500], ["M9", 590.738, 316.500], ["M9", 590.738, 320.500],
    ["M9", 640.738, 304.500], ["M9", 640.738, 308.500], ["M9", 640.738, 312.500],
    ["M9", 640.738, 316.500], ["M9", 640.738, 320.500], ["M9", 690.738, 304.500],
    ["M9", 690.738, 308.500], ["M9", 690.738, 312.500], ["M9", 690.738, 316.500],
    ["M9", 690.738, 320.500],
]
sources.VSS = [
    ["M9", 10.138, 29.500], ["M9", 10.138, 33.500], ["M9", 10.138, 37.500],
    ["M9", 10.138, 41.500], ["M9", 10.138, 45.500], ["M9", 60.138, 29.500],
    ["M9", 60.138, 33.500], ["M9", 60.138, 37.500], ["M9", 60.138, 41.500],
    ["M9", 60.138, 45.500], ["M9", 110.138, 29.500], ["M9", 110.138, 33.500],
    ["M9", 110.138, 37.500], ["M9", 110.138, 41.500], ["M9", 110.138, 45.500],
    ["M9", 160.138, 29.500], ["M9", 160.138, 33.500], ["M9", 160.138, 37.500],
    ["M9", 160.138, 41.500], ["M9", 160.138, 45.500], ["M9", 210.138, 29.500],
    ["M9", 210.138, 33.500], ["M9", 210.138, 37.500], ["M9", 210.138, 41.500],
    ["M9", 210.138, 45.500], ["M9", 260.138, 29.500], ["M9", 260.138, 33.500],
    ["M9", 260.138, 37.500], ["M9", 260.138, 41.500], ["M9", 260.138, 45.500],
    ["M9", 310.138, 29.500], ["M9", 310.138, 33.500], ["M9", 310.138, 37.500],
    ["M9", 310.138, 41.500], ["M9", 310.138, 45.500], ["M9", 360.138, 29.500],
    ["M9", 360.138, 33.500], ["M9", 360.138, 37.500], ["M9", 360.138, 41.500],
    ["M9", 360.138, 45.500], ["M9", 410.138, 29.500], ["M9", 410.138, 33.500],
    ["M9", 410.138, 37.500], ["M9", 410.138, 41.500], ["M9", 410.138, 45.500],
    ["M9", 460.138, 29.500], ["M9", 460.138, 33.500], ["M9", 460.138, 37.500],
    ["M9", 460.138, 41.500], ["M9", 460.138, 45.500], ["M9", 510.138, 29.500],
    ["M9", 510.138, 33.500], ["M9", 510.138, 37.500], ["M9", 510.138, 41.500],
    ["M9", 510.138, 45.500], ["M9", 560.138, 29.500], ["M9", 560.138, 33.500],
    ["M9", 560.138, 37.500], ["M9", 560.138, 41.500], ["M9", 560.138, 45.500],
    ["M9", 610.138, 29.500], ["M9", 610.138, 33.500], ["M9", 610.138, 37.500],
    ["M9", 610.138, 41.500], ["M9", 610.138, 45.500], ["M9", 660.138, 29.500],
    ["M9", 660.138, 33.500], ["M9", 660.138, 37.500], ["M9", 660.138, 41.500],
    ["M9", 660.138, 45.500], ["M9", 10.138, 79.500], ["M9", 10.138, 83.500],
    ["M9", 10.138, 87.500], ["M9", 10.138, 91.500], ["M9", 10.138, 95.500],
    ["M9", 60.138, 79.500], ["M9", 60.138, 83.500], ["M9", 60.138, 87.500],
    ["M9", 60.138, 91.500], ["M9", 60.138, 95.500], ["M9", 110.138, 79.500],
    ["M9", 110.138, 83.500], ["M9", 110.138, 87.500], ["M9", 110.138, 91.500],
    ["M9", 110.138, 95.500], ["M9", 160.138, 79.500], ["M9", 160.138, 83.500],
    ["M9", 160.138, 87.500], ["M9", 160.138, 91.500], ["M9", 160.138, 95.500],
    ["M9", 210.138, 79.500], ["M9", 210.138, 83.500], ["M9", 210.138, 87.500],
    ["M9", 210.138, 91.500], ["M9", 210.138, 95.500], ["M9", 260.138, 79.500],
    ["M9", 260.138, 83.500], ["M9", 260.138, 87.500], ["M9", 260.138, 91.500],
    ["M9", 260.138, 95.500], ["M9", 310.138, 79.500], ["M9", 310.138, 83.500],
    ["M9", 310.138, 87.500], ["M9", 310.138, 91.500], ["M9", 310.138, 95.500],
    ["M9", 360.138, 79.500], ["M9", 360.138, 83.500], ["M9", 360.138, 87.500],
    ["M9", 360.138, 91.500], ["M9", 360.138, 95.500], ["M9", 410.138, 79.500],
    ["M9", 410.138, 83.500], ["M9", 410.138, 87.500], ["M9", 410.138, 91.500],
    ["M9", 410.138, 95.500], ["M9", 460.138, 79.500], ["M9", 460.138, 83.500],
    ["M9", 460.138, 87.500], ["M9", 460.138, 91.500], ["M9", 460.138, 95.500],
    ["M9", 510.138, 79.500], ["M9", 510.138, 83.500], ["M9", 510.138, 87.500],
    ["M9", 510.138, 91.500], ["M9", 510.138, 95.500], ["M9", 560.138, 79.500],
    ["M9", 560.138, 83.500], ["M9", 560.138, 87.500], ["M9", 560.138, 91.500],
    ["M9", 560.138, 95.500], ["M9", 610.138, 79.500], ["M9", 610.138, 83.500],
    ["M9", 610.138, 87.500], ["M9", 610.138, 91.500], ["M9", 610.138, 95.500],
    ["M9", 660.138, 79.500], ["M9", 660.138, 83.500], ["M9", 660.138, 87.500],
    ["M9", 660.138, 91.500], ["M9", 660.138, 95.500], ["M9", 10.138, 129.500],
    ["M9", 10.138, 133.500], ["M9", 10.138, 137.500], ["M9", 10.138, 141.500],
    ["M9", 10.138, 145.500], ["M9", 60.138, 129.500], ["M9", 60.138, 133.500],
    ["M9", 60.138, 137.500], ["M9", 60.138, 141.500], ["M9", 60.138, 145.500],
    ["M9", 110.138, 129.500], ["M9", 110.138, 133.500], ["M9", 110.138, 137.500],
    ["M9", 110.138, 141.500], ["M9", 110.138, 145.500], ["M9", 160.138, 129.500],
    ["M9", 160.138, 133.500], ["M9", 160.138, 137.500], ["M9", 160.138, 141.500],
    ["M9", 160.138, 145.500], ["M9", 210.138, 129.500], ["M9", 210.138, 133.500],
    ["M9", 210.138, 137.500], ["M9", 210.138, 141.500], ["M9", 210.138, 145.500],
    ["M9", 260.138, 129.500], ["M9", 260.138, 133.500], ["M9", 260.138, 137.500],
    ["M9", 260.138, 141.500], ["M9", 260.138, 145.500], ["M9", 310.138, 129.500],
    ["M9", 310.138, 133.500], ["M9", 310.138, 137.500], ["M9", 310.138, 141.500],
    ["M9", 310.138, 145.500], ["M9", 360.138, 129.500], ["M9", 360.138, 133.500],
    ["M9", 360.138, 137.500], ["M9", 360.138, 141.500], ["M9", 360.138, 145.500],
    ["M9", 410.138, 129.500], ["M9", 410.138, 133.500], ["M9", 410.138, 137.500],
    ["M9", 410.138, 141.500], ["M9", 410.138, 145.500], ["M9", 460.138, 129.500],
    ["M9", 460.138, 133.500], ["M9", 460.138, 137.500], ["M9", 460.138, 141.500],
    ["M9", 460.138, 145.500], ["M9", 510.138, 129.500], ["M9", 510.138, 133.500],
    ["M9", 510.138, 137.500], ["M9", 510.138, 141.500], ["M9", 510.138, 145.500],
    ["M9", 560.138, 129.500], ["M9", 560.138, 133.500], ["M9", 560.138, 137.500],
    ["M9", 560.138, 141.500], ["M9", 560.138, 145.500], ["M9", 610.138, 129.500],
    ["M9", 610.138, 133.500], ["M9", 610.138, 137.500], ["M9", 610.138, 141.500],
    ["M9", 610.138, 145.500], ["M9", 660.138, 129.500], ["M9", 660.138, 133.500],
    ["M9", 660.138, 137.500], ["M9", 660.138, 141.500], ["M9", 660.138, 145.500],
    ["M9", 10.138, 179.500], ["M9", 10.138, 183.500], ["M9", 10.138, 187.500],
    ["M9", 10.138, 191.500], ["M9", 10.138, 195.500], ["M9", 60.138, 179.500],
    ["M9", 60.138, 183.500], ["M9", 60.138, 187.500], ["M9", 60.138, 191.500],
    ["M9", 60.138, 195.500], ["M9", 110.138, 179.500], ["M9", 110.138, 183.500],
    ["M9", 110.138, 187.500], ["M9", 110.138, 191.500], ["M9", 110.138, 195.500],
    ["M9", 160.138, 179.500], ["M9", 160.138, 183.500], ["M9", 160.138, 187.500],
    ["M9", 160.138, 191.500], ["M9", 160.138, 195.500], ["M9", 210.138, 179.500],
    ["M9", 210.138, 183.500], ["M9", 210.138, 187.500], ["M9", 210.138, 191.500],
    ["M9", 210.138, 195.500], ["M9", 260.138, 179.500], ["M9", 260.138, 183.500],
    ["M9", 260.138, 187.500], ["M9", 260.138, 191.500], ["M9", 260.138, 195.500],
    ["M9", 310.138, 179.500], ["M9", 310.138, 183.500], ["M9", 310.138, 187.500],
    ["M9", 310.138, 191.500], ["M9", 310.138, 195.500], ["M9", 360.138, 179.500],
    ["M9", 360.138, 183.500], ["M9", 360.138, 187.500], ["M9", 360.138, 191.500],
    ["M9", 360.138, 195.500], ["M9", 410.138, 179.500], ["M9", 410.138, 183.500],
    ["M9", 410.138, 187.500], ["M9", 410.138, 191.500], ["M9", 410.138, 195.500],
    ["M9", 460.138, 179.500], ["M9", 460.138, 183.500], ["M9", 460.138, 187.500],
    ["M9", 460.138, 191.500], ["M9", 460.138, 195.500], ["M9", 510.138, 179.500],
    ["M9", 510.138, 183.500], ["M9", 510.138, 187.500], ["M9", 510.138, 191.500],
    ["M9", 510.138, 195.500], ["M9", 560.138, 179.500], ["M9", 560.138, 183.500],
    ["M9", 560.138, 187.500], ["M9", 560.138, 191.500], ["M9", 560.138, 195.500],
    ["M9", 610.138, 179.500], ["M9", 610.138, 183.500], ["M9", 610.138, 187.500],
    ["M9", 610.138, 191.500], ["M9", 610.138, 195.500], ["M9", 660.138, 179.500],
    ["M9", 660.138, 183.500], ["M9", 660.138, 187.500], ["M9", 660.138, 191.500],
    ["M9", 660.138, 195.500], ["M9", 10.138, 229.500], ["M9", 10.138, 233.500],
    ["M9", 10.138, 237.500], ["M9", 10.138, 241.500], ["M9", 10.138, 245.500],
    ["M9", 60.138, 229.500], ["M9", 60.138, 233.500], ["M9", 60.138, 237.500],
    ["M9", 60.138, 241.500], ["M9", 60.138, 245.500], ["M9", 110.138, 229.500],
    ["M9", 110.138, 233.500], ["M9", 110.138, 237.500], ["M9", 110.138, 241.500],
    ["M9", 110.138, 245.500], ["M9", 160.138, 229.500], ["M9", 160.138, 233.500],
    ["M9", 160.138, 237.500], ["M9", 160.138, 241.500], ["M9", 160.138, 245.500],
    ["M9", 210.138, 229.500], ["M9", 210.138, 233.500], ["M9", 210.138, 237.500],
    ["M9", 210.138, 241.500], ["M9", 210.138, 245.500], ["M9", 260.138, 229.500],
    ["M9", 260.138, 233.500], ["M9", 260.138, 237.500], ["M9", 260.138, 241.500],
    ["M9", 260.138, 245.500], ["M9", 310.138, 229.500], ["M9", 310.138, 233.500],
    ["M9", 310.138, 237.500], ["M9", 310.138, 241.500], ["M9", 310.138, 245.500],
    ["M9", 360.138, 229.500], ["M9", 360.138, 233.500], ["M9", 360.138, 237.500],
    ["M9", 360.138, 241.500], ["M9", 360.138, 245.500], ["M9", 410.138, 229.500],
    ["M9", 410.138, 233.500], ["M9", 410.138, 237.500], ["M9", 410.138, 241.500],
    ["M9", 410.138, 245.500], ["M9", 460.138, 229.500], ["M9", 460.138, 233.500],
    ["M9", 460.138, 237.500], ["M9", 460.138, 241.500], ["M9", 460.138, 245.500],
    ["M9", 510.138, 229.500], ["M9", 510.138, 233.500], ["M9", 510.138, 237.500],
    ["M9", 510.138, 241.500], ["M9", 510.138, 245.500], ["M9", 560.138, 229.500],
    ["M9", 560.138, 233.500], ["M9", 560.138, 237.500], ["M9", 560.138, 241.500],
    ["M9", 560.138, 245.500], ["M9", 610.138, 229.500], ["M9", 610.138, 233.500],
    ["M9", 610.138, 237.500], ["M9", 610.138, 241.500], ["M9", 610.138, 245.500],
    ["M9", 660.138, 229.500], ["M9", 660.138, 233.500], ["M9", 660.138, 237.500],
    ["M9", 660.138, 241.500], ["M9", 660.138, 245.500], ["M9", 10.138, 279.500],
    ["M9", 10.138, 283.500], ["M9", 10.138, 287.500], ["M9", 10.138, 291.500],
    ["M9", 10.138, 295.500], ["M9", 60.138, 279.500], ["M9", 60.138, 283.500],
    ["M9", 60.138, 287.500], ["M9", 60.138, 291.500], ["M9", 60.138, 295.500],
    ["M9", 110.138, 279.500], ["M9", 110.138, 283.500], ["M9", 110.138, 287.500],
    ["M9", 110.138, 291.500], ["M9", 110.138, 295.500], ["M9", 160.138, 279.500],
    ["M9", 160.138, 283.500], ["M9", 160.138, 287.500], ["M9", 160.138, 291.500],
    ["M9", 160.138, 295.500], ["M9", 210.138, 279.500], ["M9", 210.138, 283.500],
    ["M9", 210.138, 287.500], ["M9", 210.138, 291.500], ["M9", 210.138, 295.500],
    ["M9", 260.138, 279.500], ["M9", 260.138, 283.500], ["M9", 260.138, 287.500],
    ["M9", 260.138, 291.500], ["M9", 260.138, 295.500], ["M9", 310.138, 279.500],
    ["M9", 310.138, 283.500], ["M9", 310.138, 287.500], ["M9", 310.138, 291.500],
    ["M9", 310.138, 295.500], ["M9", 360.138, 279.500], ["M9", 360.138, 283.500],
    ["M9", 360.138, 287.500], ["M9", 360.138, 291.500], ["M9", 360.138, 295.500],
    ["M9", 410.138, 279.500], ["M9", 410.138, 283.500], ["M9", 410.138, 287.500],
    ["M9", 410.138, 291.500], ["M9", 410.138, 295.500], ["M9", 460.138, 279.500],
    ["M9", 460.138, 283.500], ["M9", 460.138, 287.500], ["M9", 460.138, 291.500],
    ["M9", 460.138, 295.500], ["M9", 510.138, 279.500], ["M9", 510.138, 283.500],
    ["M9", 510.138, 287.500], ["M9", 510.138, 291.500], ["M9", 510.138, 295.500],
    ["M9", 560.138, 279.500], ["M9", 560.138, 283.500], ["M9", 560.138, 287.500],
    ["M9", 560.138, 291.500], ["M9", 560.138, 295.500], ["M9", 610.138, 279.500],
    ["M9", 610.138, 283.500], ["M9", 610.138, 287.500], ["M9", 610.138, 291.500],
    ["M9", 610.138, 295.500], ["M9", 660.138, 279.500], ["M9", 660.138, 283.500],
    ["M9", 660.138, 287.500], ["M9", 660.138, 291.500], ["M9", 660.138, 295.500],
    ["M9", 10.138, 329.500], ["M9", 10.138, 333.500], ["M9", 10.138, 337.500],
    ["M9", 10.138, 341.500], ["M9", 10.138, 345.500], ["M9", 60.138, 329.500],
    ["M9", 60.138, 333.500], ["M9", 60.138, 337.500], ["M9", 60.138, 341.500],
    ["M9", 60.138, 345.500], ["M9", 110.138, 329.500], ["M9", 110.138, 333.500],
    ["M9", 110.138, 337.500], ["M9", 110.138, 341.500], ["M9", 110.138, 345.500],
    ["M9", 160.138, 329.500], ["M9", 160.138, 333.500], ["M9", 160.138, 337.500],
    ["M9", 160.138, 341.500], ["M9", 160.138, 345.500], ["M9", 210.138, 329.500],
    ["M9", 210.138, 333.500], ["M9", 210.138, 337.500], ["M9", 210.138, 341.500],
    ["M9", 210.138, 345.500], ["M9", 260.138, 329.500], ["M9", 260.138, 333.500],
    ["M9", 260.138, 337.500], ["M9", 260.138, 341.500], ["M9", 260.138, 345.500],
    ["M9", 310.138, 329.500], ["M9", 310.138, 333.500], ["M9", 310.138, 337.500],
    ["M9", 310.138, 341.500], ["M9", 310.138, 345.500], ["M9", 360.138, 329.500],
    ["M9", 360.138, 333.500], ["M9", 360.138, 337.500], ["M9", 360.138, 341.500],
    ["M9", 360.138, 345.500], ["M9", 410.138, 329.500], ["M9", 410.138, 333.500],
    ["M9", 410.138, 337.500], ["M9", 410.138, 341.500], ["M9", 410.138, 345.500],
    ["M9", 460.138, 329.500], ["M9", 460.138, 333.500], ["M9", 460.138, 337.500],
    ["M9", 460.138, 341.500], ["M9", 460.138, 345.500], ["M9", 510.138, 329.500],
    ["M9", 510.138, 333.500], ["M9", 510.138, 337.500], ["M9", 510.138, 341.500],
    ["M9", 510.138, 345.500], ["M9", 560.138, 329.500], ["M9", 560.138, 333.500],
    ["M9", 560.138, 337.500], ["M9", 560.138, 341.500], ["M9", 560.138, 345.500],
    ["M9", 610.138, 329.500], ["M9", 610.138, 333.500], ["M9", 610.138, 337.500],
    ["M9", 610.138, 341.500], ["M9", 610.138, 345.500], ["M9", 660.138, 329.500],
    ["M9", 660.138, 333.500], ["M9", 660.138, 337.500], ["M9", 660.138, 341.500],
    ["M9", 660.138, 345.500],
]
sources.VDD = [
    ["M9", 4.538, 4.500], ["M9", 4.538, 8.500], ["M9", 4.538, 12.500],
    ["M9", 4.538, 16.500], ["M9", 4.538, 20.500], ["M9", 54.538, 4.500],
    ["M9", 54.538, 8.500], ["M9", 54.538, 12.500], ["M9", 54.538, 16.500],
    ["M9", 54.538, 20.500], ["M9", 104.538, 4.500], ["M9", 104.538, 8.500],
    ["M9", 104.538, 12.500], ["M9", 104.538, 16.500], ["M9", 104.538, 20.500],
    ["M9", 154.538, 4.500], ["M9", 154.538, 8.500], ["M9", 154.538, 12.500],
    ["M9", 154.538, 16.500], ["M9", 154.538, 20.500], ["M9", 204.538, 4.500],
    ["M9", 204.538, 8.500], ["M9", 204.538, 12.500], ["M9", 204.538, 16.500],
    ["M9", 204.538, 20.500], ["M9", 254.538, 4.500], ["M9", 254.538, 8.500],
    ["M9", 254.538, 12.500], ["M9", 254.538, 16.500], ["M9", 254.538, 20.500],
    ["M9", 304.538, 4.500], ["M9", 304.538, 8.500], ["M9", 304.538, 12.500],
    ["M9", 304.538, 16.500], ["M9", 304.538, 20.500], ["M9", 354.538, 4.500],
    ["M9", 354.538, 8.500], ["M9", 354.538, 12.500], ["M9", 354.538, 16.500],
    ["M9", 354.538, 20.500], ["M9", 404.538, 4.500], ["M9", 404.538, 8.500],
    ["M9", 404.538, 12.500], ["M9", 404.538, 16.500], ["M9", 404.538, 20.500],
    ["M9", 454.538, 4.500], ["M9", 454.538, 8.500], ["M9", 454.538, 12.500],
    ["M9", 454.538, 16.500], ["M9", 454.538, 20.500], ["M9", 504.538, 4.500],
    ["M9", 504.538, 8.500], ["M9", 504.538, 12.500], ["M9", 504.538, 16.500],
    ["M9", 504.538, 20.500], ["M9", 554.538, 4.500], ["M9", 554.538, 8.500],
    ["M9", 554.538, 12.500], ["M9", 554.538, 16.500], ["M9", 554.538, 20.500],
    ["M9", 604.538, 4.500], ["M9", 604.538, 8.500], ["M9", 604.538, 12.500],
    ["M9", 604.538, 16.500], ["M9", 604.538, 20.500], ["M9", 654.538, 4.500],
    ["M9", 654.538, 8.500], ["M9", 654.538, 12.500], ["M9", 654.538, 16.500],
    ["M9", 654.538, 20.500], ["M9", 4.538, 54.500], ["M9", 4.538, 58.500],
    ["M9", 4.538, 62.500], ["M9", 4.538, 66.500], ["M9", 4.538, 70.500],
    ["M9", 54.538, 54.500], ["M9", 54.538, 58.500], ["M9", 54.538, 62.500],
    ["M9", 54.538, 66.500], ["M9", 54.538, 70.500], ["M9", 104.538, 54.500],
    ["M9", 104.538, 58.500], ["M9", 104.538, 62.500], ["M9", 104.538, 66.500],
    ["M9", 104.538, 70.500], ["M9", 154.538, 54.500], ["M9", 154.538, 58.500],
    ["M9", 154.538, 62.500], ["M9", 154.538, 66.500], ["M9", 154.538, 70.500],
    ["M9", 204.538, 54.500], ["M9", 204.538, 58.500], ["M9", 204.538, 62.500],
    ["M9", 204.538, 66.500], ["M9", 204.538, 70.500], ["M9", 254.538, 54.500],
    ["M9", 254.538, 58.500], ["M9", 254.538, 62.500], ["M9", 254.538, 66.500],
    ["M9", 254.538, 70.500], ["M9", 304.538, 54.500], ["M9", 304.538, 58.500],
    ["M9", 304.538, 62.500], ["M9", 304.538, 66.500], ["M9", 304.538, 70.500],
    ["M9", 354.538, 54.500], ["M9", 354.538, 58.500], ["M9", 354.538, 62.500],
    ["M9", 354.538, 66.500], ["M9", 354.538, 70.500], ["M9", 404.538, 54.500],
    ["M9", 404.538, 58.500], ["M9", 404.538, 62.500], ["M9", 404.538, 66.500],
    ["M9", 404.538, 70.500], ["M9", 454.538, 54.500], ["M9", 454.538, 58.500],
    ["M9", 454.538, 62.500], ["M9", 454.538, 66.500], ["M9", 454.538, 70.500],
    ["M9", 504.538, 54.500], ["M9", 504.538, 58.500], ["M9", 504.538, 62.500],
    ["M9", 504.538, 66.500], ["M9", 504.538, 70.500], ["M9", 554.538, 54.500],
    ["M9", 554.538, 58.500], ["M9", 554.538, 62.500], ["M9", 554.538, 66.500],
    ["M9", 554.538, 70.500], ["M9", 604.538, 54.500], ["M9", 604.538, 58.500],
    ["M9", 604.538, 62.500], ["M9", 604.538, 66.500], ["M9", 604.538, 70.500],
    ["M9", 654.538, 54.500], ["M9", 654.538, 58.500], ["M9", 654.538, 62.500],
    ["M9", 654.538, 66.500], ["M9", 654.538, 70.500], ["M9", 4.538, 104.500],
    ["M9", 4.538, 108.500], ["M9", 4.538, 112.500], ["M9", 4.538, 116.500],
    ["M9", 4.538, 120.500], ["M9", 54.538, 104.500], ["M9", 54.538, 108.500],
    ["M9", 54.538, 112.500], ["M9", 54.538, 116.500], ["M9", 54.538, 120.500],
    ["M9", 104.538, 104.500], ["M9", 104.538, 108.500], ["M9", 104.538, 112.500],
    ["M9", 104.538, 116.500], ["M9", 104.538, 120.500], ["M9", 154.538, 104.500],
    ["M9", 154.538, 108.500], ["M9", 154.538, 112.500], ["M9", 154.538, 116.500],
    ["M9", 154.538, 120.500], ["M9", 204.538, 104.500], ["M9", 204.538, 108.500],
    ["M9", 204.538, 112.500], ["M9", 204.538, 116.500], ["M9", 204.538, 120.500],
    ["M9", 254.538, 104.500], ["M9", 254.538, 108.500], ["M9", 254.538, 112.500],
    ["M9", 254.538, 116.500], ["M9", 254.538, 120.500], ["M9", 304.538, 104.500],
    ["M9", 304.538, 108.500], ["M9", 304.538, 112.500], ["M9", 304.538, 116.500],
    ["M9", 304.538, 120.500], ["M9", 354.538, 104.500], ["M9", 354.538, 108.500],
    ["M9", 354.538, 112.500], ["M9", 354.538, 116.500], ["M9", 354.538, 120.500],
    ["M9", 404.538, 104.500], ["M9", 404.538, 108.500], ["M9", 404.538, 112.500],
    ["M9", 404.538, 116.500], ["M9", 404.538, 120.500], ["M9", 454.538, 104.500],
    ["M9", 454.538, 108.500], ["M9", 454.538, 112.500], ["M9", 454.538, 116.500],
    ["M9", 454.538, 120.500], ["M9", 504.538, 104.500], ["M9", 504.538, 108.500],
    ["M9", 504.538, 112.500], ["M9", 504.538, 116.500], ["M9", 504.538, 120.500],
    ["M9", 554.538, 104.500], ["M9", 554.538, 108.500], ["M9", 554.538, 112.500],
    ["M9", 554.538, 116.500], ["M9", 554.538, 120.500], ["M9", 604.538, 104.500],
    ["M9", 604.538, 108.500], ["M9", 604.538, 112.500], ["M9", 604.538, 116.500],
    ["M9", 604.538, 120.500], ["M9", 654.538, 104.500], ["M9", 654.538, 108.500],
    ["M9", 654.538, 112.500], ["M9", 654.538, 116.500], ["M9", 654.538, 120.500],
    ["M9", 4.538, 154.500], ["M9", 4.538, 158.500], ["M9", 4.538, 162.500],
    ["M9", 4.538, 166.500], ["M9", 4.538, 170.500], ["M9", 54.538, 154.500],
    ["M9", 54.538, 158.500], ["M9", 54.538, 162.500], ["M9", 54.538, 166.500],
    ["M9", 54.538, 170.500], ["M9", 104.538, 154.500], ["M9", 104.538, 158.500],
    ["M9", 104.538, 162.500], ["M9", 104.538, 166.500], ["M9", 104.538, 170.500],
    ["M9", 154.538, 154.500], ["M9", 154.538, 158.500], ["M9", 154.538, 162.500],
    ["M9", 154.538, 166.500], ["M9", 154.538, 170.500], ["M9", 204.538, 154.500],
    ["M9", 204.538, 158.500], ["M9", 204.538, 162.500], ["M9", 204.538, 166.500],
    ["M9", 204.538, 170.500], ["M9", 254.538, 154.500], ["M9", 254.538, 158.500],
    ["M9", 254.538, 162.500], ["M9", 254.538, 166.500], ["M9", 254.538, 170.500],
    ["M9", 304.538, 154.500], ["M9", 304.538, 158.500], ["M9", 304.538, 162.500],
    ["M9", 304.538, 166.500], ["M9", 304.538, 170.500], ["M9", 354.538, 154.500],
    ["M9", 354.538, 158.500], ["M9", 354.538, 162.500], ["M9", 354.538, 166.500],
    ["M9", 354.538, 170.500], ["M9", 404.538, 154.500], ["M9", 404.538, 158.500],
    ["M9", 404.538, 162.500], ["M9", 404.538, 166.500], ["M9", 404.538, 170.500],
    ["M9", 454.538, 154.500], ["M9", 454.538, 158.500], ["M9", 454.538, 162.500],
    ["M9", 454.538, 166.500], ["M9", 454.538, 170.500], ["M9", 504.538, 154.500],
    ["M9", 504.538, 158.500], ["M9", 504.538, 162.500], ["M9", 504.538, 166.500],
    ["M9", 504.538, 170.500], ["M9", 554.538, 154.500], ["M9", 554.538, 158.500],
    ["M9", 554.538, 162.500], ["M9", 554.538, 166.500], ["M9", 554.538, 170.500],
    ["M9", 604.538, 154.500], ["M9", 604.538, 158.500], ["M9", 604.538, 162.500],
    ["M9", 604.538, 166.500], ["M9", 604.538, 170.500], ["M9", 654.538, 154.500],
    ["M9", 654.538, 158.500], ["M9", 654.538, 162.500], ["M9", 654.538, 166.500],
    ["M9", 654.538, 170.500], ["M9", 4.538, 204.500], ["M9", 4.538, 208.500],
    ["M9", 4.538, 212.500], ["M9", 4.538, 216.500], ["M9", 4.538, 220.500],
    ["M9", 54.538, 204.500], ["M9", 54.538, 208.500], ["M9", 54.538, 212.500],
    ["M9", 54.538, 216.500], ["M9", 54.538, 220.500], ["M9", 104.538, 204.500],
    ["M9", 104.538, 208.500], ["M9", 104.538, 212.500], ["M9", 104.538, 216.500],
    ["M9", 104.538, 220.500], ["M9", 154.538, 204.500], ["M9", 154.538, 208.500],
    ["M9", 154.538, 212.500], ["M9", 154.538, 216.500], ["M9", 154.538, 220.500],
    ["M9", 204.538, 204.500], ["M9", 204.538, 208.500], ["M9", 204.538, 212.500],
    ["M9", 204.538, 216.500], ["M9", 204.538, 220.500], ["M9", 254.538, 204.500],
    ["M9", 254.538, 208.500], ["M9", 254.538, 212.500], ["M9", 254.538, 216.500],
    ["M9", 254.538, 220.500], ["M9", 304.538, 204.500], ["M9", 304.538, 208.500],
    ["M9", 304.538, 212.500], ["M9", 304.538, 216.500], ["M9", 304.538, 220.500],
    ["M9", 354.538, 204.500], ["M9", 354.538, 208.500], ["M9", 354.538, 212.500],
    ["M9", 354.538, 216.500], ["M9", 354.538, 220.500], ["M9", 404.538, 204.500],
    ["M9", 404.538, 208.500], ["M9", 404.538, 212.500], ["M9", 404.538, 216.500],
    ["M9", 404.538, 220.500], ["M9", 454.538, 204.500], ["M9", 454.538, 208.500],
    ["M9", 454.538, 212.500], ["M9", 454.538, 216.500], ["M9", 454.538, 220.500],
    ["M9", 504.538, 204.500], ["M9", 504.538, 208.500], ["M9", 504.538, 212.500],
    ["M9", 504.538, 216.500], ["M9", 504.538, 220.500], ["M9", 554.538, 204.500],
    ["M9", 554.538, 208.500], ["M9", 554.538, 212.500], ["M9", 554.538, 216.500],
    ["M9", 554.538, 220.500], ["M9", 604.538, 204.500], ["M9", 604.538, 208.500],
    ["M9", 604.538, 212.500], ["M9", 604.538, 216.500], ["M9", 604.538, 220.500],
    ["M9", 654.538, 204.500], ["M9", 654.538, 208.500], ["M9", 654.538, 212.500],
    ["M9", 654.538, 216.500], ["M9", 654.538, 220.500], ["M9", 4.538, 254.500],
    ["M9", 4.538, 258.500], ["M9", 4.538, 262.500], ["M9", 4.538, 266.500],
    ["M9", 4.538, 270.500], ["M9", 54.538, 254.500], ["M9", 54.538, 258.500],
    ["M9", 54.538, 262.500], ["M9", 54.538, 266.500], ["M9", 54.538, 270.500],
    ["M9", 104.538, 254.500], ["M9", 104.538, 258.500], ["M9", 104.538, 262.500],
    ["M9", 104.538, 266.500], ["M9", 104.538, 270.500], ["M9", 154.538, 254.500],
    ["M9", 154.538, 258.500], ["M9", 154.538, 262.500], ["M9", 154.538, 266.500],
    ["M9", 154.538, 270.500], ["M9", 204.538, 254.500], ["M9", 204.538, 258.500],
    ["M9", 204.538, 262.500], ["M9", 204.538, 266.500], ["M9", 204.538, 270.500],
    ["M9", 254.538, 254.500], ["M9", 254.538, 258.500], ["M9", 254.538, 262.500],
    ["M9", 254.538, 266.500], ["M9", 254.538, 270.500], ["M9", 304.538, 254.500],
    ["M9", 304.538, 258.500], ["M9", 304.538, 262.500], ["M9", 304.538, 266.500],
    ["M9", 304.538, 270.500], ["M9", 354.538, 254.500], ["M9", 354.538, 258.500],
    ["M9", 354.538, 262.500], ["M9", 354.538, 266.500], ["M9", 354.538, 270.500],
    ["M9", 404.538, 254.500], ["M9", 404.538, 258.500], ["M9", 404.538, 262.500],
    ["M9", 404.538, 266.500], ["M9", 404.538, 270.500], ["M9", 454.538, 254.500],
    ["M9", 454.538, 258.500], ["M9", 454.538, 262.500], ["M9", 454.538, 266.500],
    ["M9", 454.538, 270.500], ["M9", 504.538, 254.500], ["M9", 504.538, 258.500],
    ["M9", 504.538, 262.500], ["M9", 504.538, 266.500], ["M9", 504.538, 270.500],
    ["M9", 554.538, 254.500], ["M9", 554.538, 258.500], ["M9", 554.538, 262.500],
    ["M9", 554.538, 266.500], ["M9", 554.538, 270.500], ["M9", 604.538, 254.500],
    ["M9", 604.538, 258.500], ["M9", 604.538, 262.500], ["M9", 604.538, 266.500],
    ["M9", 604.538, 270.500], ["M9", 654.538, 254.500], ["M9", 654.538, 258.500],
    ["M9", 654.538, 262.500], ["M9", 654.538, 266.500], ["M9", 654.538, 270.500],
    ["M9", 4.538, 304.500], ["M9", 4.538, 308.500], ["M9", 4.538, 312.500],
    ["M9", 4.538, 316.500], ["M9", 4.538, 320.500], ["M9", 54.538, 304.500],
    ["M9", 54.538, 308.500], ["M9", 54.538, 312.500], ["M9", 54.538, 316.500],
    ["M9", 54.538, 320.500], ["M9", 104.538, 304.500], ["M9", 104.538, 308.500],
    ["M9", 104.538, 312.500], ["M9", 104.538, 316.500], ["M9", 104.538, 320.500],
    ["M9", 154.538, 304.500], ["M9", 154.538, 308.500], ["M9", 154.538, 312.500],
    ["M9", 154.538, 316.500], ["M9", 154.538, 320.500], ["M9", 204.538, 304.500],
    ["M9", 204.538, 308.500], ["M9", 204.538, 312.500], ["M9", 204.538, 316.500],
    ["M9", 204.538, 320.500], ["M9", 254.538, 304.500], ["M9", 254.538, 308.500],
    ["M9", 254.538, 312.500], ["M9", 254.538, 316.500], ["M9", 254.538, 320.500],
    ["M9", 304.538, 304.500], ["M9", 304.538, 308.500], ["M9", 304.538, 312.500],
    ["M9", 304.538, 316.500], ["M9", 304.538, 320.500], ["M9", 354.538, 304.500],
    ["M9", 354.538, 308.500], ["M9", 354.538, 312.500], ["M9", 354.538, 316.500],
    ["M9", 354.538, 320.500], ["M9", 404.538, 304.500], ["M9", 404.538, 308.500],
    ["M9", 404.538, 312.500], ["M9", 404.538, 316.500], ["M9", 404.538, 320.500],
    ["M9", 454.538, 304.500], ["M9", 454.538, 308.500], ["M9", 454.538, 312.500],
    ["M9", 454.538, 316.500], ["M9", 454.538, 320.500], ["M9", 504.538, 304.500],
    ["M9", 504.538, 308.500], ["M9", 504.538, 312.500], ["M9", 504.538, 316.500],
    ["M9", 504.538, 320.500], ["M9", 554.538, 304.500], ["M9", 554.538, 308.500],
    ["M9", 554.538, 312.500], ["M9", 554.538, 316.500], ["M9", 554.538, 320.500],
    ["M9", 604.538, 304.500], ["M9", 604.538, 308.500], ["M9", 604.538, 312.500],
    ["M9", 604.538, 316.500], ["M9", 604.538, 320.500], ["M9", 654.538, 304.500],
    ["M9", 654.538, 308.500], ["M9", 654.538, 312.500], ["M9", 654.538, 316.500],
    ["M9", 654.538, 320.500],
]
