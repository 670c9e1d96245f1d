.. ===========================================================================
.. interface.rst : ports, registers and ordering of rpc_top
.. ===========================================================================

===========================
Ancud-RPC Interface
===========================

1 Overview
==========

``rpc_top`` is the ray payload cache of one shader cluster. It takes 16-byte
read and write requests on four ports, answers them from eight 16 KB banks,
and fills and writes back 64-byte lines over a 128-bit AXI4 master to the
cluster L2. This document gives everything that is visible at the ports and
in the registers. A testbench built from it alone can check every response.

All core-side ports are synchronous to ``clk`` and sampled on its rising edge.
The register ring is synchronous to ``ring_clk``. The power handshake inputs
are asynchronous.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed in the following table.

========================  =====  ======  ==============================================
Port                      Dir    Width   Function
========================  =====  ======  ==============================================
``clk``                   in     1       core clock, 0.9434 ns
``rst_n``                 in     1       core reset, active low, asserted asynchronously
``ring_clk``              in     1       register ring clock, 10 ns
``ring_rst_n``            in     1       ring reset, active low, asserted asynchronously
``scan_en``               in     1       scan shift enable, low in functional mode
``test_mode``             in     1       test mode, low in functional mode
``scan_in``               in     20      scan chain inputs
``scan_out``              out    20      scan chain outputs; not specified in functional mode
========================  =====  ======  ==============================================

2.2 Request ports
-----------------

There are four request ports with the prefixes ``sh0_``, ``sh1_`` (shader)
and ``tr0_``, ``tr1_`` (traversal). They are identical and are numbered 0 to 3
in that order. Each has the signals in the following table, shown for ``sh0_``.

========================  =====  ======  ==============================================
Port                      Dir    Width   Function
========================  =====  ======  ==============================================
``sh0_req_valid``         in     1       request present
``sh0_req_ready``         out    1       port can accept, a register output
``sh0_req_write``         in     1       1 for a write, 0 for a read
``sh0_req_addr``          in     40      byte address; bits 3:0 are ignored
``sh0_req_wdata``         in     128     write beat; ignored for a read
``sh0_req_id``            in     6       tag returned with the response
``sh0_rsp_valid``         out    1       response present for one cycle
``sh0_rsp_write``         out    1       copy of ``req_write``
``sh0_rsp_id``            out    6       copy of ``req_id``
``sh0_rsp_data``          out    128     read beat; zero for a write and when idle
``sh0_rsp_err``           out    1       the response carries an error (section 6)
========================  =====  ======  ==============================================

All response outputs are zero in every cycle in which ``rsp_valid`` is low.

2.3 Hint port
-------------

The hint port carries line addresses of rays that are about to resume.

========================  =====  ======  ==============================================
Port                      Dir    Width   Function
========================  =====  ======  ==============================================
``hint_valid``            in     1       hint present
``hint_ready``            out    1       hint queue can accept, a register output
``hint_line``             in     34      line address, byte address bits 39:6
========================  =====  ======  ==============================================

2.4 AXI4 master
---------------

The L2 port is an AXI4 master with 128-bit data and a 5-bit ID. Only the
signals that can change are ports. The integration notes give the fixed
values of the others.

