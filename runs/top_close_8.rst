.. ===========================================================================
.. top_close_8.rst : closure runs of the top after run top-7c (runs top-8)
.. ===========================================================================

======================================
Runs top-8: Closure of the Top
======================================

1 Starting point
================

The whole sign-off run of run top-7c (``build/signoff/top.7c``) ended in
SIGNOFF OPEN with five misses. The causes below were read from its reports
and from the final database of that run before anything was changed.

====================  ===============================  ==================================================
Check                 Figure in run top-7c             Cause found
====================  ===============================  ==================================================
slack, setup          -59.6 ps at SS, 127 endpoints    a clock gate's enable from ``u_bank3/rsp_valid``
                                                       through three weak repeaters (BUFx5, BUFx5, BUFx3
                                                       on 30 to 34 fF), 250 ps for 300 um
slack, shift hold     -240.8 ps at SS                  ring tree 300 ps early against the core's
                                                       registers; the flow never saw these paths (see 3)
electrical            85 pins over 320 ps, 562 ps      long nets partly on M2 (46 ohm/um): a BUFx16f
                                                       driving 115 um of M7, 74 um of M2 and 67 um of M4
clocks                71 pins over 60 ps at TT         a leaf buffer driving 34 registers over 33 x 19 um
                                                       on M6 and M7: 32 ps at the buffer, 74 ps at the
                                                       farthest pin
flat setup            -141.0 ps                        the same long nets: 551 ps of slew at the pin of
                                                       ``u_bank7``, outside the range of the bank's timing
                                                       model, which read -39.0 ps for the same path
====================  ===============================  ==================================================

The flat setup miss thus came from the top's wire, not from the bank's
request budget. A register at the bank's request pins was not added.

2 Clock tree trials
===================

The tree was changed for the leaves' slew and the ring's balance, and each
change was measured at the tree's own report (placement parasitics, SS)
before the run went on. The latest bank clock pin plus the bank's own
latest register (216.1 ps at SS) sets the flat insertion delay, which was
590.9 ps in run top-7c against 595 ps, so the bank pins must not move later.

==========================================  ==============  ===========  ==============================
Trial                                       Bank pins       Target       Result
==========================================  ==============  ===========  ==============================
Run top-7c                                  367 to 376 ps   556.0 ps
45 ps on every clock buffer                 463 to 504 ps   684.1 ps     trunk split 15 times, stopped
45 ps on the builder's trees, 60 on trunk   384 to 394 ps   574.3 ps     trunk grown to BUFx24, stopped
45 ps only where a buffer drives registers  366 to 375 ps   555.0 ps     committed
==========================================  ==============  ===========  ==============================

The committed tree builds the buffers that drive registers to 45 ps, since
routed leaves read up to 25 ps more than placement estimated, and every
other buffer to 60 ps. A direct clock gate's registers get one leaf buffer
for each group of at most 20 along the longer side of their box. The ring
tree gets delay buffers at its root until its registers' mean at SS is
within 8 ps of the core's target, or no whole buffer fits, since in shift
mode one scan clock enters at both pins. In run top-8c that took 10
buffers for 256.1 ps and left the ring 10.2 ps early, and the shift-mode
hold after the tree read -110.3 ps before its repair and +15.0 ps after it
(placement parasitics).

Moving the response and AXI4 output registers beside their pins, which
was tried in the same run for the output setup miss, put 718 registers
about 230 um from the logic that feeds them. Placement then added 2,120
buffers on their inputs and the top reached 35,454 cells at global route,
over its ceiling of 34,000. That change was taken out again.

3 Shift-mode hold
=================

Sign-off's shift mode found -240.8 ps between the ring and core trees,
and the flow's own timing of the same SDC found -1.7 ps. With scan_en held
at 1, OpenSTA drops the rising arc of the kit's clock gates, because their
Liberty gives the falling arc under the condition ``(ENA) + (!ENA * SE)``
next to an unconditional rising arc. No register behind a gate then has a
clock, so its paths are not timed. Sign-off mends that arc. In a session
of the flow with scan_en freed, the path ``command[12]`` to
``ctl_inject_bit[1]/D`` read -240.78 ps, the figure of sign-off.

The flow now repairs hold in a session of its own on the shift SDC with
scan_en freed, after the functional repair, and flat timing reads the
kit's SEQ Liberty with that arc mended.

4 Repair on the routed run top-7c (run top-8a)
==============================================

The top's eco stage was rewritten as rounds of repair on the routed
database, each step in a session of its own: extraction, a functional
repair (repair_design with a 10% margin, setup, hold) with the global
router started incrementally so that it takes the wires off every changed
net, a hold repair on the shift SDC with scan_en freed, and a detailed
route of the changed nets. It ran once on the routed database of run top-7c
(build folder ``top_a``).

::

    functional mode before the round     worst slack max -59.6, pins over the slew limit 85
    Inserted 73 buffers in 82 nets (repair_design)
    shift mode before the repair         worst slack min -240.8
    Inserted 595 hold buffers (shift SDC)
    Number of violations = 9269 (detailed route, iteration 0), 0 after iteration 7

The detailed router worked over the whole die again and took about as long
as a first route, 75.6 minutes on six threads. Its first two attempts
were stopped by the kernel's out-of-memory killer while two other routes
ran. Sign-off on the result
(``build/signoff/top.a1``, slack, electrical and clocks) and flat timing
(mended Liberty) gave the following figures.

===============================  ===================  ===================
Item                             Run top-7c           Run top-8a
===============================  ===================  ===================
Setup, func SS                   -59.6 ps             -283.0 ps
Endpoints missing setup          127                  258
Hold, shift SS                   -240.8 ps            met
Slew, pins over 320 ps at SS     85 (worst 562 ps)    54 (worst 760 ps)
Flat insertion and skew, SS      590.9 ps, 82.3 ps    591.9 ps, 82.2 ps
Flat hold, shift FF              -1.7 ps (unmended)   -11.2 ps
===============================  ===================  ===================

