.. ===========================================================================
.. flow.rst : stages, databases and make targets of the implementation flow
.. ===========================================================================

=================
Ancud-RPC Flow
=================

1 Stages
========

Both levels run the same stages, with settings in ``flow/rpc_bank.mk`` and
``flow/rpc_top.mk`` grouped by stage, and the kit's files in
``flow/asap7.mk``. Each stage reads the database of the stage before it and
saves its own under ``build/LEVEL/``. The stages are listed in the following
table.

=========  ======================  ========================  =============================
Target     Script                  Database                  Work
=========  ======================  ========================  =============================
synth      ``synth.tcl``           ``1_synth.v``             Yosys with ``read_slang``,
                                                             clock gates, flops and logic
floorplan  ``floorplan.tcl``       ``2_1_floorplan.odb``     die, rows, tracks, tie cells
macros     ``LEVEL_macros.py``     ``2_2_macros.odb``        macros by master and name
pins       ``pins.py``             ``2_3_pins.odb``          ports by interface and edge
power      ``LEVEL_power.tcl``     ``2_4_power.odb``         taps and the supply grids
scan       ``scan.py``             ``2_5_scan.odb``          scan twins, test enables
global     ``global.tcl``          ``3_1_global.odb``        timing-driven global placement
place      ``place.tcl``,          ``3_2_place.odb``         port buffers, repair, detailed
           ``mirror.tcl``,                                   placement, mirroring, timing
           ``report.tcl``                                    report (the top:
                                                             ``rpc_top_place.tcl`` with
                                                             register copies first)
stitch     ``scan_stitch.py``      ``3_3_stitch.odb``        scan chains by location, and
                                                             ``scan_chains.json``
cts        ``cts.tcl``,            ``4_1_cts.odb``           clock tree, its insertion
           ``clocks.tcl``                                    delay and slew at three
                                                             corners
repair     ``repair.tcl``,         ``4_2_repair.odb``        SDC again on the tree, setup
           ``mirror.tcl``                                    and hold repair, placement,
                                                             mirroring
groute     ``groute.tcl``          ``5_1_grt.odb``           global route, repair on its
                                                             parasitics
route      ``route.tcl``           ``5_2_route.odb``         detailed route, antennas
eco        ``LEVEL_eco.tcl``       ``5_2_eco.odb``           repair on the routed level's
                                                             extraction: threshold swaps
                                                             and useful skew, and at the
                                                             top slew splits, hold repair
                                                             and a detailed route
margin     ``rpc_top_margin.tcl``  ``5_2_margin.odb``        threshold swaps for a setup
                                                             margin at the banks' clock
                                                             pins (top only)
fill       ``fill.tcl``            ``5_3_fill.odb``          filler cells
final      ``final.tcl``,          ``6_final.odb``           DEF, netlist, extracted SPEF,
           ``clocks.tcl``                                    timing and clock reports
gds        KLayout                 ``6_final.gds``           DEF streamed, cells merged
abstract   ``abstract.tcl``        ``abstract/``             LEF, and Liberty at ss, ff
                                                             and tt, one corner a session
=========  ======================  ========================  =============================

The make targets are ``bank-STAGE`` and ``top-STAGE`` (for example
``bank-place``), from the repository's root either through ``make`` or as
``make -f mk/flow.mk``. The top's floorplan builds the bank's abstract first,
and so the whole bank to GDS. ``bank-report`` and ``top-report`` time a
placed database again, ``bank-picture`` draws it, and ``bank-bumps`` prints
the bump feed points for the sign-off configuration. With
``make -f mk/flow.mk LEVEL=rpc_bank``, ``feeds`` prints the bank's feed
points under the top's M7 straps for the same table, ``clocks-STAGE`` measures the clock
tree of any stage's database and ``picture-STAGE`` draws it.

A stage runs again only when the hash of its inputs changes: the database
before it, its scripts, the SDC and the settings of its stage. Dates play no
part, so a touched file or a fresh checkout repeats nothing.

The detailed placer's mirroring step (``optimize_mirroring``) runs in a
session of its own (``mirror.tcl``), on the legal database that the place
and repair stages write, and writes the mirrored database in its place.
So run, it mirrored the same cells of the bank in the three environments
tried: two clone paths of different length, one of them with 300 more
characters of environment (Clean-Build Runs, section 16). The repair
stage's timing report is read before that step.

2 Synthesis
===========

Yosys reads the RTL with ``read_slang`` and the fakeram macros as black boxes
from the kit's Liberty. Flops with a common enable, four or more of them, get
an ICG from ``clockgate``. Flops are renamed after their registers before
mapping. DFFHQx4 is barred, because it has no scan twin, so every flop maps to
DFFHQN or DFFLQN. The top reads ``rpc_bank`` as a black box with the RTL's
ports.

The bank sets ``SYNTH_KEEP_STATE``. Its arrays are then mapped to flops one
word at a time before Yosys's memory passes run, and no state machine is
recoded. Without it the memory passes widened the words of the held-request
queue and the miss entries (``u_held.attach_q`` held 16-bit words of four
entries) and three state registers were recoded one-hot, so those registers
had no partner of the same name in the RTL. Sign-off's comparison with the
RTL then failed on 957 registers, most of them downstream of the unpaired
ones. ``reports/synth_cells.txt`` records the cell count by kind and flavour.

3 Scan
======

ASAP7's ``scan_replace`` crashes, so ``scan.py`` replaces every DFFHQN and
DFFLQN by SDFH or SDFL of the same drive, joins each scan enable and each
clock gate's test enable to ``scan_en``, and loops each scan input back to
its own flop until the chains are stitched after placement. Flops with an
asynchronous reset have no twin and keep their place in no chain: at the top
these are the six flops of the three reset synchronizers (``SCAN_EXCLUDE``).

The functional SDC holds ``scan_en`` and ``test_mode`` by case analysis. The
flow's own sessions free them (``test_pins.tcl``), so that repair buffers the
scan enable's tree and shift paths stay timed. The timing report and sign-off
hold them again.

The chains are stitched on the placed database by ``scan_stitch.py``, whose
method is described in the chapter on the project's own checks. The bank has
chains 0 and 1 on ``clk``. The stage writes ``scan_chains.json`` beside the
database, with each chain's length and inversion. Hold on the new scan paths
is repaired with the rest after the clock tree.

