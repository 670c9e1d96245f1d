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
BLOCK_GDS           := build/rpc_bank/6_final.gds

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# West strip, four banks with three channels and the east strip across;
# two bank rows, the spine and the margins up. The spine is 80 um rather
# than the plan's 55 um because its horizontal tracks over bank columns 1
# and 2 carry about 2,900 wires: at 55 um the global route converged only
# with every track in use, and detailed routing left 72,227 violations.
FLOOR_BANK          := rpc_bank
FLOOR_WEST          := 25
FLOOR_EAST          := 45
FLOOR_CHANNEL       := 10
FLOOR_SPINE         := 80
FLOOR_MARGIN        := 2.5

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

MACRO_BANK          := rpc_bank
MACRO_HALO          := 1.08
MACRO_GRID_X        := 0.432
MACRO_GRID_Y        := 0.27

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# South to north on the west and east edges, west to east on the others.
# Both side edges are packed about the spine's middle (175.4 um), so that no
# pin lies far from the spine: the west pins at three M4 tracks a pin, the
# east pins at five. The ports' valid, address and ID pins, and the hints,
# sit level with the spine, where the arbiter is. The response pins come
# next, because their registers also take the spine's response buses, and
# the write data lie furthest out. On the east edge the read data lie
# south, the write data north, and the ten valid and ready pins together
# between the address fields, where their gates are placed.
PIN_WEST            := sh0_req_wdata sh1_req_wdata sh0_rsp_ sh1_rsp_ \
                       sh0_req_ sh1_req_ hint_ tr0_req_ tr1_req_ \
                       tr0_rsp_ tr1_rsp_ tr0_req_wdata tr1_req_wdata
PIN_EAST            := m_axi_rdata m_axi_rresp m_axi_ruser m_axi_rlast m_axi_rid \
                       m_axi_araddr m_axi_arid \
                       m_axi_arvalid m_axi_arready m_axi_rvalid m_axi_rready \
                       m_axi_bvalid m_axi_bready m_axi_awvalid m_axi_awready \
                       m_axi_wvalid m_axi_wready \
                       m_axi_bid m_axi_bresp m_axi_awid m_axi_awaddr \
                       m_axi_wlast m_axi_wuser m_axi_wdata
PIN_WEST_SPAN       := 82.3 268.5
PIN_EAST_SPAN       := 130.6 220.2
PIN_NORTH           := ring_ pwr_
PIN_SOUTH           := clk rst_n test_mode scan_en scan_in scan_out
# The ring and power pins stand over the channel between banks 4 and 5,
# whose rows take their buffers, and from which the channel leads straight
# down to the spine, where the ring node and the sequencer are placed. Over
# the west strip, as before, their nets ran 155 um east along the north
# margin on M2, the one free layer there, with no row for a repeater over
# bank 4: eight of the 16 pins over the slew limit in run top-9e were on
# them (Runs top-9: Closure of the Top, section 9).
PIN_NORTH_SPAN      := 169.6 193.6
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
PDN_M5_PITCH        := 5.4
PDN_M6_PITCH        := 10.8
PDN_M7_PITCH        := 12.5
PDN_M7_OFFSETS      := 1.0 7.25
PDN_UPPER_WIDTH     := 1.92
PDN_UPPER_SPACING   := 1.2
PDN_UPPER_PITCH     := 10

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
SCAN_EXCLUDE        := u_core_reset. u_ring_reset. u_axi_master.u_reset.
LEVEL_TEST_PINS     := scan_en test_mode

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

PLACE_DENSITY       := 0.55
PLACE_PAD           := 1
PLACE_SETUP_MARGIN  := 0
PLACE_MIN_LAYER     := M2
PLACE_MAX_LAYER     := M7

