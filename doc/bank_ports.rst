.. ===========================================================================
.. bank_ports.rst : ports and timing of the rpc_bank partition
.. ===========================================================================

==============================
Ancud-RPC Bank Partition Ports
==============================

1 Ports
=======

``rpc_bank`` is hardened once and placed eight times. All its ports are on the
spine edge. Every output is driven by a register of the bank, so that the
top's clamps and spine wires see a full cycle. Every input is sampled by a
register, or drives macro pins in stage S, as stated in section 2.

1.1 Clock, reset and scan
-------------------------

=====================  =====  =====  ===================================================
Port                   Dir    Width  Function
=====================  =====  =====  ===================================================
``clk``                in     1      gated core clock from the top's bank clock gate
``rst_n``              in     1      synchronous reset, active low, from the sequencer
``scan_en``            in     1      scan shift enable; also the test enable of every
                                     clock gate inside the bank
``scan_in``            in     2      scan chain inputs
``scan_out``           out    2      scan chain outputs; tied low in the RTL, driven by
                                     the last flop of each chain after stitching
=====================  =====  =====  ===================================================

1.2 Request and slot grant (from the top's request register, stage S)
---------------------------------------------------------------------

=====================  =====  =====  ===================================================
Port                   Dir    Width  Function
=====================  =====  =====  ===================================================
``req_valid``          in     1      a port request is granted to this bank
``req_write``          in     1      write
``req_port``           in     2      requesting port, 0 to 3
``req_id``             in     6      request ID
``req_tag``            in     25     address bits 39:15
``req_set``            in     6      address bits 14:9
``req_beat``           in     2      address bits 5:4
``req_wdata``          in     128    write beat
``slot_grant``         in     1      a maintenance slot is granted; never with req_valid
``slot_grant_replay``  in     1      the slot also frees the response slot of the port
                                     in ``slot_grant_port``; high only with
                                     ``slot_grant``
``slot_grant_port``    in     2      port whose response slot is free
=====================  =====  =====  ===================================================

1.3 Response and slot request
-----------------------------

=====================  =====  =====  ===================================================
Port                   Dir    Width  Function
=====================  =====  =====  ===================================================
``rsp_valid``          out    1      response, registered at the end of stage E
``rsp_port``           out    2      port that receives it
``rsp_write``          out    1      copy of the request's write bit
``rsp_id``             out    6      copy of the request's ID
``rsp_data``           out    128    read beat; zero for a write
``rsp_err``            out    1      error (interface, section 6)
``slot_req``           out    1      the bank asks for a maintenance slot
``slot_replay``        out    1      the slot is wanted for a replay to ``slot_port``
``slot_port``          out    2      port of the replay
``slot_stop``          out    1      every port's req_ready must fall: held-request
                                     queue at its threshold, or replays of a filled
                                     line pending
=====================  =====  =====  ===================================================

Every ``rsp_`` output is zero while ``rsp_valid`` is low.

1.4 Miss, fill and write-back (to and from the AXI4 master)
-----------------------------------------------------------

=====================  =====  =====  ===================================================
Port                   Dir    Width  Function
=====================  =====  =====  ===================================================
``miss_valid``         out    1      read request for a line; held until miss_ready
``miss_ready``         in     1      the AXI master has taken the read request
``miss_tag``           out    25     line tag
``miss_set``           out    6      line set
``miss_stage``         out    2      staging line that receives the fill
``fill_valid``         in     1      one R beat for this bank
``fill_stage``         in     2      staging line, from RID bits 1:0
``fill_data``          in     128    beat
``fill_poison``        in     1      RUSER set or RRESP not OKAY
``fill_last``          in     1      RLAST
``wb_valid``           out    1      write-back address; held until wb_ready
``wb_ready``           in     1      the AXI master has taken the address
``wb_tag``             out    25     line tag
``wb_set``             out    6      line set
``wb_stage``           out    2      staging line that holds the data
``wb_data_valid``      out    1      one W beat; held until wb_data_ready
``wb_data_ready``      in     1      the AXI master has taken the beat
``wb_data``            out    128    beat, in address order
``wb_poison``          out    1      the beat is poisoned
``wb_last``            out    1      fourth beat
``wb_done``            in     1      B response for this bank
``wb_done_stage``      in     2      staging line, from BID bits 1:0
=====================  =====  =====  ===================================================

1.5 Control and status (sequencer, hint queue, error registers)
---------------------------------------------------------------

=====================  =====  =====  ===================================================
Port                   Dir    Width  Function
=====================  =====  =====  ===================================================
``ctl_walk``           in     1      one-cycle pulse: write every tag invalid
``ctl_flush``          in     1      one-cycle pulse: write back and invalidate every
                                     dirty line
``ctl_bist``           in     1      one-cycle pulse: run the march test on all twelve
                                     macros
``ctl_hint_valid``     in     1      hint for this bank
``ctl_hint_tag``       in     25     hint line tag
``ctl_hint_set``       in     6      hint line set
``ctl_inject_arm``     in     1      corrupt the next write of the kind below
``ctl_inject_kind``    in     3      kind of Ancud-RPC Interface, section 7.3
``ctl_inject_bit``     in     5      bit position of the injection
``sts_hint_ready``     out    1      the bank takes ctl_hint_valid at this edge
``sts_walk_done``      out    1      level: the last walk has ended; cleared by the
                                     next ctl pulse
``sts_flush_done``     out    1      level: the last flush has ended, every B received
``sts_bist_done``      out    1      level: the last march test has ended
``sts_bist_fail``      out    12     failing macros of the last march test
``sts_idle``           out    1      no miss entry, held request, staging line, write-
                                     back or pipeline stage in use
``sts_inject_done``    out    1      one-cycle pulse: the armed error was written
``sts_corr``           out    3      words corrected in this response (0 to 4)
``sts_err_valid``      out    1      this response had an uncorrectable or poisoned
                                     beat
``sts_err_poison``     out    1      with ``sts_err_valid``: the beat was poisoned
``sts_err_tag``        out    25     its tag
``sts_err_set``        out    6      its set
``sts_err_beat``       out    2      its beat
``sts_tag_err``        out    1      level: a set has a tag parity error; cleared by
                                     the next walk
=====================  =====  =====  ===================================================

2 Timing at the boundary
========================

A port request is granted at the west edge and registered there at edge 0.
Stage S carries it along the spine, into the bank and to the tag macros'
address pins by edge 1. The bank's response register is loaded at edge 3, and
stage R carries it through the clamp and crossbar to the port's response
register at edge 4. The budgets for the bank's ports are given in the
following table as delays outside the bank, from the mean clock arrival at
the bank's registers, at the slow corner.

====================================================  =========  ==========
Ports                                                 Input      Output
====================================================  =========  ==========
``req_*``, ``slot_grant*``                            0.400 ns
``rsp_*``                                                        0.550 ns
``slot_req``, ``slot_replay``, ``slot_port``,
``slot_stop``                                                    0.600 ns
``miss_*``, ``wb_*`` outputs                                     0.500 ns
``miss_ready``, ``wb_ready``, ``wb_data_ready``,
``wb_done*``, ``fill_*``                              0.450 ns
``ctl_*`` inputs, ``sts_*`` outputs                   0.450 ns   0.500 ns
====================================================  =========  ==========
