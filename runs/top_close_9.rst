.. ===========================================================================
.. top_close_9.rst : closure runs of the top after run top-8c (runs top-9)
.. ===========================================================================

======================================
Runs top-9: Closure of the Top
======================================

1 Global route on the new grid
==============================

Run top-8c2 put the committed tree and repair on the supply grid of run
top-8g, and its global route did not converge: after 49 extra iterations
the router took the non-default rule off one clock net after another
(GRT-0273 on ``clknet_0__15086_``, then ``net41157``, ``net41158``) and
stopped with GRT-0183 (heap underflow during 3D maze routing) on
``net41159``. A congestion probe with overflow allowed ended the same way.

Four probes were then run on the repair database of run top-8c2 (the
placement and tree of the committed flow on the new grid), four threads
each, with the router's own settings (a fifth of each layer held back,
signals on M2 to M7). The nets that GRT-0273 named are clock nets of the
ring tree's repeaters (``wire41166``, ``load_slew41164``, a BUFx24 and a
BUFx12f on the ring tree), with the tree builder's rule ``CTS_NDR_38``.

========================================  ======================  ====================  =====================
Probe                                     Clock layers, rules     Extra iterations      Overflow at the end
========================================  ======================  ====================  =====================
a: five iterations, overflow allowed      M6-M7, rules taken off  5 (limit)             4,321 (M2 3,934)
c: as a, on run top-8c (old grid)         M6-M7, rules taken off  5 (limit)             4,344 (M2 3,934)
b: fifty iterations                       M5-M7, rules kept       10                    0
d: fifty iterations                       M6-M7, rules taken off  10                    0
========================================  ======================  ====================  =====================

Probes a and c show the same overflow after five iterations on both grids:
16 two-pin nets from repeaters that repair put at both edges of a bank
(``x`` = 22 and 178 um), which cross 155 um where the bank's abstract
bars M1 to M6, so that the router has to find them a way through the
channels. On the old grid the extra iterations found it (run top-8c), and
on the new grid they do too once the clock rules are gone (probe d, 4 min
44 s). Probe d keeps the clocks on M6 and M7; probe b moved them onto M5
(M7's clock demand fell from 6,364 to 765) and was not taken.

Fix: ``rpc_top_groute.tcl`` takes every non-default rule off before it
routes, the tree builder's on its root nets (128 nets in run top-8c2, 129
in run top-9) and the trunk's double spacing, which the closing notes of
the sign-off tool give as the cure for GRT-0183.

2 Bank views against flat timing
================================

Run top-8c's hierarchical sign-off and its flat timing disagreed on the
paths into the banks: flat setup was -106.5 ps at SS with a TNS of
-39,365 ps, the hierarchical run -73.2 ps with -3,811 ps. One path read in
both shows the cause. From ``g_column[3].u_column.select[4]`` through
``u_bank7/req_wdata[12]``:

=====================================  ==============  ==============
Figure                                 Hierarchical    Flat
=====================================  ==============  ==============
Arrival at the bank's pin              1,370.8 ps      1,342.1 ps at the last top buffer
Slew at the bank's pin                 122.5 ps        93.6 ps at the first bank cell
Setup of the pin (view)                -41.5 ps        (none)
First cell behind the pin              (in the view)   ``hold8461``, BUFx2 (RVT), 87.3 ps with its input wire
Slack                                  -56.4 ps        -102.3 ps
=====================================  ==============  ==============

The bank's Liberty view gave each setup and hold figure as one number,
written by ``write_timing_model`` at the session's input transition, which
with no driving cell is 0 ps. The first cell behind most bank inputs is a
hold buffer of the bank's own repair (BUFx2, RVT), whose delay at SS grows
from 24.4 ps at 5 ps of input slew to 46.9 ps at 80 ps and 60.9 ps at
160 ps. Written again at other input transitions on the same database, the
same pin's setup read -46.1 ps at 0 ps, -31.7 ps at 40 ps, -21.1 ps at
80 ps and -6.2 ps at 160 ps (rise). Of the bank's 2,896 data inputs, 2,742
see more than 40 ps and 2,073 more than 80 ps at the top (run top-8c, SS).

Fix: ``abstract.tcl`` writes each view at 0, 20, 40, 80, 160 and 320 ps
and ``liberty_slews.py`` makes its 1,436 setup and hold figures tables
over the constrained pin's transition. Read with the new view, the same
run's worst path into a bank is -94.3 ps (``u_bank7/req_wdata[32]``),
within 12 ps of flat timing. Hold figures fall with the slew as well
(``req_wdata[12]``: 75.1 ps at 0 ps, 35.2 ps at 160 ps), so the old view
asked the top for more hold delay at the bank pins than flat timing does.

Every stage that opens a design now hashes the block's views into its
stamp: before, only the floorplan did, and only when the run built the
views, so that new views would not have timed the top again.

3 Other changes
===============