========================  =====  ======  ==============================================
Port                      Dir    Width   Function
========================  =====  ======  ==============================================
``m_axi_awvalid``         out    1       write address valid
``m_axi_awready``         in     1       write address ready
``m_axi_awid``            out    5       {bank, staging line}
``m_axi_awaddr``          out    40      line address, bits 5:0 zero
``m_axi_wvalid``          out    1       write data valid
``m_axi_wready``          in     1       write data ready
``m_axi_wdata``           out    128     write beat
``m_axi_wlast``           out    1       fourth beat of the burst
``m_axi_wuser``           out    1       the beat is poisoned
``m_axi_bvalid``          in     1       write response valid
``m_axi_bready``          out    1       write response ready
``m_axi_bid``             in     5       write response ID
``m_axi_bresp``           in     2       write response
``m_axi_arvalid``         out    1       read address valid
``m_axi_arready``         in     1       read address ready
``m_axi_arid``            out    5       {bank, staging line}
``m_axi_araddr``          out    40      line address, bits 5:0 zero
``m_axi_rvalid``          in     1       read data valid
``m_axi_rready``          out    1       read data ready
``m_axi_rid``             in     5       read data ID
``m_axi_rdata``           in     128     read beat
``m_axi_rresp``           in     2       read response
``m_axi_rlast``           in     1       last beat of the burst
``m_axi_ruser``           in     1       the beat is poisoned
========================  =====  ======  ==============================================

2.5 Register ring
-----------------

The ring port carries one packet per ``ring_clk`` cycle. The input and output
have the same fields, listed below for the input.

========================  =====  ======  ==============================================
Port                      Dir    Width   Function
========================  =====  ======  ==============================================
``ring_in_valid``         in     1       packet present
``ring_in_resp``          in     1       0 for a request, 1 for a response
``ring_in_write``         in     1       1 for a register write
``ring_in_hop``           in     4       nodes still to pass before the target
``ring_in_addr``          in     8       register address
``ring_in_data``          in     32      write data, or read data in a response
========================  =====  ======  ==============================================

2.6 Power handshake
-------------------

The power handshake with the cluster power controller uses the ports below.
Both inputs are asynchronous to every clock.

========================  =====  ======  ==============================================
Port                      Dir    Width   Function
========================  =====  ======  ==============================================
``pwr_off_req``           in     1       request to switch VDD_BANK off
``pwr_off_ack``           out    1       the banks are idle, clamped and may be switched off
``pwr_bank_good``         in     1       VDD_BANK is on and stable
========================  =====  ======  ==============================================

3 Requests and responses
========================

3.1 Address map
---------------

A request addresses one aligned 16-byte beat. The address fields are given in
the following table.

========  ======  ==========================================
Field     Bits    Use
========  ======  ==========================================
Beat      5:4     beat within the 64-byte line
Bank      8:6     bank, line interleaved
Set       14:9    set within the bank
Tag       39:15   tag, 25 bits
========  ======  ==========================================

3.2 Handshake
-------------

A request is accepted at a rising edge of ``clk`` at which ``req_valid`` and
``req_ready`` are both high. A requester that raises ``req_valid`` holds it
and the request fields until the request is accepted. ``req_ready`` is a
register output and does not depend on ``req_valid``. It is low:

- while ``rst_n`` is asserted and until the power-up sequence has ended;
- in the cycle after a request of the port was accepted and not granted at
  the same edge, and until that request is granted;
- while a stop is in force: a bank's held-request queue at its threshold, a
  bank's maintenance slot request that has waited 16 cycles, a bank that is
  replaying held requests of a filled line, a power-down, or a BIST run.

A stop acts on acceptance only. Every accepted request is answered exactly
once. There is no response back-pressure, and the requester takes
``rsp_valid`` in every cycle.

3.3 Hits and latency
--------------------

A line is resident from the edge after the last beat of its fill (the R beat
with ``m_axi_rlast``) until it is chosen as a victim by a later miss in the
same set. With at most four lines of a set in use since the last invalidation
walk, no line of that set is ever a victim.

A request to a resident line that has no earlier request held for it is a
hit. Its response is sampled at the fifth edge after acceptance when the
request wins arbitration at once, and at the eighth at worst. A hit is never
answered later than the ninth edge after acceptance. Read hits to four
different banks from the four ports give 64 bytes per cycle.

A request to a line that is not resident is a miss. It is answered after the
line's fill, and after any write-back of the victim that precedes it
(section 5).

3.4 Ordering
------------

