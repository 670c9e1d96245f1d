.. ===========================================================================
.. top_route_7.rst : the top on the routed bank-10, clock wires on M6 (run top-7)
.. ===========================================================================

================================================
Run top-7: Clock Wires on M6 and Delay Cells
================================================

1 What ran
==========

The top was placed again from its floorplan on the views of the signed-off
run bank-10, whose outline (152.024 x 132.542 um) is 29 nm narrower and
25 nm lower than that of run bank-8, so the die is now 708.096 x 350.084 um.
Placement gave a worst setup slack of -0.9 ps at SS with ideal clocks, from
``sh0_req_addr[6]`` to ``slot_grant[7]``.

Three changes to the flow ran for the first time:

* The trunk's non-default rule has double spacing and normal width. The
  kit's deck bars M4 and M5 wires whose width is an even multiple of the
  minimum (M4.W.3, M5.W.3) and wants each via exactly as wide as its wire,
  so the double-width trunk of run top-6 could not pass DRC. Its 18 Rect
  Only markers were the router's view of the same conflict.
* Clock nets are routed on M6 and M7 and estimated as M6, where a wire of
  minimum width has 11.9 ohm/um, against 19.3 ohm/um on M5.
* Hold repair may use the kit's delay cells (HB1xp67 to HB4xp67), which the
  platform's xp pattern bars elsewhere.

The tree was built in trial build folders on the same placement, each
timed by the flow's clock report (placement parasitics). The last trial
became the run.

2 Clock tree
============

The trials are compared in the following table. The bank clock pins are
given before the delay buffers are added and after, and the register
figures are those of the top's own registers after the delay buffers.

==================================  =================  =================  =================
Trial                               Bank pins, before  Bank pins, after   Top registers
==================================  =================  =================  =================
Run top-6, M5, double width         356 to 363 ps      346 to 352 ps      518.6 to 548.4 ps
M5, normal width, 130 um steps      493 to 610 ps      685 to 754 ps      861.2 to 939.0 ps
M5, normal width, 100 um steps      447 to 559 ps      588 to 744 ps      761.3 to 921.6 ps
M6, 130 um steps                    367 to 376 ps      369 to 386 ps      545.8 to 578.7 ps
M6, BUFx24 trunk                    401 to 410 ps      401 to 419 ps      578.5 to 612.6 ps
M6, fine buffers rounded down       367 to 376 ps      366 to 376 ps      536.1 to 563.2 ps
==================================  =================  =================  =================

At normal width on M5 each trunk stage lost about 20 ps, and the balancing
could not undo the spread between the bank columns. On M6 the trunk is as
fast as the double-width M5 trunk had been. In the first M6 trial the
balancing gave three banks that were 9 ps early one fine delay buffer each,
which made them 10 ps late. Since the latest bank pin plus the bank's own
greatest latency (216.1 ps at SS) sets the flat insertion delay, the count
of fine buffers is now rounded down, and no branch ends later than the
latest. The run's tree has a register skew of 27.2 ps at SS, no tree pin
over 60 ps, and 264 delay buffers. Its latest bank pin (376 ps) and the
bank's 216.1 ps estimate a flat insertion delay of 592 ps, within 595 ps
but with little margin.

3 Repair and global route
=========================

Hold repair after the tree inserted 2,849 delay cells (all HB4xp67) for the
2,687 endpoints that missed hold at FF, against 6,120 buffers in run top-6.
The top had 32,776 cells after repair and 32,990 after global route, within
the ceiling of 34,000 (36,636 in run top-6).

The first repair on global-route parasitics failed in the placer
(DPL-0036): repair_design legalizes the repeaters that it puts on long nets
over a bank with the placer's default reach of about 27 um. The stage now
legalizes them with the route's reach (100 um by 80 um) and repairs again,
which inserted 6 buffers on 8 nets. The global route converged without
overflow after 9 extra iterations:

::

    Layer    Resource    Demand   Usage (%)   Overflow
    M2        2624726   1023634      39.00%          0
    M4        2397544    761586      31.77%          0
    M6        1778644    337213      18.96%          0
    M7        1600547      8009       0.50%          0

With the functional SDC as given (scan_en and test_mode held at 0), on the
global route's parasitics in a session of their own, setup WNS is -195.5 ps
and TNS -10,878.3 ps at SS, and hold -0.5 ps at FF. The worst paths run
from ``scan_in[18]`` (100 ps after the clock in functional mode) to the
first flop of its chain, ``fill_data[0]``, and through the long nets over
the banks from the reset pin to the AXI4 master's reset synchronizer
(-72.5 ps against its maximum delay). On those paths a BUFx12f repeater took
166 ps to 206 ps from its input to the next repeater's input. The layers of
those nets were not inspected.

The bank level assigns its tenth of least-slack nets to layers by
resistance (``ROUTE_CRITICAL_NETS``), and the top's global route did not.
A second global route of the same repaired tree with that setting (build
folder ``rpc_top_c``) gave the following figures with the test pins free,
the flow's own measure.

