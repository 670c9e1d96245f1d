.. ===========================================================================
.. top_route.rst : clock tree, repair and routing of the top (run top-5)
.. ===========================================================================

==============================================
Run top-5: Clock Tree, Repair and Global Route
==============================================

1 What ran
==========

The placed database of run top-5 was taken through ``make top-cts``,
``top-repair`` and ``top-groute`` on the views of routed run bank-7 (copied
aside). The stages from the clock tree on read the functional SDC with the
scan ports of the ring's chain on ``ring_clk`` and the scan inputs held still.
Placement had used the SDC before that change, which differs only in the
scan ports' budgets, and was kept.

2 Clock tree
============

The stock tree of the top's registers, with the bank clock gates on it,
reached a mean latency of 712 ps at SS: the builder delays every register to
match the banks' own insertion delay behind their gates. The gates are now
taken off the clock before the tree and fed from the trunk afterwards. The
shared tree script also stopped on the ring's registers, whose arrival has
no ``clk`` entry, and now leaves them out of its means.

The first tree left 284 clock pins over the 60 ps slew limit at SS (177 ps
worst), because some leaf nets spread over 70 to 180 um and some leaf
buffers stood 60 um from their sinks. Cutting wide leaves into parts of at
most 40 um, each part's buffer in the middle of its sinks, and sizing up the
buffers ahead of them left no clock pin over the limit at any corner. Putting
the router's repeaters on the long clock nets as well raised the mean to
747 ps and was not kept.

The tree is given in the following table, from ``reports/cts_clocks_*``.

==========================  ==========  ==========  ==========
Figure                      SS          TT          FF
==========================  ==========  ==========  ==========
Top registers, mean         657.0 ps    530.3 ps    463.9 ps
Top register skew           214.9 ps    184.5 ps    169.7 ps
Clock pins over 60 ps       0 of 2,884  0 of 2,884  0 of 2,884
==========================  ==========  ==========  ==========

At SS the banks' registers are at 663.4 ps (their clock pins at 489.5 ps and
the bank's own 173.9 ps), 6.6 ps after the top's mean.

3 Repair
========

After the tree, with sign-off's case analysis and placement parasitics, 164
endpoints fail by up to 81.8 ps (TNS -3,534.9 ps), and hold is -5.1 ps at
FF. The failing paths are stage A from the request pins into the port,
arbiter and column select registers (-82 to -41 ps), and the AXI4 inputs
into the fill registers (-75 ps). Both start from input delays counted from
the late arrival at the register nearest the mean and end at registers whose
early arrival is 60 to 100 ps sooner: the tree's skew and the 5% derates on
650 ps of latency take what placement had left.

::

       slack cells  launch buffers   logic  startpoint -> endpoint
       -81.8    19  1176.6   202.3   262.1  tr1_req_addr[7] -> u_port1.held/D
       -74.8     5  1251.6   126.9   169.3  m_axi_rvalid -> fill_valid[3]/D
       -71.8    14  1176.6   146.3   237.4  tr0_req_addr[6] -> u_arbiter.g_bank[6].u_pick.ahead[9]/D

4 Global route
==============

With a quarter of every layer's tracks held back, the global route did not
converge: the flow's run had done 15 of its 50 extra iterations after 40
minutes, and a run with two iterations ended with an overflow of 172,805,
84,672 of it on M2 and 45,189 on M4. Nearly all of it (61,058 of the 63,948
listed) lies in gcells over banks 1, 2, 5 and 6 next to the spine, where the
banks leave no horizontal track: the spine is short of horizontal tracks over
columns 1 and 2, and the router detours into the banks. Those columns carry
the four request buses, the four response buses, the write-back data of the
banks to their west on its way to the AXI4 master and the broadcast fill
data, about 2,900 wires, against about 2,400 tracks of the 54 um spine with a
quarter held back.

With no track held back the global route converged after 11 extra
iterations, in 3 min 40 s, with no overflow; M2 carries the most at 35% of
its tracks. The repair that follows then put 105 repeaters on long nets,
26 of them over banks, more than the legalizer's default 27 um from a row,
and detailed placement stopped (DPL-0036). The top's own global route
script lets the legalizer move cells up to 80 um vertically.

With that script the stage finished: no overflow, 105 repeaters, setup repair
on the global route's parasitics and 1,213 hold buffers. With sign-off's case
analysis the global route gives the figures below, against the repaired tree
on placement parasitics.

==========================  ==============  ==============
Item                        After repair    Global route
==========================  ==============  ==============
WNS at SS                   -81.8 ps        -97.6 ps
TNS at SS                   -3,534.9 ps     -3,974.2 ps
Failing endpoints           164             156
Hold at FF                  -5.1 ps         -29.2 ps
Overflow                    not routed      0
==========================  ==============  ==============

The worst paths are still stage A, now joined by the scan input of bank 7's
second chain and by stage S into bank 3:

::

       slack cells  launch buffers   logic  startpoint -> endpoint
       -97.6    16  1233.1   297.7   234.0  sh1_req_addr[8] -> u_port1.held/D
       -92.0     6  1233.1    89.7   152.6  tr1_req_valid -> _30004_/ENA
       -83.2     9   808.1   308.9   404.3  scan_in[15] -> u_bank7/scan_in[1]
       -68.1     8   953.9   161.1   407.1  g_column[3].u_column.select[3]/QN -> u_bank3/req_wdata[76]

5 Detailed route
================

The detailed router, with its 64 iterations, had 44,842 violations halfway
through its first iteration after 13 minutes, on a machine shared with other
runs. It could not have ended in the time left, so it was stopped and started
again with ``ROUTE_ITERATIONS=1`` on the command line (the setting stays at
64), which runs iterations 0 and 1. The first iteration ended after 37
minutes with 72,227 violations:

::

    [INFO DRT-0199]   Number of violations = 72227.
    [INFO DRT-0267] cpu time = 03:26:31, elapsed time = 00:36:35

The violations follow from the full spine: with no track held back the
detailed router has no room to spread the buses over columns 1 and 2.

6 Not done
==========

At the time of this record the second iteration was still running, and the
fill, final, GDS stages and the sign-off run of the routed top had not been
made. Its timing is known only from the global route's parasitics, hold
there is still 29.2 ps short at FF, and the insertion delay (657 ps at SS)
is over the 595 ps limit.

The next run should make room in the spine, by a taller spine or by merging
the write-back data of each bank column on the spine as the response buses
are merged, before any more routing is tried. A placement with an 80 um spine
(die 708.8 x 349.6 um, 2.03:1) was tried alongside: it placed with a worst
slack of -5.3 ps at SS with ideal clocks, and its global route with no track
held back needed 8 extra iterations, against 11, with M2 at 34% and M6 at 8%
of their tracks. It was stopped in its repair, to leave the machine to the
detailed route.