Requests are ordered per beat. A request x takes effect before a request y
to the same beat when both come from one port and x was accepted first, when
x was accepted more than three cycles before y, or when x was answered at or
before the edge at which y was accepted. For any other pair the order is
free, and a read may return the data of either order. A read returns the data
of the last write to its beat that takes effect before it, or the data that
the L2 holds when no such write exists since the last power-up.

The outcome wherever requests meet on one bank or one line is given in the
following table, with the testbench runs (Ancud-RPC Testbench, section 7)
that check it.

=====================================  ============================================  ===================
Case                                   Outcome                                       Run
=====================================  ============================================  ===================
Two or more ports to one bank in one   one request is granted and the others wait    ``order``,
cycle                                  in their port registers, each granted         ``queues``
                                       within three cycles of its acceptance. The
                                       order among the ports is free
One port, two requests to one line     take effect and respond in acceptance order   ``order``
One port, different lines              take effect in any order, and responses may   ``order``
                                       pass each other, so ``rsp_id`` tells them
                                       apart
Two ports, one line, one cycle         take effect in grant order, which is free     ``order``
Two ports, one line, different         as the rule above: free within three          ``order``
cycles                                 cycles, acceptance order beyond
A write and a read of one beat         the read returns the new data when the        ``order``,
                                       write is before it by the rule above, the     ``random``
                                       old data when the read is before the write,
                                       and either when the order is free
A request to a line under fill         held, and replayed after the fill's last      ``order``
                                       beat in the order in which the requests
                                       reached the bank, and answered as hits on
                                       the filled line. Every ``req_ready`` is
                                       low from the fill's last beat until the
                                       replays are done, and requests accepted
                                       later take the hit path
A request to the victim of a miss      granted before the victim's tag is            ``order``
                                       invalidated, it hits, and a write is
                                       included in the write-back. Granted later,
                                       it misses and is answered after the line
                                       is read again, behind the write-back
A port request and a maintenance       the port request is granted, and the slot     ``queues``
slot in one bank                       only in a cycle with no port grant to that
                                       bank. A slot that has waited 16 cycles
                                       holds every ``req_ready`` low until it is
                                       granted
=====================================  ============================================  ===================

Hints, the ring, BIST and power-down meet requests as given in the following
table.

=====================================  ============================================  ===================
Case                                   Outcome                                       Run
=====================================  ============================================  ===================
A hint against victim choice in one    the lookup or the miss whose TD stage comes   ``order``
set                                    first acts first, so the victim is chosen
                                       from the hint bits as they stand at the
                                       miss's TD
A hint to a line being evicted         the eviction goes on. A lookup before the     ``hints`` (the hint
                                       victim's tag is invalidated sets the bit,     leaves with the
                                       which the eviction clears, and a later one    line)
                                       finds the line not resident and has no
                                       effect
A hint to a line under fill            no effect, as the tag is written valid with   ``hints`` (a hint
                                       the fill's last beat                          before the fill)
Ring access during power-down or       every register answers. ``STATUS`` shows      ``power``
with the banks off                     the states in turn, and its cache ready bit
                                       is clear from the drain on
``BIST_CTRL`` start during             not taken while ``pwr_off_req`` is high or    none (RTL)
power-down, or during a BIST run       the cache is not ready. The start bit stays
                                       set, and the run begins at the first
                                       transfer after the cache is ready again
                                       with ``pwr_off_req`` low
BIST start and ``pwr_off_req`` in      the power-down is taken and the start waits   none (RTL)
one cycle                              as in the row above
``INJECT`` armed during power-down     stays armed through the power cycle and       none (RTL)
                                       acts on the first write of its kind after
                                       power-up
BIST with traffic                      requests accepted before the drain are        ``bist``
                                       answered. No port is ready and no hint is
                                       looked up from the drain until the walk
                                       after the march ends. The tested bank's
                                       dirty lines are written back, and its
                                       lines are read again from the L2
                                       afterwards. The other banks keep their
                                       lines
``pwr_off_req`` during a walk or a     read only in the ready state, so the          none (RTL)
BIST run                               power-down starts when the walk ends. The
                                       ports are then ready for one cycle, and a
                                       request accepted in it is answered before
                                       ``pwr_off_ack`` rises
=====================================  ============================================  ===================

The L2 traffic of one line is ordered as given in the following table.

=====================================  ============================================  ===================
Case                                   Outcome                                       Run
=====================================  ============================================  ===================
A write-back and a later read of one   the read is issued only after the write's B   ``order`` (re-miss
line                                   response, so the L2 returns the written-back  behind a slow B in
                                       data                                          every bank), and
                                                                                     the AR check of
                                                                                     every run
