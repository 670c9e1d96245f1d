.. ===========================================================================
.. top.rst : micro-architecture of rpc_top
.. ===========================================================================

=============
Ancud-RPC Top
=============

1 Design
========

``rpc_top`` holds the eight banks and the logic that they share. Requests
enter four port registers on the west edge, are granted to banks by a
round-robin arbiter next to them, travel east along the spine on four port
buses and are picked up by the granted bank at its column. Responses leave the
banks through clamps, are merged by one OR stage per bank column on their way
west, and are registered at the ports. The AXI4 master sits on the east edge.
The power sequencer, the register ring and the two ends of their clock
crossing sit near the north edge. Every unit except the ring is on ``clk``.

The units are listed in the following table.

=====================  ====================  =====  =========  =========================
Unit                   Module                Count  Clock      Place
=====================  ====================  =====  =========  =========================
Request port           ``rpc_port``          4      clk        west strip
West arbiter           ``rpc_arbiter``       1      clk        west strip
Round-robin pick       ``rpc_round_robin``   10     clk        in arbiter and AXI master
Spine column           ``rpc_spine_column``  4      clk        spine, one per bank column
Clamp                  ``rpc_clamp``         16     none       spine, at the bank pins
Bank clock gate        ``rpc_clock_gate``    8      clk        at each bank clock pin
Hint queue             ``rpc_hint_queue``    1      clk        west strip
AXI4 master            ``rpc_axi_master``    1      clk        east strip
Power sequencer        ``rpc_sequencer``     1      clk        north
Core link              ``rpc_core_link``     1      clk        north
Ring registers         ``rpc_ring_regs``     1      ring_clk   north
Ring node              ``rpc_ring_node``     1      ring_clk   north
Synchronizer           ``rpc_sync``          4      each       beside its user
Reset synchronizer     ``rpc_reset_sync``    3      each       beside its users
=====================  ====================  =====  =========  =========================

Bank column c, counted from the west, holds ``u_bank``\ c in the lower row and
``u_bank``\ c+4 in the upper row, for c from 0 to 3.

The stages of a port request in the top are given in the following table,
with the edge numbers of Ancud-RPC Specification, section 3.

=======  ============  =====================================================
Stage    Ends at edge  Work in the top
=======  ============  =====================================================
A        0             candidate from the pins or the held request, bank
                       decode, round-robin grant, port register and bank
                       select register
S        1             port bus along the spine, column multiplexer, bank pins
TD, E    2, 3          in the bank
R        4             clamp, column OR stages, port response register
=======  ============  =====================================================

2 Request ports
===============

Each port has a port register, which takes the request fields at every
acceptance, and a held flag, which is set while that request waits for its
grant. The port register drives the port bus, so a request granted at edge 0
is still on the bus during stage S. Its data fields are loaded from the pins
with no logic between, behind one clock gate enabled by the acceptance. It
also keeps the bank of the request decoded to one-hot, so that a held request
needs no decode. The port register holds the fields in the following table.

===========  =====  ==============================
Field        Bits   Source
===========  =====  ==============================
write        1      ``req_write``
tag          25     ``req_addr[39:15]``
set          6      ``req_addr[14:9]``
bank         8      ``req_addr[8:6]``, one-hot
beat         2      ``req_addr[5:4]``
id           6      ``req_id``
wdata        128    ``req_wdata``
===========  =====  ==============================

A request is accepted at an edge at which ``req_valid`` and the port's ready
register are both high. The port's candidate in the cycle before an edge is
its held request when the held flag is set, and otherwise the request on the
pins when ``req_valid`` and the ready register are high. The two never meet,
because the ready register is low while a request is held. The held flag is set
at an edge at which the candidate is not granted, and cleared at one at which
it is. The ready register is loaded at every edge with the value

    open and not stop and not (candidate and not granted)

in which open is high while the sequencer is in its ready state and stop is
the OR of the conditions of section 5. ``req_ready`` is the ready register
ANDed with the synchronized core reset, so it falls as soon as ``rst_n`` is
asserted.

