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
within 8 ps of the core's target, since in shift mode one scan clock enters
at both pins: 10 buffers for 256 ps.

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
