# ============================================================================
# rpc_top.mk : flow settings of the top level
# ============================================================================

DESIGN_FILE         := design.json
BANK_VIEWS          := build/rpc_bank/abstract

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The banks are hardened once: here they are black boxes with the RTL's ports.
SYNTH_TOP           := rpc_top
SYNTH_FILES         := $(call json_list,$(DESIGN_FILE),files)
SYNTH_BLACKBOXES    := rpc_bank
SYNTH_PERIOD_PS     := 943.4
SYNTH_GATE_MIN_FLOPS := 4

# ----------------------------------------------------------------------------
# Bank views
# ----------------------------------------------------------------------------

LEVEL_BLOCK         := rpc_bank
LEVEL_LEFS          := $(BANK_VIEWS)/rpc_bank.lef
LEVEL_LIBS_ss       := $(BANK_VIEWS)/rpc_bank_ss.lib
LEVEL_LIBS_ff       := $(BANK_VIEWS)/rpc_bank_ff.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# West strip, four banks with three channels and the east strip across;
# two bank rows, the spine and the margins up.
FLOOR_BANK          := rpc_bank
FLOOR_WEST          := 25
FLOOR_EAST          := 45
FLOOR_CHANNEL       := 10
FLOOR_SPINE         := 55
FLOOR_MARGIN        := 2.5

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

MACRO_BANK          := rpc_bank
MACRO_HALO          := 1.08
MACRO_WEST_LOGIC    := u_port0. u_port1. u_port2. u_port3. u_arbiter.
MACRO_EAST_LOGIC    := u_axi_master.
MACRO_GRID_X        := 0.432
MACRO_GRID_Y        := 0.27

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# South to north on the west and east edges, west to east on the others.
# The ports' valid, address and ID pins, and the hints, sit level with the
# spine, where the arbiter is; their write and read data fill the edge above
# and below. North and south pins stay over the west strip, because the
# banks leave no rows near those edges for their port buffers.
PIN_WEST            := sh0_req_wdata sh0_rsp_ sh1_req_wdata sh1_rsp_ \
                       sh0_req_ sh1_req_ hint_ tr0_req_ tr1_req_ \
                       tr0_req_wdata tr0_rsp_ tr1_req_wdata tr1_rsp_
PIN_EAST            := m_axi_
PIN_NORTH           := ring_ pwr_
PIN_SOUTH           := clk rst_n test_mode scan_en scan_in scan_out
PIN_NORTH_SPAN      := 0 24
PIN_SOUTH_SPAN      := 0 24
PIN_LAYER_V         := M5
PIN_LAYER_H         := M4
PIN_MARGIN          := 2.5
PIN_DEPTH           := 0.5

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

PDN_POWER           := VDD
PDN_BANK_POWER      := VDD_BANK
PDN_GROUND          := VSS
PDN_RAILS           := VDD_BANK VSS VDD
PDN_TOP_LAYER       := M9
PDN_TAP_DISTANCE    := 25
PDN_M5_PITCH        := 10.8
PDN_M6_PITCH        := 10.8
PDN_UPPER_PITCH     := 25

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The reset synchronizers have asynchronous pins and no scan twin.
SCAN_ENABLE         := scan_en
SCAN_STITCHED       := 0
SCAN_CHAINS         := 20
SCAN_DOMAINS        := clk:16,17,18 ring_clk:19
SCAN_END_GUARD      := u_sync_
SCAN_THROUGH        := rpc_bank=build/rpc_bank/scan_chains.json
SCAN_EXCLUDE        := u_core_reset. u_ring_reset.
LEVEL_TEST_PINS     := scan_en test_mode

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

PLACE_DENSITY       := 0.55
PLACE_PAD           := 1
PLACE_SETUP_MARGIN  := 0
PLACE_MIN_LAYER     := M2
PLACE_MAX_LAYER     := M7