- The global route's repair runs setup and hold once more after its hold
  repair. In run top-8c a BUFx2 that the hold repair had put behind
  ``tr0_req_addr[8]`` drove 22 fF in 137 ps on the worst setup path after
  routing, and no setup pass came after it.
- The eco stage is on, with the shift-mode hold step. In run top-8c the
  shift-mode removal check at the ring's reset synchronizer read +15.0 ps
  at placement and -49.6 ps routed, where the ring tree reaches
  ``u_ring_reset.stage2_q`` through three repeaters (``clk_split_18``,
  ``clk_split_14``, ``clk_split_5``, 135 ps). Only a repair on routed wires
  sees it.

4 Run top-9d
============

Run top-9d ran the flow of commit 2924023 (the global route without
non-default rules, the second setup pass and the eco stage as first written)
on the bank views of run bank-10 as they were, with single figures, in
``/var/cache`` under ``top_d``, at eight threads. Its global route
converged in nine extra iterations (20 min 34 s), the first on the new
grid with the full flow. Detailed routing ended with no violation after
its seventh iteration.

The eco stage then ran one round. Its functional repair read the routed
extraction, and with buffering allowed it read +100.9 ps where it began at
-62.8 ps. Routed again and extracted, the same database read -83.0 ps: the
repair's own repeaters (``wire448xx``, BUFx2 and BUFx3) drove 20 to 40 fF
of new wire, which the repair had read as none (EST-0027, "no estimated
parasitics"). 45 pins ended over the slew limit, most of them behind those
repeaters, at up to 729 ps. The shift-mode step found -6.1 ps and put in
three delay cells; shift-mode hold then read +8.8 ps on the extraction,
the ring reset synchronizer's removal check included.

==========================================  ==============  ==============
Figure (flow's own report, SS/FF)           Run top-8c      Run top-9d
==========================================  ==============  ==============
Global route                                converged       converged, new grid
Setup, routed, functional                   -74.4 ps        -83.0 ps
TNS                                         -3,926.2 ps     -910.3 ps
Hold, functional (FF)                       +1.0 ps         +10.1 ps
Hold and removal, shift mode                -49.6 ps        +8.8 ps
Pins over the slew limit                    44              45
Cells                                       33,915          33,553
==========================================  ==============  ==============

5 Global route against extraction
=================================

The global route's repair ends on its own estimate, and the extraction
after detailed routing reads worse. In the flow's own lines:

================================  ===================  ===================
Run                               Global route, end    Routed, extracted
================================  ===================  ===================
top-8c (single-figure views)      -67.5 ps, -1,679.8   -74.4 ps, -3,926.2
top-9d (single-figure views)      -175.0 ps, -1,536.2  -62.8 ps, -2,138.1
top-9e (views with tables)        -65.2 ps, -1,304.6   -123.9 ps, -8,941.6
================================  ===================  ===================

Each entry is the worst setup slack and the TNS in functional mode. The
worst endpoint at the end of run top-9d's global route was an output
(``m_axi_rready``, whose path from ``rst_n`` is bounded to one period less
its output budget), and no repair could move it; the routed worst paths
run into the banks. On the worst extracted path of run top-9d before its
eco (``g_column[0].u_column.select[7]`` to ``u_bank4/req_wdata[35]``) a
BUFx2 of the placer drove 40.9 fF with 231.5 ps of slew. An attempt to
time the 400 worst endpoints on the global route read back from its guide
file was void: OpenROAD does not estimate parasitics from a guide file
that it has read (GRT-0008), so that session timed the wires as none, and
its figures are not used. A wire model of the repair stages set from the
extraction, or a margin that covers the gap, has not been tried yet.

6 Clock tree without its rules
==============================

Flat timing of run top-9d (its final netlist and extraction with bank-10's)
read an insertion delay of 617.1 ps at SS, over the limit of 595 ps, where
run top-8c had read 582.6 ps. The flow's own clock report at SS agrees:

==================================  ==============  ==============
Figure (final, SS)                  Run top-8c      Run top-9d
==================================  ==============  ==============
Mean register latency               542.6 ps        578.1 ps
Greatest register latency           562.2 ps        608.0 ps
Register skew                       54.5 ps         61.6 ps
Greatest clock pin slew             59.0 ps         83.7 ps
Bank clock pins (flat)              350 to 365 ps   384 to 400 ps
==================================  ==============  ==============

The 133 clock nets that both extractions hold carry 6.4% more capacitance
in run top-9d (0.859 pF against 0.914 pF), and some trunk nets twice as
much (``clk_trunk_column0_net``: 15.8 fF against 34.1 fF). Run top-9d
routed its clocks without the double spacing, on the new grid whose second
M7 set leaves fewer vertical tracks; this run does not separate the two.
The next run keeps the rules and lets clocks use M5 as well, which probe b
of section 1 showed to converge (``CTS_MIN_LAYER`` M5,
``ROUTE_CLOCK_RULES`` 1).

7 Run top-9e
============

Run top-9e ran the flow of commit 4dde020 (run top-9d's flow with the bank
views as tables over the input transition) at six threads, in
``/var/cache`` under ``top_e``, on the views in ``bank_tables`` written by
that commit's ``abstract.tcl`` from the final database of run bank-10 (its
LEF equal byte for byte to the old one). Its eco stage then ran the flow of
commit bb01e91 on the same routed database: sizes and thresholds only for
setup, drivers sized for slew, and the detailed route started again
without the wires of a net whose pin it found no access point for. The
first eco, as written for run top-9d, had stopped in its detailed route
with DRT-1231 on ``u_ring_regs.bist_done_q[7]/SE``, a pin of a net that no
repair had touched; the second stopped on the same pin, routed again
without that net's wires, and ended with no violation.

=============================================  ==============  ==============
Figure (flow's own report, SS/FF)              Before eco      After eco
=============================================  ==============  ==============
Setup, functional                              -123.9 ps       -52.9 ps
TNS                                            -8,941.6 ps     -910.6 ps
Hold, functional                               -13.9 ps        +10.7 ps
Hold and removal, shift mode                   -24.9 ps        +7.9 ps
Pins over the slew limit                       91              23
=============================================  ==============  ==============

On the extraction, before its nets were routed again, the eco's sizing
read -13.4 ps (TNS -31.0 ps): 330 cells resized, 250 of them to a faster
flavour, and 388 drivers sized for slew in four rounds, 81 left at the
largest size or of a kind without one. Ten hold buffers in functional
mode and 28 in shift mode were the only cells added. Routed again, setup
lost another 40 ps, where nets of resized cells took new wires. The final
top has 33,466 cells (2,876 delay cells). Its tree, routed without the
rules as in run top-9d, reads a mean latency of 585.5 ps at SS, and 23
clock pins are over 60 ps at SS in the flow's report.

8 Sign-off runs
===============

Both routed tops were run through ``signoff run --release`` from their own
checkouts (``build/signoff/top.9d`` and ``build/signoff/top.9e`` under
their build folders), with the bank's release run ``bank.rel1`` beside
them. The run of top-9d was stopped after its power check, before ir and
drc, to leave memory to top-9e's run (its python process held 24.6 GB).

==============  ===========================  ===========================
Check           Run top-9d                   Run top-9e
==============  ===========================  ===========================
lock to design  pass                         pass
crossings       pass (13 of 13)              pass (13 of 13)
bench, rtl      pass                         pass
coverage        pass                         pass
gatesim         pass (24 of 24)              pass (24 of 24)
lvs             pass                         pass
placement       pass                         pass
grid            pass                         pass
macros          pass                         pass
power           pass                         pass
parasitics      pass                         pass
corners         pass                         pass
mutants         not reached                  pass
slack           fail: -83.0 ps func SS       fail: -52.9 ps func SS
electrical      fail: 43 pins at SS          fail: 16 pins at SS
clocks, sdc     pass                         pass
ir              not run                      pass on every rail (below)
routing         not run                      pass (6 of 6)
drc             not run                      not ended (stopped, below)
==============  ===========================  ===========================

In both runs every hold and removal check passes in both modes at SS, TT
and FF; the only slack item that fails is functional setup at SS.

Run top-9e's ir check read VDD 0.39%, VSS 1.16% and VDD_BANK 1.38%
(worst drop over the rail's 0.7 V, at the 980 bump feed points of the
configuration), within the top's share of 1.6% on every rail, on the first
top routed on the grid of run top-8g. The check reported FAIL only because
its checkout still held the pending row ``rpc_top:ir`` ("nothing fails
under the pending row: remove the row"); the row is gone from
``signoff/pending``. The maps ``top9e_ir_vdd.png``, ``top9e_ir_vss.png``
and ``top9e_ir_vdd_bank.png`` (made by ``scripts/ir_map.py`` from the
run's voltage files) show each pixel's worst drop from blue (none) to red
(1.6%); VDD_BANK is read at the eight banks' pins only.

The drc step of run top.9e was stopped with the session that ran it,
after 225 of its 512 windows; no verdict was reached and none is claimed.

9 Slew misses on the ring pins' nets
====================================

Eight of run top-9e's 16 pins over the slew limit at SS were on nets of
the ring and power ports, which stood on the north edge over the west
strip (x from 0 to 24 um). The ring node, the ring registers and the
sequencer were placed in the north half of the spine near x = 200 to
250 um. Traced through their repeaters on the routed database
(``5_2_eco.odb``), each such net ran from a repeater in the west strip
(x = 21.8 um) to one in the channel between banks 4 and 5 (x = 177.9 um)
along the north margin, above bank 4, on 155 um of M2 and up to 88 um of
M3: the bank's abstract blocks M1 to M6 over its whole outline, and the
2.6 um margin leaves M2 as the free horizontal layer, with no row for a
repeater over the bank.

========================  ==========================  ==============
Pin over the limit        Source                      Slew at SS
========================  ==========================  ==============
wire44312/A               ring input logic (OR3x1)    483.2 ps
wire40626/A               ``ring_in_data[17]``        451.6 ps
wire44509/A               ``ring_in_data[19]``        428.1 ps
wire44510/A               ring input logic            390.6 ps
wire40593/A               ring node to ring output    383.5 ps
wire44524/A               ``ring_in_data[1]``         367.6 ps
place38549/A              ``pwr_bank_good``           340.7 ps
place38575/A              ``ring_in_data[4]``         326.4 ps
========================  ==========================  ==============

The other eight are inputs of OA222 multiplexer cells near x = 195 um in
the spine, on nets of about 160 um on M4 from the ports' bus registers in
the west strip, driven by BUFx16f or larger (321.4 to 352.4 ps).

Fix, in commit 294fabd: the north pins stand over the channel between
banks 4 and 5 (x from 169.6 to 193.6 um, 99 pins at 5.1 M5 tracks a
pin), whose rows take their buffers and which leads straight down to the
spine; the south pins stay over the west strip, with ``clk`` at the
southwest corner. The spine nets get repeaters in the eco round
(``ECO_SLEW_BUFFERS``): a net whose wire sets its slew behind the largest
driver is repaired by ``repair_design`` after the sizing, and its new nets
are extracted once the round is routed. Run top-9g carries both.

10 Threshold swaps on the routed extraction
===========================================

The kit's L, R and SL flavours of a cell have the same outline and pin
shapes and differ only in their implant layers (the LEF macros of
``BUFx5`` in the three flavours differ in the layer names LVTN/LVTP and
SLVTN/SLVTP only). A swap between flavours therefore leaves every wire
and the extraction valid. The eco round's sizing moves pins, and its nets
were routed again: it read -13.4 ps on the extraction and -52.9 ps once
routed (section 7).

A step ``vt`` now follows the last round (``ECO_VT_SWAP``): on the last
routed extraction, every L or R cell on a path within ``ECO_SETUP_MARGIN``
of its setup limit takes its SL flavour, unless the hold slack at its
outputs (and, for a register, at its data inputs) is below twice
``ECO_HOLD_MARGIN``; clock gates, the clock network and the hold cells
keep their flavour. Both modes are reported again on the same extraction.

``repair_timing -sequence vt_swap`` was tried first on the same database:
it crashed (signal 11 in the global router's callback) until the router's
incremental state was opened, and then also sized eight cells up (one
BUFx6f to BUFx10), which moves pins, so the step swaps by its own list.
Calling a hold query between ``find_timing_paths`` and the use of its
path ends stopped OpenSTA on an assertion; the step now takes the names
first.

Probe on run top-9e's routed round (``5_2_eco_1_route.odb`` with
``5_2_eco_1_routed.spef``, functional SDC, two threads):

=============================  ==============  ==============
Functional mode, SS            Before          After swaps
=============================  ==============  ==============
Worst setup slack              -52.9 ps        -27.0 ps
Setup TNS                      -910.6 ps       -180.8 ps
Worst hold slack (SS and FF)   +10.7 ps        +10.7 ps
Cells swapped                  -               223
=============================  ==============  ==============

The worst path left runs from ``g_column[3].u_column.select[0]``, whose
clock comes through five delay buffers of the balance (626.2 ps at its
pin), over three SL buffers of 49, 40 and 55 loads to an OAI21 (165.2 ps
with its wire) and two SL buffers to ``u_bank3/req_wdata[65]``, whose pin
reads 352.5 ps of slew and a table setup of 23.7 ps: every cell on it is
SL already, and the rest is wire. Setup from the banks' outputs has 9.2
to 105.2 ps, and into the other banks 8.5 to 75.5 ps, so moving the bank
clocks is no way out either.

11 Run top-9f
=============

Run top-9f (commit b9ce83a: the trees' non-default rules kept with clocks
on M5 to M7, global-route setup margin 35 ps) reused run top-9e's stages to
the tree, which were unchanged (target 552.3 ps at SS, 225 delay buffers).
Its global route converged in ten extra iterations and ended at -64.1 ps
(TNS -311.9 ps) with the worst endpoint on ``m_axi_wvalid``. Its detailed
route was stopped by the end of the session that started it, restarted
from the global route in the next, and killed there in its third
iteration by the kernel's out-of-memory killer (``Out of memory: Killed
process ... (openroad.bin)``, 17.6 GB resident): three detailed routes
were running at once, run top-9f's, run top-9g's and the eco test of
section 12, at 14 to 18 GB each on a 47 GB machine. Run top-9g carries
the same clock and global-route settings, so run top-9f was not started a
third time; the flat insertion delay with the rules kept is read from run
top-9g.

12 Eco test: repeaters for slew in the round
============================================

The eco round of commit 294fabd, with ``ECO_SLEW_BUFFERS`` = 1, was run by
hand on run top-9e's routed database (``5_2_route.odb``, four threads, in
a folder of its own), to judge the repeaters before run top-9g reached its
eco stage. After the drivers were sized for slew, ``repair_design`` put 70
buffers on 77 nets and sized one cell; setup was then repaired by sizes and
thresholds, hold in both modes, and the round was routed (the detailed
route stopped once on DRT-1231 at ``u_ring_regs.bist_done_q[7]/SE``, as in
run top-9e, and routed with no violation in its second attempt, 77
minutes, 21.2 GB at its peak).

=============================================  ==============  ==============
Functional mode, SS, routed and extracted      Top-9e round    Round with
                                               (no repeaters)  repeaters
=============================================  ==============  ==============
Worst setup slack                              -52.9 ps        -134.5 ps
Setup TNS                                      -910.6 ps       -1,956.7 ps
Pins over the slew limit (flow's report)       23              37
After the threshold step                       -27.0 ps        -101.3 ps
=============================================  ==============  ==============

On the extraction, before the round was routed, the repair read -28.2 ps
against -13.4 ps without the repeaters: the original nets keep their
whole extracted wire in the session, so the repair saw the long nets as
before plus a buffer. Routed, the round came out 82 ps worse and with more
slew misses. The repeaters are therefore off (``ECO_SLEW_BUFFERS`` = 0,
commit dcb23bc); the spine nets' slew stays open.

The same test showed that a swap drops the parasitics of its cell's nets
in the session: its threshold step read -822.6 ps after 252 swaps, where
a new session on the same database and extraction read -101.3 ps. The
step now reads the extraction again after each pass, and then reads
-101.3 ps itself.

13 Run top-9e2: threshold swaps on run top-9e
=============================================

Run top-9e2 takes run top-9e's databases up to its eco stage unchanged
and runs the threshold step of commit dcb23bc, outside make, on its eco database
(``5_2_eco.odb``) with the extraction that the round had made of it
(``5_2_eco_1_routed.spef``), as the eco stage now runs it after its last
round; fill, final and GDS then ran by ``make`` on the result, in a
checkout of run top-9e's commit whose pending rows were those of commit
dcb23bc. No wire changed, so the extraction of the final database is the
round's. The step swapped 223 cells to SL: the top has 33,466 cells, 2,807
of them SL (8.4%).

==========================================  ===============  ===============
Functional mode, SS                         Run top-9e       Run top-9e2
==========================================  ===============  ===============
Setup, sign-off (hierarchical, views)       -52.9 ps, 46     -27.0 ps, 14
                                            endpoints        endpoints
Setup TNS, sign-off                         -908.3 ps        -179.3 ps
Hold and removal, sign-off (both modes,     pass             pass
SS, TT, FF)
Pins over the slew limit, sign-off (SS)     16               16
Flat setup (with bank-10)                   -65.2 ps         -39.5 ps
Flat setup TNS                              -2,792.9 ps      -741.4 ps
Flat hold, both modes, SS and FF            +15.6, +7.8 ps   +15.6, +7.8 ps
Flat insertion and skew, SS                 625.5, 74.7 ps   625.5, 74.7 ps
==========================================  ===============  ===============

The sign-off run ``top.9e2`` (``signoff run --release``, four cores) passed
lock, size, structure, equiv, design, coverage, bench, rtl, placement,
crossings (13 of 13), gatesim (24 of 24), lvs, parasitics, corners, power,
grid, exceptions, clocks, constrained, sdc, macros, ir (3 of 3), routing
(6 of 6) and mutants, and failed slack (38 of 39 items: functional setup
at SS only) and electrical (the same 16, 14 and 20 pins at SS, TT and FF as
run top-9e). Its drc step had not ended when this record was landed and
is not judged. ``make -k check-final`` on the final netlists of top-9e2
and bank-10 passed every own check (scan through 2 and 20 chains, the
four-state checks, the power cycle, MBIST, the SLVT share of 8.4% at the
top, cells and utilization). Its worst
path is the one of section 10: ``g_column[3].u_column.select[0]`` to
``u_bank3/req_wdata[65]``, every cell on it SL.

14 Run top-9g
=============

Run top-9g ran commit 294fabd from the pins (synthesis, floorplan and
macros taken from run top-9f, whose inputs were the same): the north pins
over the channel between banks 4 and 5, the trees' non-default rules kept
with clocks on M5 to M7, the global route's setup margin of 35 ps, and the
eco stage with the threshold step. Its make was stopped as its eco stage
began and started again on commit dcb23bc, so that the eco round ran with
the repeaters off (section 12); the stages before it were unchanged. The
eco round's detailed route was then killed by the out-of-memory killer
(17.4 GB, with the sign-off run of top-9e2 and the own checks on the
machine), and its remaining steps were started outside make in the script's
own order and sessions, on the round's repaired database. That detailed
route ran about an hour and stopped on DRT-1231 (no access point) at
``g_column[0].u_column.bus[544]/SI``; the second attempt, which takes that
net's wires off, did not start, because the shell script that drove the steps
outside make passed the pin's name without its escaped brackets and the step found
no such instance (the stage's own Tcl driver keeps them; the step now
also finds a name given without them, commit f604046). The route was not
run a third time before this record was landed, so run top-9g has no
final database yet; ``make`` resumes it at its eco stage.

=============================================  ==============  ==============
Figure                                         Run top-9e      Run top-9g
=============================================  ==============  ==============
Tree target at SS (placement estimate)         552.3 ps        555.9 ps
Global route, after repair (flow)              -65.2 ps        -110.1 ps
Global route TNS                               -1,304.6 ps     -828.5 ps
Detailed route                                 0 violations    0 violations
                                                               (1 h 44 min)
Cells after the detailed route                 33,466 (final)  33,295
Routed, before the eco round (extraction)      -123.9 ps       -73.2 ps
Routed TNS, before the eco round               -8,941.6 ps     -3,200.5 ps
Slew pins over 320 ps, before the eco round    91              80
Eco round's sizing, on the extraction          -13.4 ps        -4.3 ps
=============================================  ==============  ==============

The worst endpoint at the global route, ``m_axi_arvalid``, lies on the
bounded path from ``rst_n`` through the reset's fixed gates beside the
AXI4 pins, which repair cannot shorten and which has passed routed in
every run so far; the global route's TNS is lower than run top-9e's.

Flat timing of the routed database before the eco round (its netlist
written from ``5_2_route.odb``, the round's extraction ``5_2_eco_1.spef``,
the bank of run bank-10; functional mode only):

=============================================  ==============  ==============
Flat, functional mode                          Run top-9e2     Run top-9g,
                                               (final)         before the
                                                               eco round
=============================================  ==============  ==============
Insertion delay, SS                            625.5 ps        580.7 ps
Skew, SS                                       74.7 ps         79.4 ps
Insertion delay and skew, FF                   447.7, 56.8 ps  407.1, 52.4 ps
Bank clock pins, SS                            395.2-408.1 ps  345.7-360.5 ps
Setup, SS                                      -39.5 ps        -83.8 ps
Hold, SS and FF                                +15.6, +7.8 ps  +18.7, +7.8 ps
=============================================  ==============  ==============

``top_route_9g.png`` (made by ``make picture-5_2_route`` from run top-9g's
routed database: banks in light blue, cell density in grey, and
orange for the tool's clock buffers and the clock gates) shows the routed
top. Read from the same database, the ring registers and the sequencer
sit in the north half of the spine at x = 209 to 268 um and the ring
node at x = 192 um, just east of the channel between banks 4 and 5, where
the north pins now stand.

With the trees' rules kept and M5 open to the clocks, the banks' clock
pins come 45 to 50 ps earlier than in run top-9e, and the flat insertion
delay is within the 595 ps limit; the eco round adds no clock cell, so the
final tree is this one. The setup figures before the round are not final.

15 Run top-9h: request multiplexers at their bank's pins
========================================================

Read from run top-9e2's final database, the cells that drive each bank's
request pins (the last logic cell behind the pin's buffers) sit at:

=====  ===========  ==================================
Bank   Bank's x     Multiplexer x: min, median, max
=====  ===========  ==================================
0, 4   24.6 um      36.1, 49.2, 158.8 um (bank 0)
1, 5   186.6 um     182.3, 203.0, 215.0 um (bank 1)
2, 6   348.6 um     182.3, 205.7, 214.9 um (bank 2)
3, 7   510.6 um     177.9, 205.5, 213.8 um (bank 3)
=====  ===========  ==================================

The port bus registers sit at x = 2.6 to 179.8 um and the select
registers at x = 158.5 to 179.8 um, so wirelength puts every column's
multiplexers at the west end of the spine, and 1,344 multiplexer outputs
cross up to 320 um of spine to their pins. On the worst path of run
top-9e2 the select register's QN drives 168 multiplexer cells through
three buffers (206 ps), the OAI21 at x = 211.7 um takes 165 ps into its
output wire, and two buffers and 200 um of wire take 253 ps more to
``u_bank3/req_wdata[65]`` at x = 533.5 um.

Run top-9h (commits 213d081, 14a890d and e6b3548, on run top-9g's global
placement) moved each bank's multiplexer cells to its pins after global
placement, so that one long net per bus bit and per select bit crosses
the spine instead of one per multiplexer output: the cells within three
logic levels of a request pin (buffers counted as none) that serve that
bank alone and whose every load moves with them, 354 to 958 cells a
bank. Its first placement also moved a select OR that feeds the
sequencer's quiet-port term, which cost 20 sequencer paths up to 140 ps;
the third commit keeps such cells. With it, every bank's multiplexers sat
within 35 um of its first request pin.

=============================================  ==============  ==============
Figure (functional mode, SS)                   Run top-9g      Run top-9h
=============================================  ==============  ==============
Placement, ideal clocks (report.tcl)           -0.5 ps         -16.8 ps
Placement TNS                                  -1.0 ps         -459.1 ps
Buffers from repair_design at placement        156             4,123
After the tree's repair, TNS                   -3,405.2 ps     -4,239.4 ps
Worst path into ``u_bank3``, after the repair  -42.4 ps        -56.1 ps
Global route, first report after repair        -110.8 ps       -122.5 ps
Global route TNS, same report                  -2,653.1 ps     -7,415.0 ps
=============================================  ==============  ==============

Each bus bit's one net now runs from the port registers at the west end
to all eight banks, and each select bit's from the arbiter to its bank's
pins, and these proved slower than the multiplexer outputs that they
replaced: at placement the worst path, ``g_column[0].u_column.bus[631]``
to ``u_bank7/req_wdata[127]``, spent 440.7 ps in buffers. The run was
stopped after its global route and the move taken out of the flow again
(commit 42855bb). The distance from the ports and the arbiter at the
west end to banks 3 and 7 stays the cause; fewer loads on each select
register (one copy a slice of the word) or a register stage at the bank's
request pins are the changes left.

16 Run top-9i: copies of the select registers
=============================================

On run top-9e2's worst path the select register's QN reached its 168
multiplexer cells through three buffers (206 ps) before the multiplexer's
own long output (section 15). Run top-9i (commits a8bd5df and c1f9807, on run
top-9g's global placement) cuts each such net in the place stage: the
buffers that global placement put on it come off, its loads are cut at
the median of their wider spread into groups of at most 48, and a copy of
the register, with the same clock, data and scan enable, drives each
group from the group's centre (``flow/rpc_top_clone.tcl``). Sign-off's
equivalence checks pair cloned registers with the RTL's one, and the
stitch step puts each copy in a chain.

The first placement copied all 32 select registers. Bank 0's and 4's
multiplexers sit over bank 0, so their copies took the arbiter's outputs
130 um west, and the placement read -53.8 ps
(``tr1_req_valid`` to ``g_column[0].u_column.select[1]_copy2``). The run
was started again with only banks 1 to 3 and 5 to 7 copied: 24 registers,
102 buffers taken off, 72 copies.

=============================================  ==============  ==============
Figure (functional mode, SS)                   Run top-9g      Run top-9i
=============================================  ==============  ==============
Placement, ideal clocks, worst and TNS         -0.5, -1.0 ps   -0.6, -0.7 ps
After the tree's repair, TNS                   -3,405.2 ps     -4,071.4 ps
Into ``u_bank3/req_wdata``, after the repair   -42.4 ps        -44.1 ps
Into the select registers, after the repair    -28.6 ps        -58.1 ps
Global route, first report after repair        -110.8 ps       -110.7 ps
Global route TNS, same report                  -2,653.1 ps     -2,138.3 ps
Global route, final report                     -110.1 ps       -110.3 ps
Global route TNS, final report                 -828.5 ps       -911.5 ps
Cells after the global route                   33,288          33,788
=============================================  ==============  ==============

With placement's estimate of the wires, only two select paths into the
banks fail in either run after the tree's repair (-7.7 and -8.7 ps): the
bank paths that fail there start at the port bus registers. In run
top-9e2 the select paths became the worst only once routed, so the
copies are judged on the routed database. The copies' data inputs, four
loads where there was one, lose 30 ps after the tree's repair, and the
global route ends level with run top-9g's. Its detailed route was started
to read the routed figures, at six threads beside run top-9g's sign-off
run and a CI trial; 32 minutes in it had passed only the first tenth of
its first iteration (run top-9g's took three minutes for that tenth at
eight threads alone), and it was stopped. The global route's database is
kept, and the routed figures of the copies are not yet read.

17 Run top-9g to its final database
===================================

Run top-9g's eco stage ran again by make on commit 6adbd00, from the
routed database of section 14. Its eco round's detailed route stopped
twice on DRT-1231 (no access point), at ``g_column[0].u_column.bus[544]/SI``
and then at ``u_hint_queue.entry_q[494]/SI``, nets that no repair touched;
each time the step took that net's wires off and routed again, and the
third attempt ended clean (about three hours for the three attempts).
Fill, final and GDS then ran by make.

=============================================  ==============  ==============
Figure (functional mode, SS)                   Run top-9e2     Run top-9g
=============================================  ==============  ==============
Routed, before the eco round                   -123.9 ps       -73.2 ps
Eco round routed (flow, extraction)            -52.9 ps        -15.3 ps
TNS, same                                      -910.6 ps       -100.1 ps
Threshold swaps                                223 cells       129 cells
After the swaps (flow, same extraction)        -27.0 ps        -12.5 ps
TNS, same                                      -180.8 ps       -28.8 ps
Hold (flow, FF)                                +10.7 ps        +10.7 ps
Cells (no fill or taps), SL share              33,466, 8.4%    33,359, 10.0%
=============================================  ==============  ==============

The flow's final report has five endpoints under zero:
``u_bank3/req_set[0]`` (-12.5 ps, from ``g_column[3].u_column.select[3]``,
itself L, through a BUFx3 and a BUFx6f to 74 loads, an OAI21x1 of
107.6 ps into its output wire and three buffers to the pin, whose setup
in the bank's view is 158.3 ps at the 192.5 ps slew that it arrives
with), and four inputs into the ports' held and ready registers (-5.3 to
-2.0 ps, from ``sh1_req_addr[6]`` and ``tr1_req_addr[6]``): the input
budget of 425 ps counts from the mean clock arrival of the top's
registers, and these registers sit on the register branch of column 0,
whose clock comes about 70 ps before that mean (499.7 against 568.7 ps
in this report).

Threshold swaps on trial (commit 807694a, ``ECO_VT_TRIAL``): the
threshold step skips a cell whose hold is under twice the eco's hold
margin of 10 ps; the trial step swaps such cells on paths that still
miss, reads the extraction again, and swaps back those whose hold then
reads under 10 ps. Run outside make on run top-9g's routed round, it
swapped the held registers of ports 0 and 2 (hold unchanged at +10.7 ps)
and took TNS from -28.8 to -22.7 ps; the worst path stayed at -12.5 ps,
since its select register's data input has too little hold for the SL
flavour. Run top-9g's final database does not have these two swaps.

Flat timing of run top-9g's final netlist and extraction with the bank of
run bank-10 (``make flat-timing``):

=============================================  ==============  ==============
Flat                                           Run top-9e2     Run top-9g
=============================================  ==============  ==============
Setup, SS, functional mode                     -39.5 ps        -32.2 ps
TNS, same                                      -741.4 ps       -280.4 ps
Hold, SS and FF, both modes                    +15.6, +7.8 ps  +18.7, +7.8 ps
Insertion delay and skew, SS                   625.5, 74.7 ps  579.4, 77.8 ps
Insertion delay and skew, FF                   447.7, 56.8 ps  406.7, 51.7 ps
Bank clock pins, SS                            395.2-408.1 ps  346.0-360.1 ps
=============================================  ==============  ==============

Flat, the worst path is ``g_column[3].u_column.select[3]`` to the tag
macro's address in ``u_bank3`` (``g_way[1].u_tag.u_macro/addr_in[0]``), the
same select path as the hierarchical one. Insertion delay and skew are
within their limits at both corners: the flat timing's own limits pass
for the first time, and setup is the one flat miss left.

``top_final_9g.png`` (flow/picture.py at 500 pixels, run by hand on run
top-9g's ``6_final.odb``: banks in light blue, cell density in grey,
orange for the tool's clock buffers and the clock gates) shows the final
top.

18 Sign-off run top.9g
======================

``signoff run signoff/rpc_top.toml --only`` with every check but the
RTL-only ones (design, bench, coverage, mutants, unchanged since run
top.9e2 and run by CI) and drc (about two and a half hours at the top,
left out until the rest passes), at five jobs, in run top-9g's checkout
at commit 6adbd00 (``build/signoff/top.9g``):

=============================================  ==============  ==============
Figure                                         top.9e2         top.9g
=============================================  ==============  ==============
Setup, func, SS                                -27.0 ps        -12.5 ps
Endpoints under zero, TNS                      14, -179.3 ps   5, -29.3 ps
Hold and removal, every mode and corner        met             met
Slew pins over 320 ps, SS / TT / FF            16 / 14 / 20    35 / 38 / 53
Worst slew, SS                                 483.2 ps        380.5 ps
Nets with slew misses, SS and FF               (not read)      2 and 3
gatesim                                        24 of 24        24 of 24
ir, lvs, routing, grid, clocks                 pass            pass
Verdict                                        (drc not        PARTIAL: 20
                                               ended)          passed, open
                                                               slack and
                                                               electrical
=============================================  ==============  ==============

The run's own figures: hold slack +10.7 ps, 20,111 timed endpoints,
power 373.16 mW, wire length 1,604,500 um; ``routing`` notes that nets
with a non-default rule were held to the LEF's spacing.

Slew now misses on four nets only. At SS 34 of the 35 pins are loads of
``net28457``, a BUFx24 at (241.7, 173.3) um with 49 AO32 and AND3 loads
of the response OR stage at x = 210 to 230 um, whose wire spans 40 um
north to south, and the 35th is an INVx1 at (184.6, 338.6) um that a
BUFx8 drives from 130 um south (``net28224``); at FF also ``net38018``
and ``net38021``, BUFx16f nets of the select trees with 48 and 71
multiplexer loads next to bank 1's pins.
The eco round sizes such drivers only (its repeaters are off, section
12), and each is already at the largest size, so a split of each net is
the fix; the select copies of run top-9i cut the last two.