4 Checks
========

``ci-flow`` runs the bank through global placement and then ``checks.tcl`` in
each mode. It fails on an unconstrained endpoint, a constraint that matches
nothing (an OpenSTA "not found" warning), an unconnected supply pin, a supply
grid that is not continuous, or a macro that is not fixed, lies outside the
core or overlaps another.

``check-floorplan`` holds the placed bank and the flow's settings to the
floorplan and scan targets with ``scripts/check_floorplan.py``, on facts that
``facts.py`` writes. ``check-floorplan-fault`` runs the same script on
``tests/cases/floorplan_bad.json``, a bank with known faults, and on
``tests/cases/floorplan_top_bad.json``, a top with 23 known faults,
and passes only if each listed fault gives its FAIL line. The top is held to
the same targets on its final database by ``check-final`` (Ancud-RPC Own
Checks, section 10), since CI builds no top layout. ``ci-early-bank`` and
``ci-early-top`` run sign-off's early checks on the globally placed bank and
on the top's netlist.

In shift mode, OpenSTA passes no clock edge through an ICG whose test enable
is held at 1, although the gate is open. ``checks.tcl`` therefore holds only
the flops' scan enables in that mode, so the registers behind the gates are
checked as they run.

5 Clock tree
============

The tree is built by ``cts.tcl`` on the stitched database. Its settings are
given in the following table for the bank.

==========================  ==================  ====================================
Setting                     Bank                Purpose
==========================  ==================  ====================================
``CTS_BUFFERS``             BUFx4 to BUFx12f    SLVT tree buffers
``CTS_SINK_BUFFER``         BUFx12f SLVT        leaf buffer
``CTS_CLUSTER_SIZE``        16                  sinks a leaf
``CTS_CLUSTER_DIAMETER``    40 um               leaf cluster size
``CTS_GATE``                ICGx2 SLVT          every clock gate
``CTS_WIRE_LAYER``          M5                  clock wire estimate
``CTS_MIN_LAYER``           M4                  lowest clock routing layer
``CTS_TRIM_PS``             8                   delay kept ahead of ungated flops
``CTS_MACRO_REACH``         25 um               macro distance that gets a repeater
``CTS_MAX_SLEW_PS``         60                  slew that sizes tree buffers up
==========================  ==================  ====================================

The steps are these:

* The SRAM clock pins are taken off the clock net, so that the builder does
  not give them a tree of their own, clocked ahead of the registers.
* Every clock gate is swapped to ``CTS_GATE``, and the tree is built.
* The builder delays the ungated registers by its estimate of the gated
  branches, which runs long. Delay buffers are taken out of that chain, last
  first, while the ungated registers' mean latency at SS stays more than
  ``CTS_TRIM_PS`` after the gated registers' mean.
* Each SRAM gets a copy of the nearest leaf buffer of the ungated registers,
  fed from that leaf's input and placed beside it, so that the macro is
  clocked with its neighbours and the leaf keeps its load. A macro further
  than ``CTS_MACRO_REACH`` gets a repeater halfway.
* The root buffers are moved to the clock pin.
* A tree buffer is sized up (BUFx12f, BUFx16f, BUFx24) while one of its loads
  sees more than ``CTS_MAX_SLEW_PS`` at SS, for up to three rounds.

``clocks.tcl`` then reports, one corner a session, the registers' latencies
as sign-off's port budgets count them (the midpoint of early and late
arrival), the arrival at the clock pin's loads, the macros' latencies, and
the slew at every pin of the tree. The bank's insertion delay is its mean
register latency less the arrival at the clock pin, because the driving cell
of the SDC stands in for the top's trunk.

5.1 Top tree
------------

At the top, ``rpc_top_trunk.tcl`` (``CTS_TRUNK``) builds the distribution
from the clock pin to a few taps, and ``cts.tcl`` builds the trees below the
taps only. The script runs twice in the stage. Before the tree builder it
does the following:

* Every sink of ``clk`` (registers, the top's clock gates and the eight bank
  clock gates) is taken off the port's net.
* A gate whose registers spread wider than ``CTS_PART_SPAN`` is copied, with
  the same clock and enables, once for each further group of its registers,
  and each copy is placed in the middle of its group. The groups are found
  by halving the registers across their longer side, and a group of fewer
  than ``CTS_PART_SIZE`` is not halved again.
* The trunk is built from ``CTS_TRUNK_BUFFER`` with a repeater at most every
  ``CTS_TRUNK_STEP``: from the pin up the west strip to the spine's middle
  line, east to the middle of the four bank columns, and split twice to one
  node a column. The west strip's taps hang on the node of column 0 and the
  east strip's on that of column 3. Its nets get a rule of double width and
  spacing.
* Each sink is given to the west strip, the nearest column or the east
  strip, a gate by the middle of its registers. Each region gets a tap for
  its gates and one for its other registers (``CTS_TAP_BUFFER``), and the
  bank clock gates hang on their column's node beside their banks' clock
  pins.

``cts.tcl`` then builds a tree below each net that ``CTS_ROOT_NETS`` names
and below every gate on those nets. The builder moves each tap to the
middle of its sinks. After the builder the script does the following:

* A gate with ``CTS_DIRECT_SINKS`` registers or fewer loses the buffers
  below it and drives its registers itself as ``CTS_DIRECT_GATE``, or
  through one ``CTS_SINK_BUFFER`` where a register would see more than
  ``CTS_MAX_SLEW_PS``. Its clock pin then comes later, which its enable
  needs in stage A.
* Clock buffers are sized up the steps of ``CTS_TREE_SIZES`` while a load
  sees more than ``CTS_MAX_SLEW_PS`` at SS. A buffer of the largest size
  that still fails has half its loads moved to a copy of it.
* Every branch (the registers below a gate, a region's other registers, and
  each bank at its clock pin plus the middle of the slow view's shortest and
  longest clock tree path) is brought to the latest branch's mean at SS.
  Delay buffers (``CTS_DELAY_BUFFER``, then ``CTS_FINE_BUFFER``) go in front
  of the gate's or tap's clock input, and a branch that ends more than
  ``CTS_BALANCE_PS`` late loses the last one again where that helps.

