.. ===========================================================================
.. top_place_1.rst : first top placements, port buffers and the arbiter path
.. ===========================================================================

==============================================
Runs top-1 and top-2: Edge Pins and Stage A
==============================================

1 What ran
==========

``make top-place`` on the top RTL, with the bank as a black box in synthesis
and as the abstract of placed run bank-3 in the floorplan: 19,020 cells from
synthesis, a die of 707.0 x 324.6 um with the eight banks in two rows.

2 Run top-1: port buffers without rows
======================================

Detailed placement stopped on 42 port buffers:

::

    [INFO DPL-0034] Detailed placement failed on the following 42 instances:
    [INFO DPL-0035]  output40447
    [INFO DPL-0035]  input39529
    [ERROR DPL-0036] Detailed placement failed.

The ring, power, clock and scan pins were spread over the whole north and
south edges, where the banks reach the core edge and leave no row within the
legalizer's reach of the pin. The fix puts those pins over the west strip
(``PIN_NORTH_SPAN`` and ``PIN_SOUTH_SPAN``), which also brings ``clk`` to
the southwest corner.

3 Run top-2: the arbiter in stage A
===================================

Placement finished, and setup misses by 398 ps. Every one of the 20 worst
endpoints is reached from a request input of port 0 through the arbiter:

::

       slack cells  launch buffers   logic  startpoint -> endpoint
      -397.9    21   425.0   216.0   648.7  sh0_req_addr[7] -> slot_grant_port[14]/D
      -394.0    21   425.0   235.8   624.9  sh0_req_addr[7] -> slot_grant[7]/D
      -391.9    25   425.0   289.6   564.1  sh0_req_addr[7] -> u_arbiter.wait_q[32]/D
      -371.4    27   425.0   325.8   512.6  sh0_req_addr[7] -> u_arbiter.wait_q[10]/D

The request leaves the shader 425 ps into the cycle, as its budget allows,
and in the same cycle the RTL decodes its bank, arbitrates the four ports
and a waiting maintenance slot for that bank, and loads the slot grant. That
is 17 cells of logic (480 ps at SS) after the input, plus the wire from the
pin to the arbiter (231 ps on one buffer) and on to the register of the
bank's column (140 ps). With no wire at all, 425 + 480 + 24 ps of setup and
28 ps of uncertainty already exceed the 943.4 ps period, so the floorplan
cannot close this path. The RTL must arbitrate from the registered request,
which costs one cycle of stage A; the plan keeps a spare cycle for the spine,
so the worst hit becomes 9 cycles, the limit.

The layout and the pin order were also improved for the next run: the ports'
valid, address and ID pins now sit level with the spine, and inclusive
regions hold the ports and the arbiter in the west strip and the AXI4 master
in the east strip, where run top-2 had left the east strip empty.

4 Figures
=========

The figures of run top-2 at SS, with ideal clocks and the bank abstract of
run bank-3, are given in the following table.

==========================  ==============
Item                        Run top-2
==========================  ==============
Die                         707.0 x 324.6
Utilization (with banks)    74%
Placed cells (no taps)      29,794
SLVT share                  5.7%
WNS                         -397.9 ps
TNS                         -52,237.4 ps
Ring paths, worst slack     +114.2 ps
==========================  ==============

5 Not checked
=============

Hold, clock trees, routing and congestion were not run. The top's figures
rest on the bank's abstract from placement, with ideal clocks inside the
bank, and are estimates.
