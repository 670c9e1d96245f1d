# ============================================================================
# rpc_bank.mk : flow settings of the bank partition
# ============================================================================

DESIGN_FILE         := designs/rpc_bank.json

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_TOP           := rpc_bank
SYNTH_FILES         := $(call json_list,$(DESIGN_FILE),files)
SYNTH_BLACKBOXES    :=
SYNTH_PERIOD_PS     := 943.4
SYNTH_GATE_MIN_FLOPS := 4

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Synthesized cells and macros fill 53% of a core of 1.15:1
FLOOR_UTILIZATION   := 53
FLOOR_ASPECT        := 0.87
FLOOR_MARGIN        := 1.08

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

MACRO_DATA          := fakeram_256x128
MACRO_CHECK         := fakeram7_256x32
MACRO_TAG           := fakeram7_64x28
MACRO_HALO          := 1.08
MACRO_TAG_DEPTH     := 6.48
MACRO_GRID_X        := 0.108
MACRO_GRID_Y        := 2.16

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# West to east along the spine edge: the arbiter and response crossbar are
# west, the AXI master east, the sequencer and hint queue between.
PIN_NORTH           := req_ slot_grant rsp_ slot_ ctl_ sts_ clk rst_n scan_ miss_ wb_ fill_
PIN_LAYER_V         := M5
PIN_LAYER_H         := M4
PIN_MARGIN          := 2.16
PIN_DEPTH           := 0.5

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

PDN_POWER           := VDD_BANK
PDN_GROUND          := VSS
PDN_RAILS           := VDD_BANK VSS
PDN_TOP_LAYER       := M6
PDN_TAP_DISTANCE    := 25
PDN_M5_PITCH        := 5.4
PDN_M6_PITCH        := 5.4

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

SCAN_ENABLE         := scan_en
SCAN_STITCHED       := 0
SCAN_CHAINS         := 2
LEVEL_TEST_PINS     := scan_en

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

PLACE_DENSITY       := 0.62
PLACE_PAD           := 1
PLACE_SETUP_MARGIN  := 0
PLACE_MIN_LAYER     := M2
PLACE_MAX_LAYER     := M6