New cells and nets have names of their own (``clk_trunk_*``, ``clk_gate_*``,
``clk_delay_*``, ``clk_split_*``), and every net that the script creates is
named after its driver with ``_net`` appended, so no net shares a name with
an instance.

The top's own settings are given in the following table. The other tree
settings are the bank's.

==========================  ==================  ====================================
Setting                     Top                 Purpose
==========================  ==================  ====================================
``CTS_TRUNK_BUFFER``        BUFx16f SLVT        trunk repeaters and nodes
``CTS_TRUNK_STEP``          130 um              repeater distance on the trunk
``CTS_TAP_BUFFER``          BUFx12f SLVT        region taps
``CTS_ROOT_NETS``           taps, ``ring_clk``  nets that the builder takes
``CTS_PART_SPAN``           50 um               widest group behind one gate
``CTS_PART_SIZE``           4                   smallest group that is halved
``CTS_DIRECT_SINKS``        24                  registers a gate drives itself
``CTS_DIRECT_GATE``         ICGx5 SLVT          such a gate
``CTS_TREE_SIZES``          BUFx4 to BUFx24     sizes of the slew repair
``CTS_DELAY_BUFFER``        BUFx4 LVT           balance, coarse
``CTS_DELAY_PS``            25                  delay of one at SS
``CTS_FINE_BUFFER``         BUFx2 SLVT          balance, fine
``CTS_FINE_PS``             17                  delay of one at SS
``CTS_BALANCE_PS``          8                   error a branch may keep
``CTS_TARGET_PS``           0                   least target, else the latest
==========================  ==================  ====================================

6 Repair and routing
====================

The top's place stage (``rpc_top_place.tcl``) first copies the select
registers of banks 1 to 3 and 5 to 7 (``rpc_top_clone.tcl``,
``CLONE_REGISTERS``, ``CLONE_LOADS``): the buffers that global placement
put on each register's output come off, the register itself keeps its
``CLONE_KEEP`` (8) loads of least setup slack on the placement estimate,
the other loads are cut at the median of their wider spread into groups of
at most 48, and a copy with the same clock, data and scan enable drives
each group from its centre; the stitch
step puts the copies in chains, and sign-off's equivalence checks pair
cloned registers with the RTL's one. Run top-9i, the first with it, was
level with run top-9g at the global route, and routed it read -44.2 ps
(TNS -353.0 ps) where run top-9g read -73.2 ps (TNS -3,200.5 ps) before
the eco round (Runs top-9: Closure of the Top, sections 16 and 19). Until
commit 97623fe the register kept the group of 48 nearest to it, and in run
clean-11 the select registers that are not copies, which drive their
banks' valid and port pins too, kept only 6 to 35 ps of setup at their
outputs and missed by up to 41.6 ps at their inputs at sign-off. On a probe
placement (Clean-Build Runs, section 13) keeping eight loads took their
worst sum of input and output setup from -6.0 to +20.9 ps, for 24 more
copies (96).

After the tree, every session sets ``::clock_tree_built`` before it reads the
SDC, so that the port delays count from the registers' mean clock arrival.
``repair.tcl`` repairs slew and capacitance, then setup with
``REPAIR_SETUP_MARGIN`` and hold with ``REPAIR_HOLD_MARGIN``, in one session
with both corners: setup binds at SS and hold at FF, and the fakeram views
are read at both. The top's hold margin before routing is 8 ps, the SDC's
hold uncertainty, since its eco stage repairs hold again on the routed
extraction with 10 ps; at 15 ps the top's repair put 338 more delay cells
on the same tree (Clean-Build Runs, section 8). Detailed placement
follows. The bank repairs slew and
capacitance ``REPAIR_SLEW_MARGIN`` (20%) inside the limits, because the
estimates before detailed routing run short on long nets. In run bank-9 a
scan hop of 66 um from an SDFHx1 read 370 ps of slew once extracted, against
the limit of 320 ps.

``groute.tcl`` routes signals on ``ROUTE_MIN_LAYER`` to ``ROUTE_MAX_LAYER``
(M2 to M6 in the bank) and clocks from M4, with ``ROUTE_ADJUSTMENT`` of every
layer's tracks held back. It runs without ``-allow_congestion``, so overflow
that its extra iterations cannot remove stops the stage. In the bank, the
``ROUTE_CRITICAL_NETS`` share of the nets (10%), those with the least slack,
is assigned to layers by resistance (``-resistance_aware``). Without it the
global router left long read-data nets on M3 (36 ohm/um against 19 on M5):
in run bank-9 one 104 um net from the syndrome logic to the pin edge cost
53 ps of wire delay. Repair then runs again on the global route's
parasitics, with incremental routes around each placement change, and the
bank repairs slew once more after the hold buffers. At the top,
``rpc_top_groute.tcl`` (``ROUTE_GLOBAL_SCRIPT``) does the same, with a fifth
of the tracks held back on the 80 um spine, and lets the legalizer move a
repeater up to ``ROUTE_DISPLACEMENT`` (80 um), because repair puts some over
the banks. Clocks route on M5 to M7 with the tree builder's rules on its
root nets and the trunk's double spacing: on the supply grid of run top-8g,
with clocks on M6 and M7 only, the router dropped the rule of one clock net
after another after 49 extra iterations and stopped with GRT-0183 (heap
underflow) in run top-8c2. On the same placement and tree it converged in
ten either with M5 open to clocks or without the rules
(``ROUTE_CLOCK_RULES`` 0, which takes them off). Runs top-9d and top-9e
were routed without them, and their trees came 35 to 40 ps later than run
top-8c's. Setup is repaired to ``ROUTE_SETUP_MARGIN`` (35 ps), since run
top-9e's extraction read 59 ps below its global route's end. After its
hold repair it runs setup and hold once more, since the hold repair's cells
on the ports' shared input wires had made the worst setup path of run
top-8c (a BUFx2 driving 22 fF in 137 ps behind ``tr0_req_addr[8]``).
``route.tcl`` runs the detailed router for up to ``ROUTE_ITERATIONS``
iterations, then checks antennas. The router writes the database and the
places of its remaining markers (``reports/route_drc.rpt``) only when it
ends, so the top stops it after twelve iterations, by which its count had
stopped falling on the 80 um spine. The kit's technology LEF gives no
antenna rule, so the check finds nothing; a violation would be repaired with
jumpers and routed again.
The bank then runs ``rpc_bank_eco.tcl`` on the routed database, with
changes that keep every wire. It extracts the parasitics in a session of its
own (``rpc_bank_extract.tcl``), because extraction drops the router's
patches from the database that it reads, and reads them for each corner.
``repair_timing`` then swaps thresholds only, with ``ECO_SETUP_MARGIN``.
Registers and clock gates that still miss setup get a later clock where a
buffer or gate of their clock branch can take a slower flavour
(``ECO_SKEW_FLAVOURS``). Such
a swap is kept when the total negative slack improves by 0.1 ps, or by
half of what is left where less than 0.2 ps is left, the worst setup slack
does not fall and hold keeps ``ECO_SKEW_HOLD_PS``. The port budgets
count from the registers' mean clock arrival, which such swaps move, so the
SDC is read again before each round, and a cell refused in one round is
tried again in the next. In run bank-10 the budgets as first read left three
clock gates behind ``slot_grant`` at -0.5 ps, which the final report showed.
On the same terms,
a register that still misses setup takes the SLVT flavour for its shorter
setup time, and the driver of a net over the slew limit takes the SLVT
flavour for its stronger drive. Every change that
needs new wires, a hold buffer among them, is refused, because a detailed
route after it takes as long as the first (90 minutes on four threads).