A read and a write-back of one line    never both open, since a line that is being   none (RTL)
                                       filled cannot be a victim or flushed, so at
                                       most one burst of a line is open on the L2
                                       port at a time
Reads and writes of different lines    not ordered                                   ``random``
=====================================  ============================================  ===================

Rows whose run is "none (RTL)" state what the RTL does, and the top-level
testbench does not exercise them. The grant order among ports, free above, is
a round-robin in the RTL, and the testbench accepts either order.

4 Resume hints
==============

A hint is accepted when ``hint_valid`` and ``hint_ready`` are high at a rising
edge of ``clk``. ``hint_ready`` is low while ``rst_n`` is asserted and while
the 16-entry hint queue is full. Each hint is looked up in the bank given by
bits 2:0 of ``hint_line``. If the line is resident, its resume-hint bit is
set. A hint for a line that is not resident has no effect. Hints accepted
while the banks are off, in their clocked reset or in the power-up walk are
discarded when they reach the head of the queue. Hints that reach the head
during a BIST run wait, and are looked up once the run's walk has ended.

Victim choice passes over hinted ways. The victim is the pseudo-LRU way among
the ways that are valid-or-free, not hinted and not reserved by another miss.
When every unreserved way is hinted, the victim is the pseudo-LRU way among
the unreserved ways. An invalid way is always chosen before a valid one. A
line's hint bit is cleared when a port request hits the line, when the line
is evicted, and by an invalidation walk.

5 L2 traffic
============

Every miss issues one read burst of four beats (``ARLEN`` 3, ``ARSIZE`` 4,
``INCR``) for its line. The victim of a miss, if it is valid and dirty, is
written back first as one burst of four beats with all strobes set, and the
read is issued only when the last beat of the victim has left the bank's
staging line. The read can therefore appear on ``m_axi_ar*`` before the last
W beat of that write-back has been sent. The read of a line
that is being written back is issued only after that write's B response.

``m_axi_arid`` and ``m_axi_awid`` are {bank, staging line}. Read data of
different IDs may interleave, and beats of one ID arrive in address order.
``m_axi_rready`` and ``m_axi_bready`` are low while ``rst_n`` is asserted and
high from the third rising edge of ``clk`` after it is released. The W beats
of write bursts follow the order of their addresses on ``m_axi_aw*``, four
beats to a burst in address order, and the bursts are never interleaved. The
address of the next burst can be issued before the W beats of the previous
one have all been sent.

``m_axi_wuser`` is high for a beat that is poisoned in the cache or has an
uncorrectable error. A read beat with ``m_axi_ruser`` high, or with
``m_axi_rresp`` other than OKAY, is stored poisoned. A write response other
than OKAY sets a sticky error bit and has no other effect.

6 Errors
========

Each 32-bit payload word is stored with a 7-bit SEC-DED field. The response
to a read carries ``rsp_err`` in the cases of the following table.

======================================  ================================  ============
Case                                    Data returned                     ``rsp_err``
======================================  ================================  ============
One bit in error in a word              corrected                         0
Two bits in error in a word             as read                           1
Beat poisoned                           as stored                         1
Tag parity error in the set             zero                              1
======================================  ================================  ============