The port response register takes the output of the westmost OR stage at every
edge at which that output or the register itself is valid, so it returns to
zero one cycle after a response. Its fields sit behind a clock gate, and the
reset loads them with zero through the same gate. It holds ``rsp_valid``,
``rsp_write``, ``rsp_id``, ``rsp_data`` and ``rsp_err`` and drives the pins
directly.

3 West arbiter
==============

Each bank has a round-robin pick over the four ports. Port p is a candidate
for bank b when its candidate's bank field is b. The pick grants the first
candidate at or after the bank's pointer, in the order 0 to 3 with wrap, and
the pointer moves to the port after the granted one. A candidate that loses
is granted within three more cycles, because each of the other ports can be
granted ahead of it at most once. The pointers reset to port 0.

The pointer is a one-hot register, and the order of the ports ahead of each
other is decoded from it alone. A candidate from the pins therefore passes the
bank decode, one AND-OR against the other candidates of its bank and the gates
into the select, pointer, held and ready registers, with no carry chain. The
held and ready registers take the port's loss: its candidate bit for a bank
ANDed with any candidate ahead of it there, ORed over the banks.

At edge 0 the grant of bank b is loaded into its bank select register, four
one-hot bits. ``req_valid`` of the bank is the OR of them. Grants never wait
for a maintenance slot or a stop, so the worst hit is answered at edge 8.

4 Maintenance slots
===================

4.1 Grant rules
---------------

A bank asks for a slot with ``slot_req``, and for a replay also raises
``slot_replay`` and names the replay's port in ``slot_port``. The arbiter
grants bank b a slot in a cycle in which no port is a candidate for bank b.
For each port, only the lowest bank that asks for a replay of that port is
considered, and it is granted the replay slot only when, in addition, the port
is a candidate for no bank. Otherwise it waits, and so do the higher banks
that ask for the same port, even when they could be served. The lowest bank is
found from the clamped bank outputs alone, so that no request pin reaches that
choice, and the starvation stop (section 4.3) bounds the wait. So each port
receives at most one response, from a port grant or a replay, for each edge.
Each grant is loaded at edge 0 into the bank's slot registers, which drive
``slot_grant`` and ``slot_grant_replay``. ``slot_grant_port`` is loaded
with ``slot_port`` at every edge, because the bank reads it only with a replay
grant.

A replay request is granted only as a replay. A slot request that is not
granted in a cycle counts one cycle of waiting.

4.2 Grant timing seen by the bank
---------------------------------

The arbiter decides from the ``slot_req``, ``slot_replay`` and ``slot_port``
that the bank drives in the cycle before the grant edge, and the bank samples
the grant one edge later. A bank can therefore receive one grant after it has
lowered ``slot_req`` or changed its replay fields. The bank uses a slot at an
edge at which it samples ``slot_grant`` high. It uses it for a replay only
when ``slot_grant_replay`` is high and ``slot_grant_port`` equals the port of
that replay, and a grant that it cannot use passes as an empty cycle.

4.3 Starvation stop
-------------------

Each bank has a 5-bit wait counter. It counts the cycles in which the bank's
slot request is not granted, stops at 16 and clears in every cycle in which
the request is granted or absent. This cycle's grant depends on the request
pins, so the counter register holds the count up to the cycle before, and the
count of this cycle is completed from registers alone: the slot grant
register, which holds the grant made in the cycle before, and a copy of that
cycle's slot request. The count is therefore exact, and no request pin reaches
it. While any counter stands at 16, every ready register is loaded low. The
stop therefore holds back new requests until every port candidate for the
bank, or for the replay's port, has been granted, and the slot follows within
four cycles, or after the replays of that port by lower banks.

5 Stops of req_ready
====================

The conditions that load a port's ready register low are listed in the
following table. All but the last hold every port. A condition seen in the
cycle before edge n makes ``req_ready`` low from edge n, so a request can still
be accepted at edge n.

