.. ===========================================================================
.. top_place_4.rst : the top placed with the routed bank's abstract
.. ===========================================================================

==================================================
Run top-4: Reworked Stage A and the Routed Bank
==================================================

1 What ran
==========

``make top-stitch`` on the top RTL with the reworked stage A (round-robin
picks from one-hot pointers) and the AXI4 valid and ready outputs gated from
a reset synchronizer of their own in the east strip. The bank is the
abstract of routed run bank-7, and its Liberty views come from the extracted
final database, one corner a session. The top's 18,007 synthesized cells and
the eight banks were placed in the 707 x 325 um outline of run top-3, and the
chains were stitched: the 16 bank chains (2,246 and 2,245 flops) and the top's
own chains 16 to 19 (957, 957, 956 and 260 flops).

2 Diagnosis
===========

The stage A paths from the request pins set the worst slack of runs top-2
and top-3 (-388 ps); only three of their endpoints still fail. 199 endpoints
fail at SS with ideal clocks, most of them in three groups:

::

       slack cells  launch buffers   logic  startpoint -> endpoint
      -213.9     3   425.0   168.2   406.7  scan_in[6] -> u_bank3/scan_in[0]
      -183.7    12    44.8   277.6   276.7  u_axi_master.u_reset.stage2_q/QN -> m_axi_wvalid
       -75.1     9    68.4   366.5   130.7  tr1_rsp_data_reg[84]/QN -> tr1_rsp_data[84]

* The scan inputs of the top are timed in functional mode against the
  bank's scan inputs, 425 ps after the edge and then across the die from the
  southwest corner to the far banks. With ``scan_en`` at 0 they reach only
  flops' scan inputs, which no flop takes in that mode. Either the
  functional budget of these ports or an exception with that reason must be
  settled before the top is routed.
* The AXI4 valid and ready outputs still run 12 cells from the new reset
  synchronizer, with 278 to 364 ps of buffers: the synchronizer drives every
  register of the AXI4 master besides the output gates, and the gates are
  not placed beside the pins.
* Output registers reach their pins through 300 to 390 ps of buffers: the
  response data of the ports (82 endpoints) on the west edge, whose pins are
  spread over the whole edge while the registers sit in the west strip level
  with the spine, and the AXI4 write data and addresses (69) on the east
  edge.

3 Figures
=========

The figures of runs top-3 and top-4 at SS, with ideal clocks, are given in
the following table.

==========================  ==============  ==============
Item                        Run top-3       Run top-4
==========================  ==============  ==============
Bank view                   placed bank-3   routed bank-7
Placed cells (no taps)      29,909          28,973
Utilization (with banks)    74%             74%
SLVT share                  5.8%            5.5%
WNS                         -388.4 ps       -213.9 ps
TNS                         -28,034.4 ps    -6,965.6 ps
Failing endpoints           not counted     199
==========================  ==============  ==============

4 Not checked
=============

The top's clock tree, routing and sign-off were not run. Hold was not judged
with ideal clocks. The figures rest on the bank's abstract and on the
typical-only fakeram views, and are estimates.