A last round of threshold swaps then runs on the SDC as read after every
swap. The swaps are written to ``5_2_eco_swaps.txt`` and applied to the routed
database by ``rpc_bank_apply.tcl`` in a third session. The repair session
cannot write the database itself, because OpenROAD stops on a swap unless
the global router is running, and the global router then takes the wires
off every net of a swapped cell.

The top runs ``rpc_top_eco.tcl`` on its routed database instead, in
rounds (``ECO_ROUNDS``), each step a session of its own: extraction, the
functional repair on it (drivers of nets within ``ECO_SLEW_MARGIN`` of the
slew limit sized up, setup by sizes and thresholds only, hold), the
hold repair on the shift SDC with the scan enable free
(``ECO_SHIFT_HOLD``), the detailed route of every net that a repair changed
or moved, and a report of both modes on a new extraction. Only routed
wires show the ring reset synchronizer's removal miss in shift mode (run
top-8c: -49.6 ps against +15 ps at placement), since the ring tree reaches
it through three repeaters on M6 and M7. The repair adds no net for setup
or slew, because a net that it adds has no extracted wire and reads as
none: in run top-9d repair_design and repair_timing with buffering read
+100.9 ps, and their own BUFx2 repeaters left -83.0 ps and 45 slew misses
once routed. Sizes alone took run top-9e from -123.9 ps to -13.4 ps on the
extraction and to -52.9 ps once the resized cells' nets were routed again.
A detailed route that stops on a pin without an access point (DRT-1231),
on a net that no repair touched, starts again without that net's wires
(run top-9g needed three attempts).

