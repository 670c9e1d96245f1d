.. ===========================================================================
.. bank_cts.rst : trial clock trees of the placed bank
.. ===========================================================================

======================================
Runs bank-4 and bank-5: The Bank Tree
======================================

1 What ran
==========

``flow/cts.tcl`` on the placed and stitched bank of run bank-3 (21,034 cells
from synthesis, 4,451 flops, 111 clock gates, 12 macros), then
``flow/clocks.tcl`` at SS, TT and FF, one corner a session, with the
placement estimate of the wires. Clock wires are estimated on M5
(``set_wire_rc -clock -layer M5``) and routed on M4 to M6. The SRAM clock
pins are taken off the clock net before the tree is built, so that the
builder sees only registers and clock gates. The budget of the plan is 190 ps
at SS from the bank's clock pin to its registers.

Latencies are those that sign-off's port budgets use: the midpoint of early
and late arrival at each register's clock pin. The driving cell that the SDC
puts on ``clk`` (BUFx2, standing in for the top's bank clock gate) belongs to
the top's trunk, so the bank's figure is counted from the arrival at the
loads of the clock pin.

2 Run bank-4: builder defaults
==============================

The first tree used the builder's own choice of sink buffer (BUFx8) and the
synthesized ICGx1 LVT gates, and each SRAM clock pin was joined to the nearest
leaf net of the ungated registers. At SS the registers were reached between
214 and 298 ps, 243 ps on the mean, of which about 45 ps was the port's
driver into two loads 30 um apart. Clock pin slew reached 154 ps:

::

    Worst slews (ps)
        153.7  u_bist.phase_q/CLK
        152.6  u_bist.element_q[1]/CLK
        151.3  g_way[1].u_check.u_macro/clk

Three causes were found in the paths:

* The builder puts the clock gates on one tree and the 546 ungated registers
  on another, and delays the second by its estimate of the gated branches.
  The estimate ran long: eight delay buffers (120 ps) put the ungated
  registers 40 ps after the gated ones.
* Every gated branch starts with an ICGx1 LVT (30 to 37 ps into one buffer).
* A macro clock pin on a register leaf added up to 25 fF and 47 um of wire
  to that leaf, which is where the worst slews were.

3 Run bank-5: the bank's tree
=============================

The tree was rebuilt with these changes, each measured alone first:

* Clock gates are ICGx2 SLVT, and the leaves BUFx12f SLVT.
* The delay chain ahead of the ungated registers is cut back, last buffer
  first, while those registers stay later than the gated ones by more than
  8 ps (half a delay buffer). One buffer came out.
* Each macro gets its own copy of the nearest ungated leaf buffer, fed from
  that leaf's input and placed beside it; a macro more than 25 um away gets a
  second copy halfway.
* The root buffers are placed at the clock pin, which halved the port's
  delay into the tree.
* A clock buffer is sized up (BUFx12f, BUFx16f, BUFx24) while any of its
  loads sees more than 60 ps at SS.

The builder's option ``-no_insertion_delay`` was also tried. It brought the
ungated registers to 121 ps but left the gated ones at 200 to 244 ps, 122 ps
of skew, so it was not kept. Larger leaf clusters (24 and 30 sinks) and
``-delay_buffer_derate`` changed the figures by less than 3 ps.

4 Figures
=========

The figures at SS are given in the following table. The last column is the
same tree on the bank RTL with injection kinds 4 to 7 (21,702 cells, 112
clock gates), as the flow builds it for run bank-7.

==============================  ===========  ===========  ===========
Item                            bank-4       bank-5       current RTL
==============================  ===========  ===========  ===========
Registers                       4,451        4,451        4,491
Arrival at the clock pin        about 45 ps  15.9 ps      16.3 ps
Mean latency from the pin       about 198    185.5 ps     175.5 ps
Latest register from the pin    about 253    218.5 ps     205.7 ps
Register skew                   83.7 ps      61.2 ps      49.9 ps
Macro clock pins from the pin   about 231    195 to 230   182 to 214
                                to 285
Worst register clock pin slew   153.7 ps     under 60     under 60
Clock pins over 60 ps           130          0            0
==============================  ===========  ===========  ===========

At TT the last tree reaches the registers at 137 ps on the mean from the pin
with 38 ps of skew, and at FF at 117 ps with 31 ps. No clock pin of a
register or macro, and no input of a tree buffer, is over 60 ps at any of
the three corners.

The mean insertion delay inside the bank, 175.5 ps at SS, is within the
190 ps budget. The latest register is 16 ps past it, so the skew across top
and banks must carry the bank's own 50 ps. The macros are clocked up to
38 ps after the registers' mean, which gives their read paths that much
less and their address and data inputs that much more.

The tree of the current RTL is shown below: macros in blue, clock buffers and
clock gates in orange.

.. image:: bank_cts.png

5 Not checked
=============

These latencies rest on the placement estimate of the wires and on the
typical-only fakeram views. The routed and extracted figures are in the record
of the routed bank. Hold and setup were not judged on the trial trees.