A write replaces the whole beat, so a write hit to a poisoned beat or to one
with errors leaves a good beat and is answered with ``rsp_err`` low. A write
to a set that has a tag parity error is not performed and is answered with
``rsp_err`` high. A dirty beat with an uncorrectable error is poisoned when it
is written back.

A set with a tag parity error in any way answers every request with
``rsp_err`` until the next invalidation walk, never allocates a line, and
never writes back the way in error. A corrected error increments
``CORR_COUNT``. An uncorrectable error or a poisoned beat on a read records
its address in ``ERR_ADDR_LO`` and ``ERR_ADDR_HI``.

7 Register ring
===============

7.1 Packets
-----------

The ring node is one register stage on ``ring_clk``. A packet on the input
leaves on the output one cycle later, handled as follows:

- an empty slot (``valid`` low) leaves empty;
- a response packet leaves unchanged;
- a request with ``hop`` other than zero leaves with ``hop`` decremented;
- a request with ``hop`` zero is executed and leaves as a response with the
  same ``write``, ``hop`` and ``addr``, and with ``data`` holding the read
  value for a read or the written value for a write.

A read of an address that is not in the map returns zero, and a write to it
is ignored. While ``ring_rst_n`` is asserted, ``ring_out_valid`` is low and
input packets are dropped. The ring registers are reset by ``ring_rst_n``
alone, and answer at any time, with the banks off and with ``rst_n``
asserted. ``ring_rst_n`` clears every register except ``ID`` to zero. The
status copies (``STATUS``, ``TAG_ERR`` and the busy bit of ``BIST_RESULT``)
are loaded again by the first ring transfer after the reset.

7.2 Register map
----------------

The registers are listed in the following table. Status fields are copies of
core state, refreshed every few ``ring_clk`` cycles. A core event, such as an
uncorrectable read, reaches its register bit within 8 ``ring_clk`` cycles, so a
clear that is written sooner after the event can be followed by the bit
setting again.

=======  ================  ======  =======================================================
Addr     Name              Access  Fields
=======  ================  ======  =======================================================
0x00     ``ID``            RO      0x5250_4301
0x01     ``STATUS``        RO      [2:0] power state, [8] cache ready, [9] ``pwr_off_ack``
0x02     ``BIST_CTRL``     RW      [2:0] bank, [8] start; start clears when the run begins
0x03     ``ERR_STATUS``    RW1C    [0] uncorrectable read, [1] poisoned read, [2] tag
                                   parity, [3] AXI read error, [4] AXI write error
0x04     ``ERR_ADDR_LO``   RO      [31:4] byte address bits 31:4 of the last
                                   uncorrectable or poisoned read, [3:0] zero
0x05     ``ERR_ADDR_HI``   RO      [7:0] byte address 39:32 of the same
0x06     ``CORR_COUNT``    RO      [15:0] corrected words, saturating; a write clears it
0x07     ``INJECT``        RW      [2:0] kind, [6:4] bank, [8] arm, [20:16] bit; arm
                                   clears once the error is written
0x08     ``TAG_ERR``       RO      [7:0] banks with a tag parity error not yet walked
0x10+b   ``BIST_RESULT``   RO      bank b: [11:0] failing macros, [16] done, [17] busy
=======  ================  ======  =======================================================

Bits not listed read as zero, and writes to them are ignored.

The power state codes of ``STATUS`` are: 0 off, 1 bank reset, 2 walk, 3 ready,
4 drain, 5 flush, 6 BIST.

``BIST_RESULT`` bit 3w+0 is way w's data macro, 3w+1 its check macro and 3w+2
its tag macro.

7.3 Error injection
-------------------

``INJECT`` corrupts the next write into bank ``[6:4]`` once ``arm`` is set.
Field ``[20:16]`` gives a bit position b from 0 to 31. The kinds are listed
below. A payload word is 32 bits of the beat (word w is bits 32w+31 to 32w),
and its SEC-DED field is {p, c5 .. c0}.