The hold repair of either step reads the net that it makes without wire,
and its delay cell, put beside the net's driver, takes the far loads' wire
with it. In run clean-12 the functional step put ``hold44554`` (HB4xp67)
on the net behind ``sh1_req_addr[7]``; routed, it drove 11.6 fF in
256.3 ps, and the routed round read -199.4 ps (TNS -5,743.3 ps) at the
select copies of column 1, the request ports' ``held`` and ``ready_q``
registers and the arbiter's picks of bank 1. Each cell that a hold repair
adds is therefore moved to the median of its loads' pins before
legalization, a chain of them from its last cell back, so that the long
wire stays with the driver that the extraction timed (79 cells in a trial
of the functional step on run clean-12's routed database, outside make,
with the step's slack on the extraction unchanged).

The route of the touched nets changes wires that the round timed on the
old extraction: in run clean-12 the input net of
``u_sequencer.u_sync_bank_good.stage1_q``, whose driver the slew step had
sized, came out at 15.8 fF for 24.3 fF, and shift-mode hold there fell
from +13.9 ps to -25.8 ps at SS. The top therefore runs two rounds
(``ECO_ROUNDS``), the second on the first one's routed extraction.

Two steps of the functional repair add nets all the same, each where its
nets are short or its cause is a wire that the extraction shows. First,
registers whose data input misses setup or lies within ``ECO_SETUP_MARGIN``
of it, with ``ECO_SKEW_HOLD`` ps of hold at that input and ``ECO_SKEW_SETUP``
ps of setup at their outputs, are clocked later by a chain of
``CTS_FINE_BUFFER`` cells (about 17 ps each at SS) placed at the register
(``ECO_SKEW``): one for each 17 ps that the input misses the margin by, up
to ``ECO_SKEW_STEPS``, as long as the two figures hold before the last
buffer, and ``ECO_SKEW_LIMIT`` buffers in all. Every figure is read before
the first buffer goes in. The crossbar's select copies of run clean-10
missed by up to 59.7 ps with 130.2 ps of setup at their outputs and 88.8 ps
of hold at their inputs, so one buffer each left them up to 40 ps short;
with chains of up to four, the functional step on the same routed
database and extraction read -38.7 ps (TNS -665.7 ps) after its repair,
against -47.1 ps (TNS -1,858.5 ps) with one (probe eco-c10, section 12 of
Clean-Build Runs). No buffer takes a register's clock arrival at SS (midway
between early and late, as the clock report reads it) past ``ECO_SKEW_LATEST`` (584 ps,
under the specification's insertion delay of 595 ps), nor, for a register
whose data input comes from an input port or whose outputs reach an output
port, past the mean clock arrival of the sign-off helper
(``mean_clock_arrival clk ss``) plus ``ECO_SKEW_PORT_SPREAD`` (36 ps,
under the clocks check's 5% of the period, 47.2 ps). In run clean-11
chains without these bounds took a select copy's clock to 603.9 ps against
a mean of 535.5 ps, and sign-off failed the port register skew (68.4 ps).
``ECO_SKEW_SETUP`` is 40 ps: in run clean-12 the three worst registers
after the round (``g_column[3].u_column.select[5]_copy1``,
``u_port0.held`` and ``g_column[3].u_column.select[0]_copy3``, -19.2 to
-14.6 ps on the round's extraction) had 54.0 to 59.8 ps of setup at their
outputs and were left at the earlier 60 ps.
In run top-9g
four port inputs missed by up to 5.4 ps into the ports' held and ready
registers, which sit on column 0's register branch about 70 ps before the
mean clock arrival that the input budget counts from, with 128 ps of setup
at their outputs. Clock gates are left as they are, and the scan input's
hold is left to the hold repair. This step runs before the sizing: after
it, with the sized cells' parasitics dropped in the session, the same
buffers read -5,969.4 ps on run top-9g's routed database. Second, after the
sizing, every net still over the slew limit less the margin is split
(``ECO_SPLIT``): its loads are cut at the median of the longer side of
their box until a group holds at most ``ECO_SPLIT_LOADS`` loads within
``ECO_SPLIT_SPAN`` um, and each group is driven by an ``ECO_SPLIT_BUFFER``
at its centre, or half way from the driver where the group is one load.
Run top-9g's last slew misses were of that kind: a BUFx24 whose 49 loads in
the response OR stage lay over 30 by 40 um read 222 ps of wire delay, and a
BUFx8 net ran 130 um to one inverter. On run top-9g's routed database the
two steps put in 18 clock buffers and 131 split buffers, and the round's
estimate on the extraction read +6.0 ps, no TNS and 10 pins over the
margined slew limit, against -4.3 ps and 148 pins without them. In run
top-9i, with 27 clock buffers and 131 split buffers, the round read
-7.0 ps and 12 pins over the margined limit once routed, and +0.4 ps after
the threshold step, against run top-9g's -15.3 ps, 51 pins and -12.5 ps
(Runs top-9, section 19). The split's rule for a group of one load is
wrong for a net whose loads lie along the spine: ``fill_last`` and
``fill_stage[1]``, each driven from the spine's east end to one pin of
every bank, got a buffer half way to each bank pin, so the driver's net
still ran 243 um and its eight buffer inputs read up to 845.6 ps in
sign-off run top.9i (section 21). Where the buffers of a net would lie
more than ``ECO_CHAIN_REACH`` (120 um) from its driver, its loads are now
grouped again within ``ECO_CHAIN_SPAN`` (100 um) and, where that gives two
groups or more, the groups are chained: each group's buffer stands at the
group's centre and drives the group and the buffer of the next group away
from the driver, and the driver drives the nearest buffer only. The bank
columns stand 162 um apart and a column's two bank pins 80 um apart across
the spine, so each fill net gets one buffer in the spine at each of the
four columns. On run top-9i's routed database the step chained those two
nets (star reach 270.1 and 269.8 um) and no other, and put in 123 split
buffers in all against 131, and the routed round had no pin over the
slew limit (run top-9k, Runs top-9, section 22). The nets that the split
makes or changes have no extracted wire, and in run clean-11 the inputs of
two split buffers read 403.8 ps of slew at sign-off against 320 ps. Each
such net now gets a wire load (``set_load``) of the kit's signal
capacitance per um (its RC script's ``set_wire_rc -signal``) over the half
perimeter of its pins, or half the sum of the driver's Manhattan distances
to its loads where that is longer, and the drivers are sized for slew
again; the load stays in the session for the setup repair. Wire resistance
is not modelled. In run clean-12's round the step took the pins over the
margined limit from 8 to 2 on the extraction (Clean-Build Runs, section
13); no routed reading of it exists yet.

The shift step sees no functional constraint, so the functional step
writes, beside its database, every net whose driver has less than
``ECO_SHIFT_GUARD`` (150 ps) of functional setup, over the largest delay
cell's 130 ps at SS, and the loads of those nets under the same figure. The
shift step holds those nets (``set_dont_touch``) through its hold repair,
so that no delay cell goes between such a driver and its loads, and then
puts the smallest delay cell on each endpoint pin that still misses hold,
unless that pin is itself on the list, in up to three passes; a miss that
is left is reported by name. In run clean-10, before this guard, the shift
step put an HB4 (129.9 ps at SS) behind the request ports
``sh0_req_addr[6]`` and ``sh1_req_addr[6]``, whose paths into the
crossbar's select copies had missed by 59.7 ps, and the routed round read
-118.1 ps on them. 86 of its 88 delay cells sat behind input ports.

The eco's detailed route of run clean-10 stopped 45 minutes in on
DRT-1231 at ``u_sequencer.bank_good/SE``, which no repair had touched, and
routed clean once that net had lost its wires; that of run clean-12
stopped after about an hour at ``u_ring_regs.inject_kind_q[2]/D``.
``ECO_CLEAR_PINS_FIRST`` in ``flow/rpc_top.mk`` clears both nets before the
first attempt. Such pins depend on the placement, so a new placement may
stop on another.

After the last round, a threshold step (``ECO_VT_SWAP``) swaps every L or
R cell on a path within ``ECO_SETUP_MARGIN`` of its setup limit to its SL
flavour, whose outline and pins are the same, so that the extraction stays
valid and nothing is routed again; a cell whose hold lies under twice
``ECO_HOLD_MARGIN`` keeps its flavour, and so does a cell that drives a
clock. The trial step (``ECO_VT_TRIAL``) then swaps such cells on paths
that still miss, reads the extraction again, and swaps back those whose
hold reads under ``ECO_HOLD_MARGIN``. The threshold step took run top-9e's
routed round from -52.9 ps to -27.0 ps and run top-9g's from -15.3 ps to
-12.5 ps; the trial step, run outside make on run top-9g's routed round,
took its TNS from -28.8 to -22.7 ps (Runs top-9, sections 10 and 17).

At the top, stage ``5_2_margin`` (``rpc_top_margin.tcl``) runs the same
threshold step once more on the eco database and a new extraction of it,
with the setup uncertainty at ``MARGIN_CLOCK_PINS`` (the eight banks'
clock pins) raised from the clock's 28 ps to ``MARGIN_UNCERTAINTY``
(38 ps; 58 ps in run top-9l) in that session only, and reports both modes on the flow's own
SDCs. The bank's views read the paths into a bank up to 26 ps better than
flat timing of both final netlists does (run top-9i: +13.4 ps at
``u_bank7/req_valid`` against -12.5 ps flat on the same path, a cause not
traced), and flat timing is where the top's insertion delay and skew are
measured. The stage's settings are not ``ECO_`` ones, so that the eco
stage's stamp does not depend on them. In run top-9l it swapped 841 cells
to SL, the margined setup went from -20.9 ps to -4.6 ps, the flow's own
figures stayed at +2.5 ps setup and +6.6 ps hold, and flat timing passed
with +2.7 ps of setup at SS (Runs top-9, section 23).

The stage then trims the eco's skew buffers (``rpc_top_trim.tcl``, where
``MARGIN_TRIM`` is 1). The useful skew clocks a register later by whole
BUFx2 buffers of about 17 ps at SS, and keeps a register on a port path
within ``ECO_SKEW_PORT_SPREAD`` (36 ps) of the mean arrival, 11 ps inside
the clocks check's window of 47.2 ps, for the route that follows it; in
run clean-13 the last misses (up to 5.0 ps at SS) were select registers
and copies that the window left with no room for another buffer. After
the last route no wire changes: each register whose data input misses
``MARGIN_TRIM_TARGET`` (3 ps) and whose clock pin has skew buffers takes
one flavour step on its fastest buffer a pass (SL to L to R; from the
kit's SS tables a BUFx2 driving 1.44 fF from a 10 ps edge takes 17.3,
20.6 and 26.3 ps), and is read again on the same extraction. A step is
taken back when the clock then comes later than ``MARGIN_TRIM_SPREAD``
(43 ps) over the mean arrival at SS or FF on a port path, or
``ECO_SKEW_LATEST`` elsewhere, when an input's hold falls under
``ECO_HOLD_MARGIN``, when an output's setup falls under the target, or
when the input gains nothing. A session in shift mode then reads the
trimmed registers' hold and gives back one step a pass, the slowest
buffer first, where it lies under ``ECO_HOLD_MARGIN``. Clock gates are left
as they are. The step has not yet run on a top; its probe on the bank is
in Clean-Build Runs, section 15.

``fill.tcl`` fills every gap in the rows with the fillers of all three
flavours, because the placer matches each filler's implant to its
neighbours.

7 Final views
=============

``final.tcl`` writes ``6_final.odb``, ``6_final.def`` and ``6_final.v`` (no
fillers, taps or end caps), extracts ``6_final.spef`` with the kit's OpenRCX
rules, and reads it for each corner before the SDC. The timing report
(``reports/final_timing.txt``) is in functional mode, with the test pins held
as sign-off holds them. ``clocks.tcl`` measures the routed tree from the
SPEF. The GDS is streamed from the DEF by KLayout with the platform's layer
map and technology file, the kit's cell layouts merged in; the fakeram
macros have no layout and stay empty.

``abstract.tcl`` writes the Liberty view at one corner a session from the
final database and its SPEF, with the SDC read without its driving cell,
because the timing model would count that cell into every arc. The ss
session also writes the LEF abstract.

OpenSTA's ``write_timing_model`` gives each setup and hold figure as a
single number, found at the input transition that the session sets: with
no driving cell, 0 ps. At the top, a bank input sees 40 to 160 ps, where
the first cell behind the pin is slower, so the old single figures read
setup up to 40 ps early (run top-8c: ``u_bank7/req_wdata[12]`` at -56.4 ps
on the old view, -94.3 ps on the new one and -102.3 ps flat). The session
therefore writes the view at each transition of ``ABSTRACT_SLEWS`` (0, 20,
40, 80, 160 and 320 ps) on every data input, and ``liberty_slews.py``
makes the setup, hold, recovery and removal figures tables over the
constrained pin's transition. Every other figure must be equal in all the
views, or the merge stops (CI step ``views``, on hand-written views in
``tests/cases``). The one exception is a table row whose entries all lie
within 0.01 ps of those at 0 ps, which keeps its figures at 0 ps. OpenSTA
passes a slew through an arc that case analysis turns off at another pin,
so at the top the transition of ``ring_rst_n`` reaches the clock-to-output
arc of ``ring_out_valid`` through the ring reset's test multiplexer (an
AOI21 whose ``test_mode`` input is held at 0), by up to 4.1 fs between 0
and 320 ps on run top-9l's final database, at every corner.

``write_timing_model`` also sets the SDC's derates aside, and a timing run
that reads the view derates its delay arcs but not its checks. The bank's
own path behind an input was therefore timed without its 5% late derate
and its capture clock without its 5% early one, and the views read the
paths into a bank up to 29 ps better than flat timing (run top-9l at SS:
``u_bank7/req_valid`` +28.7 ps on the view, +2.7 ps flat). The session
therefore finds each data input's required times at every transition with
the derates and without them, and ``liberty_slews.py`` adds the difference
to that input's setup and hold tables. On bank-10's database it adds up to
30.6 ps of setup and 22.2 ps of hold at SS. The view also gives the clock
pin its early load as a capacitance range, and the bank's view finds its
clock latencies at the transition that the top's clock gates give its
clock pin (``BANK_CLOCK_SLEW``: 25, 19 and 16 ps at SS, TT and FF) rather
than at 0 ps. On run top-9l's final top, the 150 tightest bank pins then
read between 1.2 ps below and the same as flat timing at SS in functional
mode (Runs top-9: Closure of the Top, section 27).

Every stage that opens a design hashes the block's views into its stamp,
so that new views time the top again.

8 Hand-off
==========

``make handoff`` gathers the views for chip integration into
``build/handoff/`` from the final databases of both levels and from the
sign-off runs made on them. It builds neither level, and a missing database,
SPEF, netlist, GDS or sign-off report fails it before anything is copied. The
sources are set by the variables in the following table, each of which can be
given on the command line.

========================  ============================  ====================================
Variable                  Default                       Content
========================  ============================  ====================================
``HANDOFF_BANK``          ``build/rpc_bank``            bank's final database and SPEF
``HANDOFF_TOP``           ``build/rpc_top``             top's final database, SPEF, netlist
                                                        and GDS
``HANDOFF_BANK_SIGNOFF``  ``build/signoff/rpc_bank``    bank's sign-off run (drop maps)
``HANDOFF_TOP_SIGNOFF``   ``build/signoff/rpc_top``     top's sign-off run (drop maps and
                                                        effective SDC)
``HANDOFF_BANK_RUN``,     empty                         run names for the manifest and the
``HANDOFF_TOP_RUN``                                     SDC headers
========================  ============================  ====================================

The work goes to ``build/handoff_work/``, where a record of each source
(path, size and date of every file read) makes the views of a level again
whenever the record changes, also when an older run is named. The sessions
run three at a time with one thread each (``HANDOFF_JOBS``).

8.1 Views
---------

The package holds the files in the following table, under ``rpc_bank/`` and
``rpc_top/``.

=============================  ===========================================================
File                           Content
=============================  ===========================================================
``rpc_bank.lef``               abstract of the bank's final database
``rpc_bank_ss.lib``,           timing model of the bank at SS, TT and FF
``_tt.lib``, ``_ff.lib``
``ir/rpc_bank.RAIL.png``       drop maps of VDD_BANK and VSS
``rpc_top.gds``                layout of the top with the bank's layout merged
``rpc_top.lef``                abstract of the top's final database
``rpc_top_ss.lib``,            timing model of the top at SS, TT and FF
``_tt.lib``, ``_ff.lib``
``rpc_top.v``                  final netlist, the banks as instances of ``rpc_bank``
``rpc_top.spef``               parasitics of the top for every corner
``rpc_top.MODE.CORNER.sdc``    stand-alone constraints of ``func`` and ``shift`` at
                               ``ss``, ``tt`` and ``ff`` (section 8.2)
``rpc_top.upf``                power intent, with the power sequence in its comments
``ir/rpc_top.RAIL.png``        drop maps of VDD, VDD_BANK and VSS
=============================  ===========================================================

The abstracts are written by ``abstract.tcl``, one corner a session, from the
final database and its SPEF (section 7). The top's session reads the bank's
model of the same corner, because ``abstract.tcl`` reads only the kit's
libraries and would leave every path through a bank out. The bank's views of
run bank-10 came out identical to those in ``build/rpc_bank/abstract/`` on
which the top was built. ASAP7 has one set of extraction rules, so one SPEF
serves every corner, and the sign-off runs' SPEF of each corner is the same
extraction. Both levels' SDC leave out the driving cell while
``::abstract_view`` is set, so that no input arc of a model includes the
BUFx2 that drives the port in timing.

8.2 Stand-alone SDC
-------------------

The SDC of each mode sources the sign-off tool's helper, whose
``at_mean_arrival`` names the register nearest the registers' mean clock
arrival as a reference pin for the port delays. An integrator does not have
that helper, so the handed-off SDC gives the arrivals as numbers. They differ
by corner, so there is one file for each mode and corner. Each file is made
in three steps:

1. OpenROAD reads the final database, its SPEF, the libraries of the corner
   and the source SDC as the flow does (``scripts/handoff_arrivals.tcl``). It
   records each clock's reference register with its early and late rising
   arrival, and the setup and hold slack at every port.
2. ``scripts/handoff_sdc.py write`` copies the source SDC. The helper is
   replaced by ``set_propagated_clock [all_clocks]``, and every port delay
   gets the reference register's arrival, the late one for ``-max`` and the
   early one for ``-min``, added at inputs and subtracted at outputs. This is how OpenSTA
   applies a reference pin, as its timing reports of run top-7c show. The
   script fails when a line still needs the helper, or when the sign-off
   run's ``effective.sdc`` names another reference register.
3. OpenSTA reads the libraries, the final netlist, the SPEF and the written
   SDC (``scripts/handoff_sdc_check.tcl``), and ``handoff_sdc.py judge``
   fails on any message printed while the SDC is read (an unmatched object
   gives a "not found" warning) and on any port whose setup or hold slack
   differs from step 1 by more than 0.05 ps. A port on no timing path (an
   unread input, or a test pin held by case analysis) has no slack to
   compare and is counted apart. The supply ports of the database are not in
   the netlist.

The kit's clock gates have two falling arcs from CLK to GCLK, with the
conditions ``(ENA) + (!ENA * SE)`` and ``(!ENA * !SE)``, and a rising arc
without one. With SE held at 1 in shift mode the first condition is true, and
OpenSTA then disables the unconditional arc, so no register behind a clock
gate sees a rising edge. With the kit's files, the shift session at SS
clocked only 640 of the top's 3,138 registers and put their mean at
477.2 ps, against 524.6 ps in sign-off. Steps 1 and 3 therefore read copies
of the kit's SEQ libraries with the first condition removed
(``scripts/mend_icg_liberty.py``), as sign-off does. The flow's own sessions
read the kit's files unchanged.

The arrivals of run top-7c are given in the following table, in ps. Every
reference register is the one that sign-off run ``top.7c`` named.

=====  ======  ========  ========================================  ======  ======  ======
Mode   Corner  Clock     Reference register                        Early   Late    Mean
=====  ======  ========  ========================================  ======  ======  ======
func   SS      clk       ``u_core_link.address_new_data_q[13]``    506.15  579.15  542.65
func   SS      ring_clk  ``u_ring_regs.acknowledge_seen_q``        303.93  348.90  326.43
func   TT      clk       ``u_port1.bank_q[4]``                     408.15  466.17  437.16
func   TT      ring_clk  ``u_ring_regs.err_address_q[13]``         245.72  281.79  263.75
func   FF      clk       ``u_hint_queue.entry_q[521]``             354.98  405.98  380.51
func   FF      ring_clk  ``u_ring_regs.err_address_q[0]``          215.67  246.97  231.34
shift  SS      scan_clk  ``fill_data[122]``                        487.77  561.40  524.60
shift  TT      scan_clk  ``m_axi_araddr_reg[36]``                  394.11  450.00  422.68
shift  FF      scan_clk  ``u_core_link.address_q[1]``              344.57  392.64  368.05
=====  ======  ========  ========================================  ======  ======  ======

The mean is that of every register of the clock. The figures are estimates,
because the top's tree drives the banks' clock pins as the bank's model gives
them.

8.3 Manifest
------------

``MANIFEST.txt`` lists every file with its view, corner or mode, source, run,
the time its source was written and its sha256, and ``SHA256SUMS`` holds the
same sums for ``sha256sum -c``. The run of a view is the run's name and the
first 12 digits of the final stage's stamp, that of a drop map the sign-off
run, and that of the UPF the commit. The first line gives the commit of the
hand-off and says when tracked files differed from it. A GDS, netlist or SPEF
older than its level's final database fails the hand-off, because it belongs
to an earlier run. A figures section closes the manifest with the arrivals,
the SDC check's lines and the worst drop of each map.

Every figure that rests on a model rather than on the layout is marked as an
estimate, for the reasons in the following table.

===================  ===============================================================
Files                Reason
===================  ===============================================================
bank Liberty         arcs through the SRAMs come from their typical-only views
top Liberty          each bank is read through the bank's model
top SDC              the banks' clock pins load the tree as the bank's model gives
                     them
bank drop maps       the SRAMs draw the specification's power per access
top VDD_BANK, VSS    each bank is one load at its abstract pins, drawing its own
                     sign-off power
===================  ===============================================================

8.4 Drop maps
-------------

``scripts/ir_map.py`` draws each rail from the sign-off run's
``ir/RAIL.voltage.csv``, 300 pixels wide. Each pixel shows the worst drop of
the cell pins under it, from blue (no drop) through green to red at the
level's share of the limit, 0.8% of 0.7 V for the bank and 1.6% for the top,
and is white where no pin lies. Drops above the share stay red. The top's
VDD_BANK map holds eight points, one a bank, since sign-off sees each bank as
one load on that rail.

8.5 Run on bank-10 and top-7c
-----------------------------

``make handoff`` was run on the bank of run bank-10 (``build/rpc_bank``,
sign-off run ``bank.10``) and the top of run top-7c
(``/var/cache/ancud-rpc/top_route/rpc_top_c``, sign-off run ``top.7c``),
with three sessions at a time. A run into an empty work folder took 229 s
from the bank's abstracts to the copies, and a second such run wrote the
same 23 files byte for byte. The SDC check gave the lines below.

::

    HANDOFF SDC PASS rpc_top.func.ss.sdc: read with no warning, 1,809 port slacks equal to the source SDC's within 0.05 ps, 0 ports on no path
    HANDOFF SDC PASS rpc_top.shift.ss.sdc: read with no warning, 1,791 port slacks equal to the source SDC's within 0.05 ps, 18 ports on no path

The other corners read the same. The greatest difference of a port slack was
0.005 ps, the rounding of the written delays. The worst drops of the maps
are those of the sign-off runs, 0.779% (VDD_BANK) and 0.692% (VSS) in the
bank, and 2.936% (VDD), 3.177% (VDD_BANK) and 3.936% (VSS) at the top.

``check-fault-handoff-sdc`` renames ``hint_ready`` to ``hint_grant`` in the
func SDC at SS (``tests/cases/sdc_missing_port.py``) and requires the check
to fail. It printed the lines below.

::

    HANDOFF SDC FAIL rpc_top.func.ss.sdc: Warning 366: rpc_top.func.ss.sdc line 81, port 'hint_grant' not found.
    HANDOFF SDC FAIL rpc_top.func.ss.sdc: hint_ready setup INF hold INF, with the source SDC 112.561958 and 183.632111

The package was not read into any tool other than OpenSTA. Its GDS is the
flow's stream of run top-7c and was not checked again here.

9 Full sign-off
===============

``make signoff`` rebuilds both levels from a clean checkout and judges them.
It runs the steps in the following table as make targets, under ``-k``, so
that every step whose inputs were made still runs after another fails, and
make fails when any of them does.

==================  ========================  =============================================
Step                Needs                     Command
==================  ========================  =============================================
``checkout``                                  no tracked file differs from the commit
``bank_groute``     ``checkout``              the bank's flow to global route, four threads
``bank_route``      ``bank_groute``           the bank's detailed route, eight threads
``bank_gds``        ``bank_route``            the rest of the bank's flow to GDS, its ECO
                                              stage included, four threads
``bank_views``      ``bank_gds``              the bank's abstracts
``top_gds``         ``bank_views``            the top's flow to GDS
``own_checks``      ``top_gds``               ``make -k check-final``
``flat_timing``     ``top_gds``               ``make flat-timing``
``signoff_bank``    ``bank_views``            ``signoff run signoff/rpc_bank.toml --release``
``signoff_top``     ``top_gds``,              ``signoff run signoff/rpc_top.toml --release``
                    ``signoff_bank``
``handoff``         ``signoff_bank``,         ``make handoff`` on both sign-off runs
                    ``signoff_top``
``verdict``         ``own_checks``,           both sign-off runs end in SIGNOFF PASS
                    ``flat_timing``,
                    ``handoff``
==================  ========================  =============================================

Two steps run at a time (``SIGNOFF_JOBS``), so the bank's sign-off run
goes beside the top's flow, and the own checks and flat timing beside the
top's sign-off run. Each flow still runs one stage at a time, at a pinned
thread count, since a stage repeats exactly only at the same count: the
bank's at four, as its signed-off runs bank-10 and bank-10r, and the top's
at twelve. The bank's detailed route alone runs at eight threads: on run
clean-9's global route database it wrote the same database, byte for
byte, at eight threads as at four, with the same count of violations
after each of its eight iterations, in 1 h 48 min against 3 h 12 min
(probe h_drt and run clean-9, Clean-Build Runs, section 10). No other
stage was compared across thread counts. Both sign-off runs take ``--release``, so that one ``make
signoff`` is also the release run, under whose bars an open item fails.
The bank's run takes six jobs beside the top's flow at twelve threads,
and the top's run ten beside the own checks at four threads and flat
timing at one; the top's run top.9l2 at twelve jobs gave the figures of
run top.9l at six in 71 minutes against 101 (Runs top-9: Closure of the
Top, section 25).

A sign-off step passes when the run ends in PASS or OPEN, since both write
the reports that the top's ``levels`` check and the hand-off read. Only the
last step requires SIGNOFF PASS of both levels, because the design is not
signed off while a miss stays open. The bank's run goes to
``build/signoff/rpc_bank``, where the top's ``levels`` check reads it. Each
step's output goes to the terminal and to ``build/signoff/steps/STEP.log``.
The flow is called with ``$(MAKE)`` itself, so ``make -n signoff`` lists every
stage of both levels. In a clean checkout the dry run also shows that the
own checks and flat timing would stop on the missing final views, which only
the real run writes. The run takes hours and is not part of CI.
