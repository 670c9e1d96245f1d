.. ===========================================================================
.. top_place.rst : top placements, port buffers and the stage A paths
.. ===========================================================================

==================================================
Runs top-1 to top-3: Edge Pins and Stage A
==================================================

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

4 Run top-3: reset into the AXI4 valid outputs
==============================================

With the request pins level with the spine and the strips held by regions,
TNS halved and the worst slack moved by 10 ps, still on the same arbiter
paths, now from ``tr1_`` and ``sh1_``. A second group appeared, from the core
reset synchronizer to the AXI4 valid outputs:

::

       slack cells  launch buffers   logic  startpoint -> endpoint
      -388.4    28   425.0   318.2   533.0  tr1_req_addr[7] -> slot_grant_port[15]/D
      -339.0    11    51.4   291.3   411.7  u_core_reset.stage2_q/QN -> m_axi_wvalid
      -329.5    13    49.9   330.5   364.5  u_core_reset.stage2_q/QN -> m_axi_arvalid
      -303.2    19    51.4   398.4   268.8  u_core_reset.stage2_q/QN -> m_axi_bready

The RTL gates ``m_axi_wvalid``, ``m_axi_arvalid``, ``m_axi_awvalid``,
``m_axi_bready`` and ``m_axi_rready`` with the synchronized reset after their
registers. The reset crosses the die from the synchronizer at the west edge
(270 ps of buffers) and the gate's output runs to the east pins (236 ps), so
these outputs miss their 500 ps budget by up to 339 ps. They must leave from
registers of their own in the AXI4 master, with the reset acting on the
register.

5 Figures
=========

The figures of runs top-2 and top-3 at SS, with ideal clocks and the bank
abstract of run bank-3, are given in the following table.

==========================  ==============  ==============
Item                        Run top-2       Run top-3
==========================  ==============  ==============
Die                         707.0 x 324.6   707.0 x 324.6
Utilization (with banks)    74%             74%
Placed cells (no taps)      29,794          29,909
SLVT share                  5.7%            5.8%
WNS                         -397.9 ps       -388.4 ps
TNS                         -52,237.4 ps    -28,034.4 ps
Ring paths, worst slack     +114.2 ps       +122.2 ps
==========================  ==============  ==============

``scripts/check_floorplan.py`` passes every target of the top on run top-3:
two rows of four banks, R0 below and MX above, channels of 9.8 um, a spine
of 54.5 um, west and east strips of 24.6 and 45.9 um, and the pins on their edges.

The placed top of run top-3 is shown below: banks in blue, cells in grey by
density.

.. image:: top_place.png

6 Not checked
=============

Hold, clock trees, routing and congestion were not run. The top's figures
rest on the bank's abstract from placement, with ideal clocks inside the
bank, and are estimates.
