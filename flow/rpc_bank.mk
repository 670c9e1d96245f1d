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
SYNTH_KEEP_STATE    := 1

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
MACRO_STACK_GAP     := 0.072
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
PDN_M5_OFFSET       := 0.3
PDN_ROW_END_REACH   := 2.0

# Most of the drop at the tag macros was along the M6 pins, so they stand
# at 2.7 um and take twice the top's feeds.
PDN_M6_PITCH        := 2.7
PDN_TAG_PITCH       := 1.08

# The top feeds each rail from its M7 straps, one every 12.5 um, at every M6
# pin of the rail that they cross; bank 0 (R0) gives the positions.
FEED_PARENT         := build/rpc_top/2_4_power.odb
FEED_INSTANCE       := u_bank0
FEED_LAYER          := M7

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

SCAN_ENABLE         := scan_en
SCAN_STITCHED       := 0
SCAN_CHAINS         := 2
SCAN_DOMAINS        := clk:0,1
SCAN_END_GUARD      := u_sync_
LEVEL_TEST_PINS     := scan_en

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

PLACE_DENSITY       := 0.62
PLACE_PAD           := 1
PLACE_SETUP_MARGIN  := 0
PLACE_MIN_LAYER     := M2
PLACE_MAX_LAYER     := M6

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# SLVT buffers on M4 to M6, leaf clusters sized for 60 ps at the clock pins
CTS_CLOCK_PORT      := clk
CTS_BUFFERS         := BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
CTS_ROOT_BUFFER     := BUFx12f_ASAP7_75t_SL
CTS_SINK_BUFFER     := BUFx12f_ASAP7_75t_SL
CTS_UPSIZE          := BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
CTS_GATE            := ICGx2_ASAP7_75t_SL
CTS_MACRO_REACH     := 25
CTS_TRIM_PS         := 8
CTS_CLUSTER_SIZE    := 16
CTS_CLUSTER_DIAMETER := 40
CTS_MIN_LAYER       := M4
CTS_WIRE_LAYER      := M5
CTS_MAX_SLEW_PS     := 60

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Repair aims past zero: extracted setup came out 5 ps worse than the
# global route's estimate, and hold inside the bank reads a few ps worse in
# flat timing than alone.
REPAIR_SETUP_MARGIN := 15
REPAIR_HOLD_MARGIN  := 15
REPAIR_HOLD_BUFFERS := 30

# Slew and capacitance are repaired 20% inside the limits: a scan hop of
# 66 um that repair at global route had left alone read 370 ps of slew when
# extracted, against the limit of 320 ps (run bank-9).
REPAIR_SLEW_MARGIN  := 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

ROUTE_MIN_LAYER     := M2
ROUTE_MAX_LAYER     := M6
ROUTE_ADJUSTMENT    := 0.25
ROUTE_ITERATIONS    := 64

# The read data crosses the bank from the data macros' lower pins to the
# pin edge. The global router left such nets on M2 and M3 (46 and 36
# ohm/um), so a tenth of the nets, the least slack first, are assigned to
# layers by resistance.
ROUTE_CRITICAL_NETS := 10

# ----------------------------------------------------------------------------
# Routed repair
# ----------------------------------------------------------------------------

# A last repair on the routed bank's own extraction, between route and fill,
# by changes that keep every wire: threshold swaps, and slower clock cells
# ahead of registers and clock gates that still miss setup. Any other
# change, a hold buffer too, costs a detailed route as long as the first
# (90 minutes on four threads). Hold keeps 6 ps for flat timing at the top.
ECO_ROUTED          := 1
ECO_SETUP_ARGS      := -sequence vt_swap -skip_last_gasp -skip_pin_swap -skip_gate_cloning \
                       -skip_buffering -skip_buffer_removal
ECO_SETUP_MARGIN    := 8
ECO_SKEW_FLAVOURS   := L R
ECO_SKEW_ROUNDS     := 8
ECO_SKEW_LEVELS     := 3
ECO_SKEW_HOLD_PS    := 6

# ----------------------------------------------------------------------------
# Abstract views
# ----------------------------------------------------------------------------

ABSTRACT_CLOCK_SLEW_ss := $(BANK_CLOCK_SLEW_ss)
ABSTRACT_CLOCK_SLEW_tt := $(BANK_CLOCK_SLEW_tt)
ABSTRACT_CLOCK_SLEW_ff := $(BANK_CLOCK_SLEW_ff)
