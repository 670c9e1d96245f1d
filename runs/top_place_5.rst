.. ===========================================================================
.. top_place_5.rst : the top placed within its period at the slow corner
.. ===========================================================================

=====================================================
Run top-5: Scan Port Budget, AXI4 Gates and Edge Pins
=====================================================

1 What ran
==========

``make top-place`` on commit c574257 with the settings of this record, on
the views of routed run bank-7 (copied aside, so that the bank's own runs
could not change them during the top's run). Synthesis gave 18,040 cells,
and 28,568 cells were placed (no taps) at 74% utilization with the banks.
Timing is at SS with ideal clocks, the 28 ps uncertainty and the 5% derates,
as in run top-4.

2 Causes and fixes
==================

The three causes of run top-4 were treated as follows.

* Scan inputs in functional mode. The scan ports keep a functional budget,
  now 100 ps in and out instead of the request ports' 425 ps, because the
  cluster's test controller holds and samples them from registers at the
  cluster's edge. The chain ends can then sit anywhere on the die.
* AXI4 valid and ready outputs. The synchronizer of the output gates sat at
  x = 264 um, drawn towards ``rst_n``, and the five pins were spread over
  280 um of the east edge. The RTL now drives the gates from copies of the
  valid and open registers that feed nothing else. The power stage fixes the
  four gates, the two synchronizer flops and the test mode multiplexer
  beside the pins before placement, and the pins stand together.
* Output registers far from their pins. The west pins are packed at three
  tracks a pin into 186 um about the spine's middle, with the response pins
  next to the request pins, and the east pins at five tracks a pin into
  90 um, read data south, write data north and the handshakes between. No
  pin now lies more than 93 um from the spine's middle.

The inclusive regions of runs top-3 and top-4 were removed. The scan stage
recreates every flop as its scan twin, which drops its membership, and the
five flops that kept theirs were placed up to 400 um outside the east
strip, so the regions held nothing.

3 Result
========

No endpoint fails. The worst paths are the stage A paths from the request
pins and the AXI4 read handshake:

::

       slack cells  launch buffers   logic  startpoint -> endpoint
         1.1    15   425.0   157.6   308.2  tr1_req_addr[7] -> u_port1.ready_q/D
         2.9    18   168.2   177.6   537.8  u_bank3/sts_hint_ready -> u_hint_queue.count_q[2]/D
         4.8     9   500.0   125.5   250.1  m_axi_arready -> u_axi_master.u_read_pick.ahead[17]/D
        11.0     6   108.9   263.4   107.2  tr1_rsp_data_reg[35]/QN -> tr1_rsp_data[35]
       254.8     7     0.0   351.3   346.2  rst_n -> u_axi_master.u_reset.stage1_q/RESETN

The figures of runs top-4 and top-5 are given in the following table.

==========================  ==============  ==============
Item                        Run top-4       Run top-5
==========================  ==============  ==============
Bank view                   routed bank-7   routed bank-7
Placed cells (no taps)      28,973          28,568
Utilization (with banks)    74%             74%
SLVT share                  5.5%            3.9%
WNS                         -213.9 ps       +1.1 ps
TNS                         -6,965.6 ps     0.0 ps
Failing endpoints           199             0
Hold, ideal clocks, FF      +0.8 ps         +0.3 ps
==========================  ==============  ==============

.. image:: top_place_5.png

4 Not checked
=============

Placement left 73 pins over their slew limit, which the repair after the
clock tree takes up. With ideal clocks the bank's own tree counts in its
favour on paths into the bank and against it on paths out of it, until the
top's tree is built. The figures rest on the bank's abstract and on the
typical-only fakeram views, and are estimates.
