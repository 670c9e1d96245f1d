# ============================================================================
# elaborate_top.tcl : the top's RTL as Yosys reads it, banks as black boxes
# ============================================================================

# Icarus cannot elaborate the top's loop-indexed packed arrays, so the
# four-state runs take the top's modules as read_slang elaborates them,
# before any optimization, and the banks from their own RTL.
yosys -import

set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_64x28} {
    read_liberty -lib $kit/$macro.lib
}
read_liberty -lib $kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

read_slang --top rpc_top --best-effort-hierarchy --ignore-assertions --blackboxed-module rpc_bank {*}$::env(RTL_FILES)
hierarchy -check -top rpc_top

# The bank instances keep no parameters: the bank has one configuration
set text [tee -q -s result.string dump t:rpc_bank]
foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+) } $text] {
    setparam -unset $name t:rpc_bank
}

yosys proc
opt_clean

write_verilog -noattr $::env(OUT)