==========================================  ====================================
Condition                                   Source
==========================================  ====================================
``rst_n`` asserted                          synchronized core reset, ANDed at
                                            the pin
sequencer not in its ready state            ``rpc_sequencer`` state register
a bank raises ``slot_stop``                 clamped bank output
a bank's wait counter stands at 16          ``rpc_arbiter``
the port's candidate was not granted        the port's own held flag
==========================================  ====================================

6 Request spine
===============

Four port buses of 168 bits (write, tag, set, beat, id and wdata) run east from
the port registers. The eight bank select registers, and each bank's four slot
registers, sit in the west strip beside the arbiter and send their bits east
with the buses. At each column, ``rpc_spine_column`` holds for each of its two
banks a one-hot AND-OR multiplexer of the four buses. Its output drives the
bank's ``req_write``, ``req_tag``, ``req_set``, ``req_beat``, ``req_id`` and
``req_wdata``, and ``req_port`` is the binary code of the select bits. With no
select bit set every field is zero. The path from the west registers to the
bank pins is stage S, and it fits the bank's input budget of 0.400 ns.

Requests therefore cross the spine on four buses rather than eight, which
keeps the spine at the 1,700 wires of the floorplan.

7 Response crossbar
===================

Each bank's response outputs pass its clamp and enter the OR stage of its
column. For port p, a bank contributes its ``rsp_write``, ``rsp_id``,
``rsp_data``, ``rsp_err`` and a valid bit, each ANDed with
``rsp_valid and rsp_port = p``. The stage of column c ORs the contributions of
its two banks into the bus that arrives from column c+1 and passes the result
west. Column 3 starts from zero, and column 0 feeds the four port response
registers. The OR is correct because no two banks answer one port at the same
edge (section 4.1). Each bus is 137 bits, four per column.

8 Clamps
========

Every bank output passes an ``rpc_clamp`` in the top before it reaches any
other logic. A clamp is an AND gate per bit. It forces its output to 0 while
the sequencer's clamp register is set and ``test_mode`` is low, and passes its
input otherwise. The inactive value of every bank output is 0, so an unpowered
bank reads as idle, with no response, no slot, miss or write-back request and
no status. The clamp register is set in the sequencer states off and bank
reset (section 13).

The scan outputs of the banks pass a second clamp whose control is tied high,
so they reach ``scan_out`` only while ``test_mode`` is high and read 0 in
functional mode. While ``test_mode`` is high every clamp passes, so the scan
chains through the banks are whole in the shift mode.

9 Hint queue
============

Accepted hints enter a queue of 16 entries of 34 bits. ``hint_ready`` is a
register, loaded high at every edge after which fewer than 16 entries are in
use, and ANDed with the synchronized core reset at the pin. Behind the queue,
a dispatch register holds one hint as a one-hot bank select, its tag (line
bits 33:9) and its set (line bits 8:3). ``ctl_hint_valid`` of bank b is select
bit b ANDed with the sequencer's ready state, and all banks share the tag and
set. A hint is taken at an edge at which ``ctl_hint_valid`` and
``sts_hint_ready`` of its bank are both high.

What happens to the head of the queue depends on the sequencer state, as given
in the following table.

=============================  ================================================
Sequencer state                Head of the queue
=============================  ================================================
ready                          moves into the dispatch register when it is
                               empty or being taken
off, bank reset, walk after    discarded, one per cycle; the dispatch register
power-up                       is cleared
drain, flush, BIST, walk       waits
after BIST
=============================  ================================================

A hint that waits through a BIST run is looked up after it, and one for the
tested bank then finds nothing resident, because the run ends with a walk and
no port is ready until then.

10 AXI4 master
==============

10.1 Handshakes with the banks
------------------------------