=======================================  ===============  ===============
Item                                     Run top-7        With 10% by R
=======================================  ===============  ===============
Setup WNS, first global route            -402.0 ps        -74.4 ps
Setup TNS, first global route            -34,333.8 ps     -1,647.8 ps
Setup WNS after repair                   -472.6 ps        -74.4 ps
Setup TNS after repair                   -24,209.9 ps     -786.2 ps
Hold after repair                        +15.0 ps         +10.8 ps
Hold buffers of the stage                103              121
=======================================  ===============  ===============

The setting is committed for the next run of the top. Run top-7 itself was
routed on the global route without it.

4 Detailed route
================

The detailed route ran on eight threads and ended with no violation after
its seventh iteration, in 68.6 minutes with a peak of 17.8 GB. Without the
double-width trunk, no Rect Only marker remained.

=========  ==========  ==========
Iteration  Violations  Elapsed
=========  ==========  ==========
0          19,666      17 min 43 s
1          4,684       26 min 32 s
2          3,677       11 min 38 s
3          151         6 min 53 s
4          15          1 min 49 s
5, 6       8           about 30 s each
7          0           3 min 3 s
=========  ==========  ==========

The total wire length is 1,618,792 um.

5 Final database
================

The stages after the route (fill, final, GDS) ran on the detailed route,
without the top's eco stage. That stage, a copy of the bank's threshold
swaps on the extracted wires, first stopped with a segmentation fault in
OpenSTA (``get_property`` on a failing path end) and, with that step left
out, stopped at its own guard, which found hold delay cells whose footprint
had changed after its slew step. It is switched off (``ECO_ROUTED`` 0)
until that is understood. Its swaps had taken the flow's TNS from
-11,469.8 ps to -4,653.8 ps.

The flow's clock report on the extracted top gives the following figures.

==============================  ============  ============
Item                            SS            TT
==============================  ============  ============
Register latency                503.2-566.0   401.4-462.4
Register skew                   62.8 ps       61.0 ps
Clock pins over 60 ps slew      160           79
Worst clock pin slew            106.5 ps      102.2 ps
==============================  ============  ============

The slow clock pins are the leaves of ``u_hint_queue``, whose leaf nets now
run on M6 and M7 and were estimated at placement well within the limit.

.. image:: top_final_7.png

The picture shows the final database, clock cells in orange.

6 Sign-off
==========

The whole sign-off run of the final database (``build/signoff/top.7a``,
started from the configuration of commit 1c0172c) gave the following
results.

==============  =======  =====================================================
Check           Result   Figure or cause
==============  =======  =====================================================
lock, size      pass
design, bench   pass     16 of 16 bench items
equiv, rtl      pass     compared with scan_en and test_mode at 0
coverage        pass
mutants         pass
gatesim         pass     24 of 24 runs; the stale pending row failed the check
structure       fail     12 constant address bits and 16 unread request
                         address bits were not listed
placement       pass
grid, macros    pass
routing         pass     the stale pending row failed the check
lvs             pass     traced to the cells' pins, no device extracted
power           pass     the banks drew no power (no ``macro_mw``)
ir              fail     VDD 2.80%, VSS 3.73% against 1.6%
crossings       fail     no [[crossing]] entry was listed
electrical      fail     167 pins over the 320 ps slew limit at SS
slack           open     setup -111.7 ps (func, SS), hold -243.8 ps (shift, SS)
clocks          open     79 clock pins over 60 ps at TT
sdc, corners    pass
==============  =======  =====================================================

The structure and crossings lists were written after the run, and each
check then passed in a run of its own on the same database
(``build/signoff/top.7a_structure``, and ``crossings`` from commit 16fa464).
The crossings list has one entry taken on its reason alone: the
sequencer's BIST bank register is loaded from the ring command at every
drain, also at a drain started by ``pwr_off_req``, when the command may be
changing. Its value is read only while BIST runs, and a later start loads it
again, so a metastable capture does no harm, but a load only on a taken
start would remove the crossing.

Both drop maxima lie in rows of the spine next to a bank edge. The run
gave the banks no power, so VDD_BANK read no drop. With each bank drawing
its 44.8 mW of run bank-10 (``macro_mw``, committed after the run), a run of
power and ir alone on the same database (``build/signoff/top.7a_ir``) reads
VDD 2.80%, VSS 3.86% and VDD_BANK 3.18%, all against the top's share of
1.6%. The tool takes each bank's current at one point, and reads the
following voltages there.

=========  ==========  =========
Bank       VDD_BANK    Drop
=========  ==========  =========
u_bank0    0.6807 V    2.76%
u_bank1    0.6782 V    3.11%
u_bank2    0.6791 V    2.99%
u_bank3    0.6823 V    2.53%
u_bank4    0.6801 V    2.85%
u_bank5    0.6778 V    3.18%
u_bank6    0.6786 V    3.06%
u_bank7    0.6816 V    2.63%
=========  ==========  =========