# Copies of the select registers of banks 1 to 3 and 5 to 7 after global
# placement, one for at most CLONE_LOADS of their multiplexer cells
# (flow/rpc_top_clone.tcl). Those banks' multiplexers sit beside the
# arbiter; bank 0's and 4's sit over bank 0, and copies there took the
# arbiter's outputs 130 um west (run top-9i's first placement: -53.8 ps).
PLACE_LEVEL_SCRIPT  := flow/rpc_top_place.tcl
PLACE_SCRIPTS       := flow/rpc_top_clone.tcl
CLONE_REGISTERS     := ^g_column\[[123]\]\.u_column\.select\[
CLONE_LOADS         := 48
# The register itself keeps only its CLONE_KEEP loads of least setup slack
# on the placement estimate (the gates to its bank's valid and port pins
# among them), and its copies take all the others.
CLONE_KEEP          := 8

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# An SLVT trunk runs from the clock pin up the west strip and along the
# spine to one node a bank column, every node the same length of wire from
# the pin. Each node feeds its column's two bank clock gates and two taps
# for the column's own clock gates and registers, and the outer nodes
# feed the taps of the west and east strips. The tree builder builds only
# below those taps, and delay buffers bring every branch to the latest.
#
# Clock nets are routed on M6 and M7 and estimated as M6 (11.9 ohm/um,
# against 19.3 on M5). The trunk cannot be widened instead: the kit's deck
# bars M4 and M5 wires of an even multiple of the minimum width (M4.W.3,
# M5.W.3), wants each via exactly as wide as its wire, and the detailed
# router left Rect Only markers where double-width wires met vias. At
# single width on M5 the trunk reached the banks 140 to 250 ps later than
# at double width; on M6 it reaches them within 367 to 376 ps at SS.
CTS_CLOCK_PORT      := clk
CTS_BUFFERS         := BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
CTS_ROOT_BUFFER     := BUFx16f_ASAP7_75t_SL
CTS_SINK_BUFFER     := BUFx12f_ASAP7_75t_SL
CTS_UPSIZE          := BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
CTS_GATE            := ICGx2_ASAP7_75t_SL
CTS_MACRO_REACH     := 25
CTS_CLUSTER_SIZE    := 16
CTS_CLUSTER_DIAMETER := 40
# Clocks route on M5 to M7. On M6 and M7 alone, with the grid's two M7
# sets, the global route stopped on the trees' non-default rules (run
# top-8c2, GRT-0183), and without the rules run top-9d's tree came 35 ps
# later (Runs top-9: Closure of the Top, sections 1 and 6).
CTS_MIN_LAYER       := M5
CTS_WIRE_LAYER      := M6
# The builder's trees and the leaves below direct gates are built to 45 ps
# on placement parasitics, since routed leaf nets read up to 80.3 ps at TT
# where placement had estimated under 60 (run top-7c). Buffers that drive
# no register keep 60 ps: at 45 the upsizing split the trunk 15 times and
# the banks' clock pins came 100 ps later (run top-8, first attempt), and
# with 45 on the builder's inner buffers the trunk grew to BUFx24 and the
# banks' pins came 18 ps later (run top-8).
CTS_MAX_SLEW_PS     := 45
CTS_TRUNK_SLEW_PS   := 60
CTS_TRUNK           := flow/rpc_top_trunk.tcl
CTS_ROOT_NETS       := clk_*_gates_net clk_*_registers_net clk_part_*_net ring_clk
CTS_TRUNK_BUFFER    := BUFx16f_ASAP7_75t_SL
CTS_TAP_BUFFER      := BUFx12f_ASAP7_75t_SL
CTS_TRUNK_STEP      := 130
CTS_DELAY_BUFFER    := BUFx4_ASAP7_75t_L
CTS_DELAY_PS        := 25
CTS_FINE_BUFFER     := BUFx2_ASAP7_75t_SL
CTS_FINE_PS         := 17
CTS_BALANCE_PS      := 8
CTS_TARGET_PS       := 0
CTS_PART_SPAN       := 50
CTS_PART_SIZE       := 4
# Gates of up to 72 registers (the ports' response registers among them)
# drive leaf buffers of at most 20 registers each, with no tree between,
# so that their clock arrives late enough for their enables.
CTS_DIRECT_SINKS    := 72
CTS_DIRECT_GATE     := ICGx5_ASAP7_75t_SL
CTS_LEAF_SINKS      := 20
CTS_RING_PORT       := ring_clk
CTS_TREE_SIZES      := BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
                       BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

REPAIR_SETUP_MARGIN := 15
# Hold margin before routing: the SDC's hold uncertainty (8 ps) is in every
# check already, and the eco stage repairs hold on the routed extraction
# with its own margin (ECO_HOLD_MARGIN). At 15 ps the repair stage put a
# delay cell on 1,122 scan inputs that read 0 to 15 ps of hold, most of
# them above 8 ps; at 8 ps it inserted 338 cells fewer on the same tree
# (2,367 hold cells against 2,705, probe h_rep on run clean-7's clock tree
# database), which the top's cell ceiling needs (34,026 cells at global
# route in run clean-7).
REPAIR_HOLD_MARGIN  := 8
REPAIR_HOLD_BUFFERS := 30

# Hold repair may use the kit's delay cells. Most hold misses before repair
# are at the port inputs, whose minimum budget is 0 ps from the mean clock
# arrival, and BUFx2 chains met them with 6,259 buffers in run top-6, above
# the top's cell ceiling; a delay cell gives more delay a cell (run top-7).
REPAIR_LEVEL_SCRIPT := flow/rpc_top_repair.tcl
REPAIR_SCRIPTS      := flow/rpc_top_shift_hold.tcl
REPAIR_SHIFT_SDC    := constraints/rpc_top.shift.sdc
REPAIR_HOLD_CELLS   := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Signals on M2 to M7, clocks on M6 and M7; M8 and M9 carry power only. A
# fifth of every layer's tracks is held back, as the 80 um spine leaves
# room for it: the global route then converges in nine extra iterations.
# The detailed router ended with no violation after its seventh iteration
# in run top-7, and stops after its twelfth in any case, so that the
# database and the router's report are always written.
ROUTE_MIN_LAYER     := M2
ROUTE_MAX_LAYER     := M7
ROUTE_ADJUSTMENT    := 0.2
# Keep the clock nets' non-default rules (flow/rpc_top_groute.tcl)
ROUTE_CLOCK_RULES   := 1
ROUTE_ITERATIONS    := 12

# Repeaters that repair puts on long nets over a bank are legalized into the
# spine or a strip, up to 80 um away.
ROUTE_GLOBAL_SCRIPT := flow/rpc_top_groute.tcl
ROUTE_DISPLACEMENT  := 100 80
ROUTE_SLEW_MARGIN   := 20
# Setup at the global route works to this margin (ps): routed and extracted,
# run top-9e read -123.9 ps (TNS -8,941.6 ps) where its global route had
# ended at -65.2 ps (-1,304.6 ps), with the bank views' tables.
ROUTE_SETUP_MARGIN  := 35

# A tenth of the nets, the least slack first, go on layers by resistance.
# With the test pins free, setup at the first global route read -402.0 ps
# (TNS -34,333.8 ps) without it and -74.4 ps (-1,647.8 ps) with it, on the
# same placement and tree (run top-7).
ROUTE_CRITICAL_NETS := 10

# ----------------------------------------------------------------------------
# Repair on the routed top
# ----------------------------------------------------------------------------

# Rounds of repair on the routed top's extraction (flow/rpc_top_eco.tcl):
# slew with a margin, setup and hold in functional mode, hold on the shift
# SDC, each change routed again by the detailed router, and both modes
# reported on the new extraction. On run top-7c (run top-8a) the
# functional round took setup from -59.6 ps to +94.5 ps on the global
# route's estimate and slew misses from 85 to 20, but the shift step then
# put 595 delay cells between the ring and core trees, 240 ps apart, and
# functional setup fell to -283 ps (Runs top-8: Closure of the Top,
# section 4). With the ring tree delayed to the core's mean, the shift step
# is left the ring reset synchronizer, which no stage before it sees on
# routed wires (run top-8c: removal -49.6 ps, hold -10.6 ps).
# A second round repairs on the first round's routed extraction what its
# route changed: in run clean-12 the route of the nets that the round had
# touched gave the input net of u_sequencer.u_sync_bank_good.stage1_q
# 15.8 fF for 24.3, and shift-mode hold there fell from +13.9 ps to
# -25.8 ps at SS.
ECO_ROUTED          := 1
ECO_ROUNDS          := 2
ECO_SHIFT_HOLD      := 1
ECO_SLEW_MARGIN     := 10
ECO_SETUP_MARGIN    := 8
ECO_HOLD_MARGIN     := 10
# Setup by sizes and thresholds only, slew by sizing drivers to the kit's
# limit (ps) less the margin: a net that a repair adds has no extracted wire.
ECO_SETUP_ARGS      := -skip_gate_cloning -skip_buffering -skip_buffer_removal
ECO_SLEW_LIMIT      := 320
# After the last round, every L or R cell on a path within ECO_SETUP_MARGIN
# of its setup limit takes its SL flavour, whose outline and pins are the
# same, so that the extraction stays valid and nothing is routed again. On
# run top-9e's routed round it took setup from -52.9 ps to -27.0 ps and TNS
# from -910.6 ps to -180.8 ps with 223 cells, hold unchanged at +10.7 ps
# (Runs top-9: Closure of the Top, section 10).
ECO_VT_SWAP         := 1
# Then the cells on paths that still miss whose hold lies between
# ECO_HOLD_MARGIN and twice it are swapped on trial and swapped back where
# their hold then reads under ECO_HOLD_MARGIN. On run top-9g's routed round
# it swapped the two held registers of ports 0 and 2 and took TNS from
# -28.8 to -22.7 ps, worst -12.5 ps unchanged (Runs top-9, section 17).
ECO_VT_TRIAL        := 1
# Repeaters by repair_design in the round, for nets whose wire sets their
# slew behind the largest driver, are off: on run top-9e's routed database
# they put 70 buffers on 77 nets, and the round routed read -134.5 ps and
# 37 pins over the slew limit, against -52.9 ps and 23 without them (Runs
# top-9: Closure of the Top, section 12).
ECO_SLEW_BUFFERS    := 0
# Nets that the sizing leaves over the slew limit are split in the round:
# their loads are cut at the median into groups of at most ECO_SPLIT_LOADS
# within ECO_SPLIT_SPAN um (half perimeter), each behind an ECO_SPLIT_BUFFER
# at its centre, or half way from the driver for one load
# (flow/rpc_top_eco.tcl, split_for_slew). On run top-9g's routed database
# it put 131 buffers on the nets that sizing left, and the flow's count of
# pins over the limit less the margin fell from 80 to 10 on the extraction.
ECO_SPLIT           := 1
ECO_SPLIT_LOADS     := 12
ECO_SPLIT_SPAN      := 40
ECO_SPLIT_BUFFER    := BUFx12f_ASAP7_75t_SL
# A net whose split buffers would lie more than ECO_CHAIN_REACH um from its
# driver is grouped again within ECO_CHAIN_SPAN um and, with two groups or
# more, its group buffers are chained away from the driver. The bank columns
# stand 162 um apart and a column's two bank pins 80 um apart across the
# spine; in run top-9i's round the star of half-way buffers on two nets to
# all eight banks left the driver's net about 240 um long (845.6 ps of slew
# at sign-off, top.9i).
ECO_CHAIN_REACH     := 120
ECO_CHAIN_SPAN      := 100
# After the eco stage, its threshold step runs once more with the setup
# uncertainty at the banks' clock pins raised from the clock's 28 ps to
# MARGIN_UNCERTAINTY (flow/rpc_top_margin.tcl). The bank's views once read
# the paths into a bank up to 26 ps better than flat timing, since they
# carried no derates, and run top-9l took 58 ps. With the derates in the
# views, the 150 tightest bank pins of run top-9l read within 1.2 ps of
# flat timing, and 10 ps are kept for what a view still leaves out.
MARGIN_UNCERTAINTY  := 38
MARGIN_CLOCK_PINS   := u_bank*/clk
# Then the registers whose data input still misses MARGIN_TRIM_TARGET ps of
# setup and whose clock has skew buffers of the eco take slower flavours of
# those buffers, one flavour step (SL to L to R) a pass, on the same wires
# and extraction (flow/rpc_top_trim.tcl). In run clean-13 the eight select
# registers and copies that missed by up to 5.0 ps at SS had been clocked
# later by whole buffers up to ECO_SKEW_PORT_SPREAD, which leaves 11 ps of
# the clocks check's window of 47.2 ps for the route after the skew step;
# the trim comes after the last route. From the kit's SS tables, a BUFx2
# driving 1.44 fF from a 10 ps edge takes 17.3 ps as SL, 20.6 ps as L and
# 26.3 ps as R, so a step moves a clock by 3 to 6 ps. A register on a port
# path stays within MARGIN_TRIM_SPREAD ps of the mean arrival at SS and FF.
MARGIN_TRIM         := 1
MARGIN_TRIM_TARGET  := 3
MARGIN_TRIM_SPREAD  := 43
MARGIN_TRIM_PASSES  := 8
# Registers that miss setup at a data input with ECO_SKEW_HOLD ps of hold
# there and ECO_SKEW_SETUP ps of setup at their outputs are clocked later by
# one CTS_FINE_BUFFER (about 17 ps at SS), at most ECO_SKEW_LIMIT of them.
# A register takes up to ECO_SKEW_STEPS such buffers, one for each 17 ps
# that it misses by, as long as both figures hold before the last one: run
# clean-10's select copies missed by up to 59.7 ps with 130.2 ps of setup at
# their outputs and 88.8 ps of hold at their inputs. In run clean-12 the
# three worst registers after the round, g_column[3].u_column.select[5]_copy1,
# u_port0.held and g_column[3].u_column.select[0]_copy3 (-19.2, -15.7 and
# -14.6 ps), had 55.7, 59.8 and 54.0 ps of setup at their outputs and were
# left at 60; at 40 one buffer leaves them 23 ps or more.
ECO_SKEW            := 1
ECO_SKEW_SETUP      := 40
ECO_SKEW_HOLD       := 30
ECO_SKEW_LIMIT      := 200
ECO_SKEW_STEPS      := 4
# No buffer takes a register's clock past these (ps, SS): a register on a
# port path stays within ECO_SKEW_PORT_SPREAD of the mean clock arrival,
# under the clocks check's window of 5% of the period (47.2 ps), and every
# register under ECO_SKEW_LATEST, under the specification's insertion delay
# of 595 ps. Both leave about 11 ps for the route and the extraction. In run
# clean-11 chains of four buffers put a select copy at 603.9 ps against a
# mean of 535.5 ps: port skew 68.4 ps, flat insertion 603.9 ps.
ECO_SKEW_PORT_SPREAD := 36
ECO_SKEW_LATEST     := 584
# The shift step leaves alone every net whose driver has less functional
# setup than this (ps), over the largest delay cell's 130 ps at SS, and
# mends the hold misses that remain at their endpoints: in run clean-10 it
# put an HB4 behind two request ports, and the routed functional setup fell
# from -59.7 ps to -118.1 ps.
ECO_SHIFT_GUARD     := 150
# The eco's detailed route of run clean-10 stopped after 45 minutes on
# DRT-1231 at the first pin, which no repair had touched, and routed clean
# once its net had lost its wires; run clean-12's first attempt stopped on
# the second after about an hour. Their nets are cleared before the first
# attempt.
ECO_CLEAR_PINS_FIRST := u_sequencer.bank_good/SE u_ring_regs.inject_kind_q[2]/D
