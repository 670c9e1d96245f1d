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

=========================================  ==============  ===========  ==============================
Trial                                      Bank pins       Target       Result
=========================================  ==============  ===========  ==============================
Run top-7c                                 367 to 376 ps   556.0 ps
45 ps on every clock buffer                463 to 504 ps   684.1 ps     trunk split 15 times, stopped
45 ps on the builder's trees, 60 on trunk  384 to 394 ps   574.3 ps     trunk grown to BUFx24, stopped
45 ps only where a buffer drives registers 366 to 375 ps   555.0 ps     committed
=========================================  ==============  ===========  ==============================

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
as a first route, 75.6 minutes on six threads (its first two attempts were stopped by the kernel's
out-of-memory killer while two other routes ran). Sign-off on the result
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