.. image:: top7_ir_vdd.png

The map shows the drop on VDD at the cells' pins, from blue to red at 4%. The shift
mode's hold misses run between the ring_clk and clk trees, which the flow
times as separate clocks, while shift mode clocks both from ``scan_clk``.

7 Flat timing and own checks
============================

Flat timing of the final netlists and extractions of both levels
(``build/flat_t7a``) gives an insertion delay of 585.3 ps and a skew of
92.3 ps at SS, and 417.1 ps and 70.7 ps at FF, within 595 ps and 100 ps.
The bank clock pins lie at 337 to 368 ps at SS. Flat setup is -199.2 ps at
SS, from ``scan_in[7]`` into ``u_bank3/e_id_q[0]/SI`` in functional mode,
and hold is -6.4 ps (func, FF) and -18.2 ps (shift, FF).

The own checks on the final netlists (``build/checks_t7a``) pass: scan
shift through the bank's 2 and the top's 20 chains, the four-state power
cycle, MBIST from the ring on all eight banks, the SLVT share (7.6% top,
18.7% bank), the cell counts (32,982 top cells against 34,000) and
utilization (68.6% top).

8 Open
======

* Setup and slew on the long repeated nets, with the global route's layer
  assignment by resistance (committed for the next run).
* Hold in shift mode between the ring_clk and clk trees, which needs a
  repair session with the shift SDC.
* Clock pin slew on the routed leaf nets.
* IR drop in the spine's rows next to the banks, and the banks' power in
  the top's power and drop.
* The eco stage's footprint guard.

9 Second route with layer assignment by resistance (run top-7c)
===============================================================

The second global route of section 3 (build folder ``rpc_top_c``, commit
691c4b4, a tenth of the nets assigned to layers by resistance) was taken
through the detailed route, fill, final and GDS stages on six threads,
beside the sign-off run of run top-7. The detailed route ended with no
violation after its seventh iteration, in 98 minutes with a peak of
16.8 GB:

=========  ==========
Iteration  Violations
=========  ==========
0          21,782
1          4,091
2          3,165
3          103
4          5
5, 6       4
7          0
=========  ==========

The two final databases compare as follows, on the flow's own figures (test
pins free, extracted parasitics) and the flat timing of both levels.

=======================================  ===============  ===============
Item                                     Run top-7        Run top-7c
=======================================  ===============  ===============
Setup WNS, flow, SS                      -111.7 ps        -59.6 ps
Setup TNS, flow, SS                      -8,038.7 ps      -2,293.4 ps
Hold, flow, FF                           -5.6 ps          +5.6 ps
Register skew at SS                      62.8 ps          47.0 ps
Clock pins over 60 ps at TT              79               71
Worst clock pin slew at TT               102.2 ps         85.4 ps
Cells                                    32,982           32,937
Flat insertion delay, SS                 585.3 ps         590.9 ps
Flat skew, SS                            92.3 ps          82.3 ps
Flat setup, func, SS                     -199.2 ps        -141.0 ps
Flat hold, worst of both modes, FF       -18.2 ps         -1.7 ps
=======================================  ===============  ===============

Flat timing of run top-7c is in ``build/flat_t7c``. Its worst setup path
runs from the column 0 spine register ``bus[628]`` into bank 7's encoder
register ``data[28]``, and its only hold miss is in shift mode, from
``m_axi_bresp[1]`` to ``axi_write_error``.

10 Sign-off of run top-7c
=========================

The whole sign-off run of run top-7c (``build/signoff/top.7c``, from the
configuration of commit 6d21824, with the crossings and structure lists and
the banks' power) gave the following results for the checks that differ
from run top-7.

==============  =======  =====================================================
Check           Result   Figure or cause
==============  =======  =====================================================
structure       pass     the listed constant and unread ports
crossings       pass     1,173 crossings under 12 entries
gatesim         pass     24 of 24 runs
electrical      open     85 pins over the 320 ps slew limit at SS
slack           open     setup -59.6 ps (func, SS) from ``u_bank3/rsp_valid``
                         to a clock gate's enable, output setup -47.4 ps;
                         functional hold met; hold -240.8 ps (shift, SS)
clocks          open     71 clock pins over 60 ps at TT, 80.3 ps the worst
ir              open     VDD 2.94%, VSS 3.94%, VDD_BANK 3.18% against 1.6%
drc             pass     512 windows
==============  =======  =====================================================

The run ends in SIGNOFF OPEN: 25 checks pass, and ir, slack, clocks,
electrical and record are open, each under its row of the pending list.
The record check is open because no passing run of the top has been
recorded.

The own checks on its final netlists (``build/checks_t7c``) pass as for
run top-7, with 32,929 top cells and an SLVT share of 7.0%.