======  ===============================================================
Kind    Effect
======  ===============================================================
0       none; arm clears at once
1       bit b of payload word 0 is inverted in the next port write
2       bits b and (b+1) mod 32 of payload word 0 are inverted in the
        next port write
3       the parity bit is inverted in the next tag write with valid set
4       bit b of every payload word is inverted in the next port write
5       bits b and (b+1) mod 32 of every payload word are inverted in
        the next port write
6       bit p of every word's SEC-DED field is inverted in the next port
        write
7       bit c\ :sub:`j` of every word's SEC-DED field, with j = b mod 6,
        is inverted in the next port write
======  ===============================================================

A port write here is a write hit, or the replay of a write that missed. The
payload bits are inverted after the check bits have been formed, so a read of
the beat sees them as errors.

An injection that has not yet been written is dropped when ``INJECT`` is
written with ``arm`` 0 and when ``ring_rst_n`` is asserted. The bank then
writes no error, and the next arm acts only on its own bank. The drop reaches
the bank with the next ring transfer, so a port write into the bank may still
carry the injection when it is accepted before one of these points:

- after a write of ``arm`` 0, the 12th ``ring_clk`` edge after the edge at
  which the node executes it;
- after a ring reset, the response to the first ring request executed once
  ``ring_rst_n`` is released.

A port write accepted later is written without error. A write of ``INJECT``
with ``arm`` 1 replaces an injection not yet written, by the same point as a
write of ``arm`` 0.

8 Power sequence
================

After ``rst_n`` is released the sequencer is in its off state: clamps set,
bank clocks stopped, bank reset asserted, ``pwr_off_ack`` high and every
``req_ready`` low. ``pwr_off_req`` and ``pwr_bank_good`` pass two-flop
synchronizers, so the sequencer acts on a change at the third rising edge of
``clk`` after it, or at the fourth when the change falls close to an edge.

Power-up starts when ``pwr_off_req`` is low and ``pwr_bank_good`` is high,
in either order. ``pwr_off_ack`` falls at the edge at which the sequencer
leaves the off state. The banks then run 16 clock edges under reset, the
clamps are released, and every bank writes all 64 of its tags invalid.
``req_ready`` rises when every bank has ended its walk, which took 91 cycles
from the later of the two inputs in the power cycle on the final netlists
of run top-7c (Ancud-RPC Power Intent, section 5).

Power-down starts when ``pwr_off_req`` is seen high in the ready state.
Every ``req_ready`` falls at the next edge, so a request can still be
accepted at that edge. Every accepted request is answered, every dirty line
is written back and its B response received, and then at one edge the
clamps are set, the bank clocks stop and the bank reset is asserted.
``pwr_off_ack`` rises one edge later. VDD_BANK may be switched off only while
``pwr_off_ack`` is high. After a power cycle the cache is empty and every
line is read again from the L2.

The edges of each step are given in Ancud-RPC Power Intent, section 3.

9 Resets
========

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. Their effects and minimum lengths are given in the following
table.

==============  =====================  ===================================================
Reset           Minimum length         Effect
==============  =====================  ===================================================
``rst_n``       8 ``clk`` cycles       core logic, banks and the AXI master; the
                                       sequencer returns to off; the ring registers keep
                                       their values; ``rst_n`` is also ARESETn of the L2
                                       port, which must reset with it
``ring_rst_n``  4 ``ring_clk`` cycles  ring node and registers; traffic goes on, and an
                                       injection not yet written is dropped (section 7.3)
==============  =====================  ===================================================

A command register write (``BIST_CTRL`` start, ``INJECT`` arm) that reaches
the core while ``rst_n`` is asserted is discarded, and its bit clears. After
``rst_n`` the cache is empty, as after a power cycle, and lines that were
dirty are lost.