The shift-mode step closed shift hold with delay cells on the ring-to-core
paths, and the functional mode bounds the same paths to one clock period
(``u_core_link.command_start`` to ``ctl_walk[7]/D``), which it sees in no
session of its own. The slew figures show that the rerouted long nets came
out no better. The stage is therefore not used (``ECO_ROUTED`` 0), and the
shift-mode skew is taken out in the tree instead (section 2).

5 Committed flow, old grid (run top-8c)
=======================================

Run top-8c ran the flow of commit 79445cc from the floorplan to GDS on the
views of run bank-10, with the supply grid of run top-7c (build folder
``top_c``). The global route converged without overflow. Repair at global
route inserted 53 buffers in 46 nets with its 20% slew margin and 84 hold
buffers, and the detailed route ended with no violation after its seventh
iteration in 74.9 minutes on eight threads. The top has 33,915 cells, 3,025
of them hold delay cells, against its ceiling of 34,000, and 6.6% SLVT.

The flow's own figures on the final database, with the SDC as sign-off
reads it, compare with run top-7c as follows.

==================================  ===================  ===================
Item                                Run top-7c           Run top-8c
==================================  ===================  ===================
Setup WNS, func SS                  -59.6 ps (sign-off)  -74.4 ps
Setup TNS, func SS                  -1,925.0 ps          -3,926.2 ps
Hold, func FF                       met                  +1.0 ps
Pins over 320 ps slew, SS           85, worst 562 ps     44, worst 388.5 ps
Clock pins over 60 ps, SS and TT    71 at TT             0 (worst 59.0 ps at
                                                         SS, on the trunk)
Register skew, SS                   47.0 ps              54.5 ps
Flat insertion and skew, SS         590.9 ps, 82.3 ps    582.6 ps, 77.7 ps
Flat insertion and skew, FF         420.2 ps, 59.7 ps    413.0 ps, 63.1 ps
Flat setup, func SS                 -141.0 ps            -106.5 ps
Flat hold, func FF                  +5.9 ps              +3.6 ps
Flat hold, shift SS (mended)        not measured         -49.0 ps
==================================  ===================  ===================

The worst setup paths now start at the request ports (``tr1_req_addr[8]``
to ``u_port1.held``) and in the spine columns, and the worst flat path runs
from ``g_column[3].u_column.select[4]`` into ``u_bank7``'s encoder. The flat
shift-mode hold miss is the removal check of the ring's reset synchronizer
(``ring_rst_n`` to ``u_ring_reset.stage2_q/RESETN``), whose clock the ring
tree's new delay buffers made 256 ps later than before, while the reset
input counts from the scan clock's mean arrival. The flow's hold repair
does not treat removal checks.

Sign-off of run top-8c is the release run ``build/signoff/top.rel8c`` on
the configuration of commit 79445cc. The checks that had ended at the close
of this work gave the following results (29 of its checks).

==============  =======  =====================================================
Check           Result   Figure or cause
==============  =======  =====================================================
lock, size      pass     33,915 cells of 34,000
design, bench   pass     16 of 16 bench items
equiv, rtl      pass     compared with scan_en and test_mode at 0
structure       pass
coverage        pass
mutants         pass
gatesim         pass     24 of 24 runs
placement       pass
lvs, drc        pass
power, grid     pass
parasitics      pass
corners         pass
crossings       fail     967 unlisted paths, see below
slack           fail     setup -73.2 ps (func SS, ``tr0_req_addr[8]`` to
                         ``u_port1.held/D``, 194 endpoints, TNS -3.811 ns);
                         output setup -10.5 ps (``tr1_rsp_id[5]``); shift
                         mode: removal -40.4 to -49.6 ps and hold -10.6 ps at
                         FF, all from ``ring_rst_n``; functional hold met
electrical      fail     44 pins over 320 ps at SS (worst 388.5 ps), 27 at TT
                         and FF
ir              fail     VDD 2.50%, VSS 3.28%, VDD_BANK 3.18% on the old grid
clocks          pass     every clock pin within 60 ps; only the stale pending
                         row of run top-7c failed
sdc             pass
exceptions      pass
==============  =======  =====================================================

The crossings check failed because the BIST bank register's new entry had
replaced the snapshot word's entry by mistake. With the entry restored,
crossings passed (13 of 13, ``build/signoff/top.8c_cross``). The
shift-mode hold between the trees (-240.8 ps in run top-7c) is gone. What
remains in shift mode is the ring's reset input against a ring tree that is
now 256 ps later, which the flow's hold repair does not see as a removal
check.

6 New grid with the committed tree (run top-8c2)
================================================

Run top-8c2 is run top-8c with the supply grid of run top-8g (M5 every
5.4 um, two M7 sets, M8 and M9 at 1.92 um every 10 um, no bank halo). Its
first global route did not converge: after 49 extra iterations the router
took the non-default rule off a clock net and stopped::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: net41157
    [ERROR GRT-0183] Net net41159: heap underflow during 3D maze routing.

The grid's own run (run top-8g) had converged on the flow of commit
3fddf2c. The difference is the committed tree, whose leaf buffers and ring
delay buffers add clock nets, routed on M6 and M7 only, while the second M7
set takes 16.6% of M7. The congestion map of a global route allowed to
overflow on the same database was started to find the layer and place, and
had not ended at the close of this work. The grid is kept in the flow,
since it is the one change that meets the drop limit, and the top is not
routed with it yet.