The pairs ``miss_valid``/``miss_ready``, ``wb_valid``/``wb_ready``,
``wb_data_valid``/``wb_data_ready`` and ``ctl_hint_valid``/``sts_hint_ready``
transfer at an edge at which both are high. The top's ready is a register,
raised for one bank at a time on each channel and only when the top can take
the transfer at the next edge. The bank holds its valid and fields until the
transfer. ``fill_valid`` and ``wb_done`` are one-cycle pulses and cannot be
refused.

10.2 Reads
----------

A round-robin pick over the eight banks' ``miss_valid`` chooses a bank when
the AR register is empty or being accepted and no miss ready is raised. The chosen bank's
``miss_ready`` is high for one cycle, and at the edge that ends it the request
enters the AR register. The register drives ``m_axi_arvalid`` until
``m_axi_arready``, with ``m_axi_arid`` = {bank, ``miss_stage``} and
``m_axi_araddr`` = {``miss_tag``, ``miss_set``, bank, 6'b0}. The master can
issue one read every two cycles, more than the R channel can fill.

10.3 Fills
----------

``m_axi_rready`` is a register that is high from the third edge after
``rst_n`` is released, ANDed at the pin with the AXI master's own reset
synchronizer (section 15.1). Each
R beat is registered once. ``fill_valid`` of bank ``m_axi_rid[4:2]`` is high
for one cycle, and every bank receives the shared ``fill_stage``
(``m_axi_rid[1:0]``), ``fill_data``, ``fill_last`` and ``fill_poison``.
``fill_poison`` is ``m_axi_ruser`` or a response other than OKAY.

10.4 Writes
-----------

Write bursts are issued one at a time. When the AW register is empty and no
burst is in progress, a round-robin pick over ``wb_valid`` chooses a bank and
raises its ``wb_ready`` for one cycle. At the edge that ends it, ``wb_tag``,
``wb_set`` and ``wb_stage`` enter the AW register, which drives
``m_axi_awvalid`` until ``m_axi_awready``, with ``m_axi_awid`` = {bank,
``wb_stage``} and ``m_axi_awaddr`` = {``wb_tag``, ``wb_set``, bank, 6'b0}. The
top then takes W beats from that bank alone, until it has taken the beat with
``wb_last``, before it picks another bank. A bank therefore sends the four
beats of the burst whose address was taken last.

The W channel has an output register and one skid register. ``wb_data_ready``
is raised when at most one of them is in use after the edge, so beats move at
one per cycle while ``m_axi_wready`` is high. ``m_axi_wuser`` carries
``wb_poison`` and ``m_axi_wlast`` carries ``wb_last``. AWVALID rises at least
one edge before the first WVALID of its burst, and WVALID never waits for
AWREADY, as AXI4 requires.

10.5 Write responses and errors
-------------------------------

``m_axi_bready`` is built as ``m_axi_rready``. Each B response is registered
once, and ``wb_done`` of bank ``m_axi_bid[4:2]`` pulses with ``wb_done_stage``
= ``m_axi_bid[1:0]``. An R beat with a response other than OKAY raises the AXI
read error event, and a B response other than OKAY the AXI write error event.
Both events go to the core link (section 12), which keeps them until the ring
has them. ``m_axi_arvalid``, ``m_axi_awvalid`` and ``m_axi_wvalid`` are ANDed
with the same synchronizer, so no valid is driven in reset.

11 Register ring
================

11.1 Node
---------

``rpc_ring_node`` is one register stage. Its valid bit resets to 0 and is
loaded at every edge. The other fields are loaded only with a valid packet.
A request whose hop count is zero is executed at the edge at which it enters
the stage, so a write takes effect and a read takes its value at that edge.
``ring_out_valid`` is the valid bit ANDed with the synchronized ring reset, so
it is low while ``ring_rst_n`` is asserted.

11.2 Register file
------------------

``rpc_ring_regs`` holds every register of the map in ``ring_clk`` registers
reset by the ring reset, so a read never waits for the core. The source and
write action of each register are given in the following table.

==================  ===============================================================
Register            Source and write action
==================  ===============================================================
``ID``              constant 0x5250_4301
``STATUS``          copy of the sequencer state and ``pwr_off_ack``, from each
                    snapshot; cache ready is state 3
``BIST_CTRL``       bank and start written by the ring; start clears with a
                    snapshot that reports the command taken, unless the
                    register was written at or after that command's launch
``ERR_STATUS``      each bit set by the event bits of a snapshot; a write of 1
                    clears a bit, and a snapshot's event wins over a clear
``ERR_ADDR_LO/HI``  loaded from a snapshot that carries a new error address
``CORR_COUNT``      the snapshot's count added with saturation at 0xFFFF; a write
                    clears it, and the count of a snapshot in the same cycle is
                    added to zero
``INJECT``          kind, bank, bit and arm written by the ring; arm clears
                    with a snapshot that reports the injection done, in answer
                    to a command that carried arm, unless the register was
                    written at or after that command's launch
``TAG_ERR``         copy of the banks' ``sts_tag_err``, from each snapshot
``BIST_RESULT``     busy is a copy of the sequencer's BIST bank; failing macros and
                    done load from a snapshot that reports a finished run, and
                    clear for the command's bank with a snapshot that reports
                    the command taken
==================  ===============================================================

``BIST_CTRL`` and ``INJECT`` each have a written bit, which a ring write sets
and the launch of a transfer clears. A write at the launch edge sets it,
because the launched command carries the value from before the write. A
snapshot answers the command launched last, so a start or arm written at or
after that launch, up to the snapshot's own edge, is never cleared by it.

When ``INJECT`` is written with arm 1 while the last launched command carried
arm, a disarm bit is set, and the next command carries arm 0. Its launch
clears the disarm bit, and the command after it carries the new arm. The core
therefore drops the injection that it still holds, as for a write of arm 0,
before it takes the new one. ``INJECT`` reads the written fields and arm 1
meanwhile. Every ``INJECT`` kind other than 0 is carried to the bank with its
bit position, and kind 0 is reported done at once, so its arm clears with the
answer to the first command that carries it.

12 Clock crossings
==================

12.1 Crossings
--------------

Every crossing between ``clk`` and ``ring_clk``, and every asynchronous input,
is listed in the following table. The synchronizers are two flops with no
reset.

==========================  ================  ============  =============================
Signal                      From              Scheme        Synchronizer or qualifier
==========================  ================  ============  =============================
``pwr_off_req``             pin               synchronizer  ``u_sequencer.u_sync_off_req``
``pwr_bank_good``           pin               synchronizer  ``u_sequencer.u_sync_bank_good``
transfer request toggle     ``ring_clk``      synchronizer  ``u_core_link.u_sync_request``
transfer acknowledge        ``clk``           synchronizer  ``u_ring_regs.u_sync_acknowledge``
command word (16 bits)      ``ring_clk``      qualified     request toggle, taken by
                                                            ``clk`` when it changes
snapshot word (92 bits)     ``clk``           qualified     acknowledge toggle, taken by
                                                            ``ring_clk`` when it changes
``rst_n``                   pin               reset         ``u_core_reset``,
                                                            ``u_axi_master.u_reset``
``ring_rst_n``              pin               reset         ``u_ring_reset``
``test_mode``, ``scan_en``  pin               static        held in each mode
==========================  ================  ============  =============================

Each synchronized path is bounded by ``set_max_delay`` of one period of the
faster clock, with a hold false path, so the held word is settled before the
toggle that qualifies it arrives.

12.2 Transfer
-------------

The ring and the core exchange one transfer at a time. The ring side starts a
transfer when its request toggle equals the synchronized acknowledge and no
acknowledge change is pending: it loads the command word and inverts the
request toggle at the same edge. The core side compares the synchronized
request with its acknowledge register, which loads the synchronized request at
every edge. In the cycle in which they differ it answers: it acts on the
command word, loads the snapshot word and, through the acknowledge register,
completes the transfer. The ring side sees the synchronized acknowledge change,
loads its copies from the snapshot word at that edge and starts the next
transfer one cycle later, so each command word reflects every earlier
snapshot. A round trip takes about three ``ring_clk`` cycles, which sets the
refresh rate of the status copies.

The command word holds ``BIST_CTRL`` bank and start and ``INJECT`` kind, bank
and arm. The snapshot word holds the fields in the following table.

=====================  =====  =================================================
Field                  Bits   Meaning
=====================  =====  =================================================
state                  3      sequencer state code
off_ack                1      ``pwr_off_ack``
events                 5      ``ERR_STATUS`` events since the last snapshot
address valid          1      a new uncorrectable or poisoned read was seen
address                36     its byte address, bits 39:4
corrections            16     words corrected since the last snapshot,
                              saturating
tag errors             8      ``sts_tag_err`` of each bank
BIST active, bank      4      a BIST run is in progress on that bank
result valid, bank     4      a march test ended since the last snapshot
result fail            12     its failing macros
BIST taken             1      the command's start was taken or discarded
inject done            1      the command's arm was carried out or discarded
=====================  =====  =================================================

The core keeps each event, address, count and result from the cycle it arrives
until the snapshot that carries it, and clears it at that edge. The events
come from the clamped bank outputs and the AXI master: bit 0 from
``sts_err_valid`` without ``sts_err_poison``, bit 1 from ``sts_err_valid``
with ``sts_err_poison``, bit 2 from any ``sts_tag_err``, bits 3 and 4 from
the AXI read and write errors. When several banks report an error in one
cycle, the lowest bank's address is kept.

12.3 Commands and resets
------------------------

A command's bits stay set in the ring until a snapshot reports them, and the
ring sends them again with every transfer until then. A snapshot answers the
command launched last, and a start or arm written since that launch stays set
(section 11.2), so the answer to an older command never clears a newer write.
The core therefore acts on each written start or arm at most once, as follows:

- start is taken when the sequencer is ready and ``pwr_off_req`` is low; the
  run begins at that edge and the snapshot reports it taken;
- arm of a kind from 1 to 7 arms the named bank when no injection is armed or
  waiting to be reported; the snapshot that follows the bank's
  ``sts_inject_done`` reports it done, and the core ignores the arm that
  arrives with that transfer;
- a command without arm disarms the bank, and an injection that was not yet
  performed is dropped. The ring sends one when it no longer holds the arm
  (after ``ring_rst_n`` or a write of arm 0), and once between an arm already
  sent and an arm 1 written over it, so the old injection is dropped before
  the new arm arrives;
- while ``rst_n`` is asserted the core answers every transfer with a snapshot
  of the off state in which taken and done repeat the command's start and arm,
  so a command that reaches the core in reset is discarded and its bit clears.

The handshake registers have no reset. The acknowledge register follows the
synchronized request in reset as outside it, so ``rst_n`` alone never leaves a
transfer stuck. The core's record of a finished injection has no reset either,
so an injection performed just before ``rst_n`` is still reported and its arm
is never sent again. An injection armed but not yet performed is lost with the
bank's state, and the next transfer arms the bank again.

The ring's request toggle and command word are not reset either, and the ring
starts no transfer while ``ring_rst_n`` is asserted, so a transfer in flight
when the ring is reset completes with a stable command word and is answered
once. Its snapshot is then discarded by the registers in reset, and the next
transfer refreshes them. That transfer starts at the first edge after the
reset, before the ring can take a write, so its command carries no arm. It
disarms any bank that the core still holds armed, and the core's report of an
injection performed during the reset arrives with it. The ring clears arm only
with the answer to a command that carried arm, so that report never clears an
arm written after the reset.

13 Power sequencer
==================

13.1 States
-----------

The sequencer's state register holds the ``STATUS`` code. The outputs in each
state are given in the following table.

====  ===========  =====  ======  ==========  ============  =====  =============
Code  State        Clamp  Clocks  Bank reset  pwr_off_ack   Ports  Hint dispatch
====  ===========  =====  ======  ==========  ============  =====  =============
0     off          set    off     asserted    high          low    discard
1     bank reset   set    on      see below   low           low    discard
2     walk         free   on      released    low           low    see below
3     ready        free   on      released    low           open   dispatch
4     drain        free   on      released    low           low    wait
5     flush        free   on      released    low           low    wait
6     BIST         free   on      released    low           low    wait
====  ===========  =====  ======  ==========  ============  =====  =============

Hints are discarded in the walk after power-up and wait in the walk that ends
a BIST run (section 9).

The clamp, clock enable, bank reset and the ``ctl_walk``, ``ctl_flush`` and
``ctl_bist`` pulses are registers. ``pwr_off_ack`` is a register that rises one
edge after the state becomes off and falls at the edge that leaves it. It
resets high with the rest of the off state. A 5-bit counter clears at every
state change and counts the cycles in the state. A target register holds the
banks that a walk, flush or march applies to: all eight for power-up and
power-down, one for BIST. The BIST bank register, which names the bank under
test to the core link, is loaded from the command word only at a drain begun
by a taken start. A drain begun by ``pwr_off_req`` leaves it alone, since the
ring may be changing the command word at that edge. The done inputs are registered once and read only
from the third edge after their pulse, so a done level left from an earlier
pulse is never taken.

13.2 Transitions
----------------

Every transition is given in the following table. Off_req and bank_good are
the synchronized ``pwr_off_req`` and ``pwr_bank_good``, and a done condition
applies to every target bank.

===========  ==============================================  ===========  ===================================
From         Condition                                       To           Action at the edge
===========  ==============================================  ===========  ===================================
any          ``rst_n`` asserted                              off          every register to its reset value
off          not off_req and bank_good                       bank reset   clocks on, targets all
bank reset   counter at 15                                   bank reset   bank reset released
bank reset   counter at 17                                   walk         clamp free, ``ctl_walk`` to targets
walk         counter 2 or more and ``sts_walk_done``         ready        BIST run ends
ready        off_req                                         drain        targets all
ready        BIST start taken, not off_req                   drain        targets the bank, BIST run begins
drain        quiet for 4 cycles                              flush        ``ctl_flush`` to targets
flush        counter 2 or more, ``sts_flush_done``, no BIST  off          clamp set, clocks off, bank reset
flush        counter 2 or more, ``sts_flush_done``, BIST     BIST         ``ctl_bist`` to the bank
BIST         counter 2 or more and ``sts_bist_done``         walk         result to the core link,
                                                                          ``ctl_walk`` to the bank
===========  ==============================================  ===========  ===================================

The bank reset is asserted for the 16 gated clock edges that follow the edge
at which the clocks start. Its release and the release of the clamps are two
cycles apart, and the walk pulse reaches the banks in the cycle after that.

Drain is quiet in a cycle in which no port holds a request, no bank select
register is set and every bank's ``sts_idle`` was high at the previous edge.
Four such cycles in a row cover the two cycles in which a bank's ``sts_idle``
can still lag a grant. ``pwr_off_req`` is read only in the ready state, so a
power-down that arrives during a walk or a BIST run starts when it ends.
Every walk starts with its banks idle: two cycles after the bank reset at
power-up, and after the drain, flush and march of a BIST run. A
bank's ``sts_*_done`` must be low at the edge at which it samples the pulse
that starts the work, or earlier.

14 Bank clocks and scan
=======================

Each bank's ``clk`` pin is driven by an ``rpc_clock_gate``, which wraps the
kit's ``ICGx2_ASAP7_75t_R``. Its enable is the sequencer's clock enable, and
its test enable is ``scan_en``, so the banks shift whatever the sequencer
holds. The enable register changes just after an edge and the gate's latch
takes it in the low phase that follows, so the first gated edge is the one
after the enable edge and the last is the one at which the enable falls.

``scan_in[2b+1:2b]`` drive bank b's ``scan_in``, and bank b's ``scan_out``
reaches ``scan_out[2b+1:2b]`` through its clamp (section 8). ``scan_out[19:16]``
are tied low in the RTL. The flow stitches the top's own flops into them, with
``scan_out[19]`` for the ``ring_clk`` flops alone. Every bank's ``scan_en`` is
the pin.

15 Resets
=========

15.1 Synchronizers
------------------

``rst_n`` and ``ring_rst_n`` each pass an ``rpc_reset_sync`` in their own
domain: two flops that the pin clears asynchronously and that release
through two edges of the clock. Every other flop has a synchronous reset from
that output, or none. While ``test_mode`` is high the output is the pin
itself, so the tester controls resets directly. Data registers that are only
read behind a valid bit have no reset.

``rst_n`` has two synchronizers. ``u_core_reset`` sits at the west edge and
resets every core register, and gates ``req_ready`` and ``hint_ready``.
``u_axi_master.u_reset`` sits in the east strip and drives only the gates of
``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_arvalid``, ``m_axi_bready`` and
``m_axi_rready``, because the core synchronizer is too far from the east pins
for the 0.500 ns output budget. Both are cleared by the pin at once. Their
release can differ by one edge, which no output shows: the AXI4 valid
registers stay low long after the release, because the banks are still held
in their clocked reset, and ``m_axi_rready`` and ``m_axi_bready`` rise with
the AXI master's open register, which is set one edge after the core release
and so never before the gate is open. Synthesis is told to keep the two
synchronizers apart, since it would merge them.

The gated outputs leave from copies of the AXI4 master's valid and open
registers (``ar_valid_pin_q``, ``aw_valid_pin_q``, ``out_valid_pin_q`` and
``open_pin_q``), which load the same next state and drive nothing but the
gates. The copies, the gates and ``u_axi_master.u_reset`` are placed at the
east pins, while the originals stay with the logic that reads them. The
copies are kept in synthesis, which would otherwise merge each with its
original.

The effects of each reset are given in the following table.

==============  ===============================================================
Reset           Effect
==============  ===============================================================
``rst_n``       ports, arbiter, hint queue, AXI master, sequencer and core link
                to their reset values; the sequencer to off, which holds the
                banks in their clocked reset at the next power-up; ready pins
                and AXI valids low from the assertion
``ring_rst_n``  ring node and every ring register; the transfer in flight
                completes; ``ring_out_valid`` low from the assertion
``bank reset``  the banks, as a synchronous reset from the sequencer, 16 clock
                edges at each power-up
==============  ===============================================================

15.2 Minimum lengths
--------------------

A reset pulse of any length clears the synchronizer at once, and the
synchronized reset then stays low for the two edges that release it, so every
flop with a reset sees at least two edges of it. That is enough for every
register of the core and of the ring. The lengths are set by the handshake
registers, which have no reset and start in any state. The items are given in
the following table.

==============  =================================================  ===========
Reset           Item                                               Edges
==============  =================================================  ===========
``rst_n``       synchronous reset of every core register           1
``rst_n``       a transfer pending from an unknown start must be   3
                answered in reset: two synchronizer flops and the
                answer
``ring_rst_n``  synchronous reset of every ring register           1
``ring_rst_n``  the answer to that transfer must be consumed in     3
                reset: two synchronizer flops and the change
                detector
==============  =================================================  ===========

The core needs three ``clk`` edges and the ring three ``ring_clk`` edges of the
pin. The interface asks for 8 ``clk`` and 4 ``ring_clk`` cycles, which covers
both with margin. The core's answer comes within three ``clk`` cycles, far
less than one ``ring_clk`` cycle, so a ring reset of 4 cycles asserted with
``rst_n`` consumes it. The bank reset is not set by a pin: the sequencer
holds it for 16 edges, which covers the bank's own reset needs given in
Ancud-RPC Specification, section 6.
