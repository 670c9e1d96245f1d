.. ===========================================================================
.. testbench.rst : the self-checking testbench of rpc_top
.. ===========================================================================

==========================
Ancud-RPC Testbench
==========================

1 Design
========

The testbench ``rpc_tb`` drives ``rpc_top`` at its ports and checks every
response, every L2 transfer and every register read against a reference model
of its own. It was written from Ancud-RPC Interface, the requirements,
Ancud-RPC Specification, Ancud-RPC Integration Notes and Ancud-RPC Design
Review. Its checks come from those documents alone, and the RTL was read only
to find which behaviour a surviving mutant changes. It never refers to a signal inside the design, uses no DPI, writes no file and
overrides no parameter, so the same bench runs on the RTL and on the netlists.

Verilator builds it with ``--binary --timing``. Each run is chosen by
``+test=NAME``, random runs also take ``+seed=N``, and the clock period comes
from ``+period_ns``, which sign-off appends last. A run ends with
``BENCH PASS``, or with ``BENCH FAIL`` and the number of errors. Every failed
check prints one ``BENCH FAIL`` line with the cycle and what was expected and
seen. A rule that a design breaks again and again is reported at its first
breach and then only counted, so that it hides no other check, and a run stops
after 20 errors.

The bench is made of the modules in the following table, one per file in
``tb/``.

======================  ===================================================
Module                  Function
======================  ===================================================
``rpc_tb_pkg``          shared state, reference model of the memory, request
                        records, random numbers, timed helpers
``rpc_tb``              clocks, the design as ``dut``, the components, run
                        selection, the closing flush check and figures
``rpc_tb_port``         request driver of one port, from a queue or at random
``rpc_tb_hint``         hint driver and hint queue checks
``rpc_tb_l2``           AXI4 slave with the L2 memory, latencies and
                        injected errors, and the AXI rules of the interface
``rpc_tb_ring``         ring master, with background packets and node checks
``rpc_tb_scoreboard``   acceptance, responses, order, hit bound, write-back
                        data and the outputs that must stay quiet
``rpc_tb_test_*``       directed scenarios, grouped by run
======================  ===================================================

A second bench, ``rpc_bank_tb`` in ``tb/rpc_bank_tb.sv``, drives one bank at
its own ports and is the bank's main bench at sign-off (section 11).

2 Clocks, sampling and resets
=============================

``clk`` runs at ``+period_ns`` rounded to whole picoseconds per half period,
0.944 ns for the specification's 0.9434 ns. ``ring_clk`` runs at 10 ns and
starts 3.217 ns later, so its edges drift against ``clk`` and never line up.
``scan_en``, ``test_mode`` and ``scan_in`` are held at 0.

The bench drives the port, hint and AXI inputs at the falling edge and
samples the outputs 0.1 ns later, so that nothing races the rising edge on RTL
or on a netlist without delays. A handshake seen then happens at the next
rising edge, which is the edge the bench records. The ring is driven and
sampled in the same way on ``ring_clk``. The resets and the power handshake
inputs, which are asynchronous, are also changed at random points of a
cycle.

No output is judged before a reset has acted. The core outputs are judged from
the eighth rising edge with ``rst_n`` low, the minimum length of Ancud-RPC
Interface, section 9. From then on, while ``rst_n`` is low, every response
output, ``req_ready``, ``hint_ready``, the AXI valid signals, ``m_axi_rready``
and ``m_axi_bready`` must be low. Requests that were accepted before the
reset are dropped from the model together with the dirty data, so that the L2
is the truth again. The ring output is judged from the second ``ring_clk``
edge under ``ring_rst_n``. ``scan_out`` is not checked, because the interface
leaves it unspecified in functional mode.

The outputs that take a transfer are held to more, because no port may take
a transfer while the logic behind it is in reset (Ancud-RPC Specification,
section 9). Once a first ``rst_n`` has been released, ``req_ready``,
``hint_ready``, ``m_axi_rready``, ``m_axi_bready`` and the AXI valid signals
must be low at every sample at which ``rst_n`` is low, from the first one
after the assertion. Once a first ring reset has acted, ``ring_out_valid``
must be low at every sample at which ``ring_rst_n`` is low or was low at the
last ``ring_clk`` edge, so a packet taken in reset never leaves. These checks
sit in ``rpc_tb_test_reset`` and act in every run.

3 Reference model
=================

3.1 Memory
----------

The model keeps the value of every 16-byte beat that a run has touched. The L2
starts with word w (0 to 3) of the beat at byte address A equal to
(A/16) x 2654435761 + w x 2246822519, modulo 2\ :sup:`32`, and the model reads
a beat's first value from the L2 model when the beat is first used, so both
agree on it.

Each write adds a value to its beat, stamped with its port and the edges of
its acceptance and response. A value x took effect before a value y for
certain when x came from the L2, when both came from one port and x was
accepted first, when x was accepted more than three cycles before y, or when
x was answered at or before the edge that accepted y. This is the ordering of
Ancud-RPC Interface, section 3.4: one port in acceptance order, two ports in
grant order, which can differ from acceptance order by up to three cycles. A
read may return any value that was not certainly written after it and is not
certainly overwritten by a value that certainly came before it. A read that
follows only answered writes settles the beat to the value it returned. The
random traffic never lets two ports race on a beat with a write, so there the
model is exact, and the races of the ordering run are checked by this rule.

A value also has a state, given in the following table.

==========  ===================================  ====================================
State       Origin                               Read answer expected
==========  ===================================  ====================================
good        port write, clean L2 beat            the data, ``rsp_err`` low
poisoned    L2 beat with RUSER or an RRESP       the data as stored, ``rsp_err`` high
            error, written-back bad beat
double      port write with ``INJECT`` kind 2    word 0 with two bits inverted, the
                                                 rest as written, ``rsp_err`` high
maybe       write that a reset may have caught   good, or double
            during an ``INJECT`` transfer
==========  ===================================  ====================================

A tag parity error makes every request to its set expect ``rsp_err`` with zero
data, and a write to that set leaves no value.

3.2 Write-backs
---------------

At each AW handshake the model takes, for each beat of the line, the values
that the write-back may carry: those accepted before the AW that are not
overwritten by a write answered before it. A W beat must match one of them. A
good value must arrive with ``m_axi_wuser`` low and its exact data, which is
also the corrected data of a beat with a single-bit error. A poisoned or
double value must arrive with ``m_axi_wuser`` high, and the L2 then holds it
as poisoned with whatever data was sent.

Only dirty lines are written back, and a write takes effect in one copy of a
line only, so every write-back of a line needs a write of its own. The model
counts, for each line, the writes accepted outside a set in error and the AW
handshakes, and the second count may never pass the first. Both counts start
again at every ``rst_n`` and at every ``pwr_off_ack``, after which no line is
dirty. A BIST run leaves each line of its bank one write-back more than it has
written back, for the flush, and no more.

3.3 Flush check
---------------

Every run ends by draining the ports and raising ``pwr_off_req``. When
``pwr_off_ack`` rises, no request, read or write may be open, and every beat
that the run touched must be in the L2 with the model's value and poison
state. This checks that every dirty line reached the L2, and it is repeated at
every power-down inside a run.

4 Checks
========

The checks made in every run are given in the following table, with the
section of Ancud-RPC Interface that states each rule.

=========  ==================================================================
Section    Check
=========  ==================================================================
2.2, 3.2   every accepted request is answered once, on its port, with its
           ``id`` and ``write`` bit, and nothing else is answered
2.2        all response outputs zero while ``rsp_valid`` is low
3.4, 6     read data and ``rsp_err`` as the model allows, write responses
           with zero data
3.3        no response earlier than the fifth edge after acceptance
3.3        a certain hit answered by the eighth edge, the interface's worst
           case within the nine allowed, and at exactly the fifth when it won
           its bank at once
3.2        every port ready within 40 cycles once nothing is open, outside a
           power-down
3.4        responses of one port to one line in acceptance order
4, 8       no answer without a fill of the line since the last walk
3.2, 8, 9  ``req_ready`` low in reset, while ``pwr_off_ack`` is high, for 64
           cycles after a reset or power-up starts, and from 16 cycles after
           ``pwr_off_req``
4          ``hint_ready`` low only after 16 hints since the reset
3.2, 4, 5  ``req_ready``, ``hint_ready``, ``m_axi_rready``, ``m_axi_bready``
           and the AXI valid signals low from the assertion of ``rst_n``
           (section 2)
7.1        ``ring_out_valid`` low from the assertion of ``ring_rst_n`` and
           after an edge taken in reset (section 2)
8          ``req_ready`` no sooner than 80 edges after ``pwr_off_ack`` falls,
           16 for the bank reset and 64 for the walk
2.4        AXI valid and payload held until the handshake
2.4, 5     AW and AR addresses line-aligned, IDs carry the bank
5          IDs name staging line 0 and a bank has one read open at most,
           since each bank has one staging line (Ancud-RPC Integration
           Notes, section 2)
3.3, 5     an AR only for a line with an accepted request still open
5          a write-back only for a line written since it was last clean
           (section 3.2)
5          an AR not before the B of a write-back of its line, W beats in the
           order of their AWs with ``WLAST`` on the fourth beat
5          ``m_axi_rready`` and ``m_axi_bready`` high from the third edge
           after ``rst_n`` rises
8          no AXI valid while ``pwr_off_ack`` is high
7.1        ring node: empty slots stay empty, responses pass unchanged, other
           requests lose one hop, hop-0 requests return as responses with the
           written or read data
7.1, 7.2   ``ID`` value, unmapped addresses read zero
8          the flush check of section 3.3
=========  ==================================================================

5 L2 model
==========

The L2 model is an AXI4 slave. AR, AW and W ready are each withheld at random
(10% to 20% of cycles, by run), and W is taken only behind its write address,
as AXI allows a slave to do. The first R beat follows its AR after 6 to 40
cycles by default, 8 to 24 in the workload and 20 to 60 in the power run, beats of different IDs interleave at
random, beats of one ID keep address order, and 15% of cycles carry no beat.
The B response follows the last W beat after 3 to 30 cycles. A run can give a
line its own read or write delay, and any beat a RUSER poison flag or an RRESP
error (SLVERR or DECERR), and any line a BRESP error.

A burst is written to the memory when its fourth beat arrives, with the poison
flag of each beat from ``m_axi_wuser``, and a good beat clears an RRESP error
injected at that address. While ``rst_n`` is low the model drops every open
burst, as ARESETn requires, and a burst cut short never reaches the memory.

6 Hit bound
===========

A request is a certain hit when its line was filled before the edge that
accepted it (the edge after the R beat with ``m_axi_rlast``), at most four
lines of its set have been used since the last walk, no earlier request to the
line that is not a certain hit is still open, and its set has no tag parity
error. With four lines or fewer in use, a set always has a free way, so no
miss can take the line. When a fifth line is first requested, requests to the
set accepted in the three cycles before lose their status, since that miss can
be granted ahead of them.

A certain hit must be answered by the eighth edge, which Ancud-RPC Interface,
section 3.3, gives as the worst case, and a breach of the nine edges of the
requirements is reported as such. It must be answered at exactly the fifth
edge when it won its bank at once, which the bench knows
when no other request to that bank was accepted at the same edge and every
request to the bank accepted in the three cycles before won at once too.

7 Runs
======

The runs are listed in the following table, as ``design.json`` gives them to
sign-off. Every run starts with both resets and the power-up walk and ends with
the flush check.

==========================  =====================================================
Run                         Drives and checks
==========================  =====================================================
``+test=workload``          fills four full sets of every bank, dirties a
                            quarter, then for 1,000 cycles every port reads
                            every cycle, the four ports on four different
                            banks, every read a certain hit at five edges; then
                            2,500 cycles of mixed traffic with misses, fills,
                            write-backs and hints
``+test=random +seed=N``    random reads and writes from all ports on 128 lines
                            whose sets hold 4, 5 and 7 lines, random hints,
                            phases locked on one bank and idle gaps, with
                            poisoned, SLVERR, DECERR and BRESP-error addresses;
                            even seeds give the L2 1 to 6 cycles of read
                            latency and 35% ready stalls, odd seeds the
                            default
``+test=order``             the cases of Ancud-RPC Interface, section 3.4, and a
                            re-miss behind a slow B in every bank
``+test=errors``            ``INJECT`` kinds 0 to 3, ``CORR_COUNT``,
                            ``ERR_STATUS``, ``ERR_ADDR_*``, ``TAG_ERR``, poison
                            and AXI errors, a power cycle with bad beats, then
                            kinds 4 to 7 on every word of every bank
                            (section 7.3), then ``INJECT`` written again 1 to
                            6 ring edges after an arm, a disarm or an
                            injected write (section 7.9)
``+test=power``             power-down in mid traffic with misses open, the off
                            state, ``pwr_bank_good`` low, both orders of the
                            power-up inputs, ``STATUS`` states, an idle cycle
``+test=bist``              BIST of bank 2 under traffic, a second run of bank
                            2, then six pairs of starts for two banks, 1 to 6
                            ring edges apart, and every bank not yet tested,
                            through ``BIST_CTRL`` and ``BIST_RESULT``
                            (sections 7.6 and 7.9)
``+test=reset_core``        ``rst_n`` in mid traffic, with writes and reads open
                            on the L2, at 8 cycles and longer; ``rst_n`` in each
                            cycle of ``INJECT``, ``STATUS`` and ``BIST_CTRL``
                            transfers, in each cycle of a miss and in each
                            state of a BIST run (section 7.5); ``rst_n`` in
                            each ``clk`` cycle of the transfer that carries an
                            ``INJECT`` and in each cycle of the bank reset
                            (section 7.8)
``+test=reset_ring``        ``ring_rst_n`` in mid traffic at 4 ring cycles, a
                            write in the first ring cycle after it, full-rate
                            hits across it, and in each half ring cycle of
                            ``INJECT`` and ``STATUS`` transfers; in each cycle
                            of the bank reset, and in each quarter ring cycle
                            of the transfer that carries an ``INJECT``, with
                            and without a write to its bank; ``INJECT`` arm
                            cleared before a write (section 7.8)
``+test=reset_both``        a start with no reset and noise and register writes
                            on every input, then both resets at their minimum
                            lengths, in mid traffic three ways of overlap,
                            across a ``BIST_CTRL`` transfer, in each ``clk``
                            cycle of the transfer that carries an ``INJECT``
                            and in each cycle of the bank reset; power-up
                            started in each ``clk`` cycle of that transfer, and
                            power cycles in mid traffic (section 7.8)
``+test=queues``            held-request queue stop, a slot starved by port
                            traffic, a full hint queue, 16 to 32 dirty marks at
                            once in every bank, misses with dirty victims in
                            every staging line, full contention, a starved
                            miss, the pseudo-LRU tree across a mark copy and a
                            read miss in the second miss entry in every bank
                            (section 7.4)
``+test=hints``             victim choice with hints, all ways hinted, a hint for
                            a line not resident, a write hit just before its
                            eviction, two misses for one way, then after a power
                            cycle the pseudo-LRU order in every set of every
                            bank (section 7.2)
==========================  =====================================================

In every run the ports keep their requests up through resets and power
changes, so each reset and power-up is followed by an access in its first
cycle, which may not be accepted before ``req_ready`` allows it.

7.1 Ordering run
----------------

The ordering run covers the rows of Ancud-RPC Interface, section 3.4, as given
in the following table.

=====================================  ==============================================
Case                                   Scenario
=====================================  ==============================================
one port, one line                     writes and reads on a missing line, then on
                                       the resident line, in one port
one port, different lines              a miss held 60 cycles by the L2 and a hit
                                       behind it, which must pass within the bound
two ports, one line, same cycle        two writes, a read and a write, on a resident
                                       and on a missing line; later reads settle it
two ports, different cycles            writes 1 to 6 cycles apart: free up to three,
                                       acceptance order beyond
hit against the fill                   five requests held behind a slow fill, then
                                       every port on the line for 60 cycles across
                                       the end of the fill and its replays
hit against the eviction               a write to the only unhinted line 0 to 5
                                       cycles after the miss that takes it, dirty and
                                       clean, with the write-back's B held 40 cycles
write-back against a re-miss           reads of the evicted line behind its slow B
hint against victim choice             a hint and a miss in one cycle; the victim
                                       must be one of the two unhinted lines
=====================================  ==============================================

It also holds a read of ``tr0`` for lack of a miss entry behind six slow
misses, then writes the line from ``tr0``, and checks that the read is answered
first with the old data.

Last, every bank takes a miss into a set of four dirty lines whose B responses
the L2 holds for 150 cycles. As soon as the victim's AW is seen, a read and a
write of the victim follow on two other ports. The read must be answered with
the written-back data, no sooner than 150 cycles after that AW, and the AR
check of section 4 fails any read of the line before its B.

7.2 Victim order
----------------

After a power cycle, so that every set starts from the walk, the hints run
predicts every victim in all 512 sets with a model of the pseudo-LRU tree of
Ancud-RPC Bank, section 4.1, and of the victim rule of Ancud-RPC Interface,
section 4, which takes a free way first. No line of these sets is hinted. The
model keeps the line, valid and dirty state of each way, and takes each access
in the order of its own set, since every access in a set waits for the one
before it. After each response the bench checks the prediction at the L2, as
given in the following table.

==========================  =====================================================
Prediction                  Seen on the L2 since the access was sent
==========================  =====================================================
hit                         no AR of the line, no AW of a line of its set
miss, free or clean victim  one AR of the line, no AW of a line of its set
miss, dirty victim          one AR of the line, and one AW of its set, for the
                            victim
==========================  =====================================================

A clean victim shows later, when its line is accessed again and misses. Sets s
and s - 32 of a bank form a pair, and four pairs of each bank run at once from
random ports. Each set is filled with four lines by reads. The first two
accesses after the walk in every bank are misses to set 63, one edge apart,
which take ways 0 and 2 in either order of their replays.

Each pair then checks that a dirty mark survives a mark copy of its set. All
other accesses wait meanwhile, so the bank's round-robin pointer moves only
with this pair's grants. Four reads of one line accepted at one edge show the
pointer by the order of their responses, and the pointer is back in place after
the four grants. Four requests accepted at the next such edge are then granted
in a known order: write hits to two clean lines of one set, then two reads of
one line of the other set. The first write's mark copy meets the first read's
table update, and the second write's mark must survive it. The ways of the set
are touched again so that the second written line is the pseudo-LRU victim,
and a miss in the set must write it back. Each set of the pair takes the
writes once.

Last, the sets of each pair share six lines in six random steps. Half of them
send one access to each set on two ports, the second accepted at least one edge
after the first, so that its table update falls between the first one's and
the first one's mark copy or invalidation. About 3,300 misses and 750 dirty
victims are checked.

7.3 Error injection
-------------------

The errors run ends by reaching every decoder of every bank with ``INJECT``
kinds 4 to 7 of Ancud-RPC Interface, section 7.3. One line of each bank is made
resident. Each injection arms the bank, writes one beat of the line and reads
it back, and ``INJECT`` must then read with ``arm`` clear and the kind, bank
and bit as written. The injections of each bank are given in the following
table.

==========  ==========================  =============================================
Kind        Bit positions               Expected read
==========  ==========================  =============================================
4           0 to 31                     the written data, ``rsp_err`` low, 4 counts
7           j + 6 (bank mod 5), j from  the written data, ``rsp_err`` low, 4 counts
            0 to 5
6           the bank number             the written data, ``rsp_err`` low, 4 counts
5           4 x bank to 4 x bank + 3    bits b and (b+1) mod 32 of every word
                                        inverted, ``rsp_err`` high
==========  ==========================  =============================================

Every data position, every check bit c\ :sub:`0` to c\ :sub:`5` and the parity
bit of every word of every bank is thus inverted once, and each pair of
neighbouring bits once over the eight banks. ``CORR_COUNT`` is cleared at the
start and must then read exactly 4 for each corrected read, after the single
errors of each bank and again after its double errors. The double errors must
set ``ERR_STATUS`` bit 0 alone and record the address of the last one. Three
of the four beats are then written again, which must leave good beats, and the
fourth reaches the L2 at the closing flush with ``m_axi_wuser`` set.

7.4 Contention and starvation
-----------------------------

In each bank in turn, the four ports read and write one resident full set in
every cycle for 24 rounds, port p on beat p alone. Every request must be a
certain hit answered by the eighth edge, so no port waits for more than three
grants.

Then in each bank the four ports read a resident full set for 100 rounds, and
port 0's eleventh request is a read of a line in a free set, which the L2
answers 20 cycles after its AR. Ancud-RPC Interface, section 3.2, lowers every
``req_ready`` once a slot request has waited 16 cycles. The slot follows within
one more cycle for the stop to reach ``req_ready`` and four for the requests
already held in the port registers, so each slot takes at most about 24
cycles. A miss to a free way takes five slots, four fill beats and its replay
(Ancud-RPC Specification, section 4.3), so it must be answered within

    20 + 5 x 24 + 50 = 190 cycles

of its acceptance, where 50 cycles cover the stages, the AXI handshakes and
the L2's random stalls. The worst seen is 138 cycles. The bench also checks
that the four ports keep the bank busy for at least 190 cycles after the miss
is accepted, so a stop that never comes fails the bound.

In set 30 of every bank, filled from the walk, a write hit to the clean line
of way 3 is followed in the next cycle by three reads of way 1 of another
set, so the write's mark copy writes its tag while the bank's last table
update is the other set's. A miss in the written set and reads of its old
lines then show, against the pseudo-LRU model of section 7.2, that the copy
left the set's tree as the write had set it.

Last, each bank takes a write miss from port 0, then three reads of the same
line and a read miss of another line in the next cycle. The reads of the
first line keep its miss entry replaying after its fill, so the read miss,
which waits for the staging line, takes a second entry. Its fill waits 40
cycles in the L2, and from its AR the four ports write one dirty resident set
for 120 rounds, so its fill beats are written between port writes. The read
miss must leave its line clean, and the write-back count of section 3.2 fails
the run if the closing flush writes that line back.

7.5 Resets in a miss and in BIST
--------------------------------

The core reset run lands ``rst_n`` in each step of a miss. A write miss into a
set of four dirty lines, with a read of the same line held behind it, is reset
0 to 63 cycles after its acceptance, in bank k mod 8 for offset k. Reads take
10 cycles in the L2 and B responses 8, so the resets fall in the invalidation,
the eviction reads, the write-back, the wait for B, the read, the fill, the
replay and the held request's replay. After each reset the four lines and the
missing line are read again from the L2.

``rst_n`` also lands in BIST runs of banks with four dirty lines, while a read
of another bank waits 150 cycles in the L2: in the drain, in the flush, at the
start of the march, 2,500 and 4,900 cycles into it, and in the walk that ends
it, each state found by polling ``STATUS``. After each, ``BIST_RESULT`` must
read not busy and ``BIST_CTRL`` start clear, and the lines are read again from
the L2. A full run of one of those banks must then pass.

7.6 BIST results
----------------

Each single BIST run of the bist run polls ``BIST_CTRL`` until start reads
clear and then polls ``BIST_RESULT`` of the bank. Ancud-RPC Bank, section 10,
gives the march 5,120 cycles. The bench sees the start taken up to a few ring cycles
late, so done must not read set sooner than 4,920 cycles after that. Bank 2 is
tested twice in a row, so the second run must clear the done bit and failing
macros of the first. Every run must end done, not busy and with no failing
macro.

7.7 Reset coverage
------------------

Each reset is tested in the cases that the requirements ask for, by the runs
in the following table. The bank reset is the clocked reset that the
sequencer holds for 16 edges at every power-up (Ancud-RPC Specification,
section 6). The bench can neither shorten it nor assert it alone, so its cases
are reached through power cycles and through ``rst_n``, after which every
power-up starts again.

==============  ==========================  ==============  ==========================================
Reset           Case                        Run             Scenario
==============  ==========================  ==============  ==========================================
``rst_n``       alone in mid traffic        reset_core      six resets under random traffic on every
                                                            port, the hint port and the ring, one with
                                                            a write-back burst and reads open on the
                                                            L2, at 8 cycles and longer
``rst_n``       access in the first cycle   every run       requests held on every port through each
                after it                                    reset, taken at the first edge with
                                                            ``req_ready`` high and never within 64
                                                            edges of the release; a write, three
                                                            reads and a hint held through each step
                                                            of section 7.8
``rst_n``       minimum length, alone       reset_core      8 cycles at a random phase in mid
                                                            traffic, in each step of a miss, of a BIST
                                                            run and of a transfer
``rst_n``       minimum length, together    reset_both      with ``ring_rst_n`` at 4 ring cycles, in
                                                            three overlaps in mid traffic, in each
                                                            cycle of a transfer and of the bank reset
``rst_n``       random start                reset_both      both resets together after noise and
                                                            writes of ``BIST_CTRL``, ``INJECT`` and
                                                            ``ERR_STATUS`` with no reset
``rst_n``       each cycle of a transfer    reset_core      68 steps of one ``clk`` cycle
``ring_rst_n``  alone in mid traffic        reset_ring      four resets under random traffic, and
                                                            full-rate hits on four banks across one
``ring_rst_n``  access in the first cycle   reset_ring      a ring write in the first ring cycle
                after it                                    after each reset in mid traffic, and an
                                                            ``INJECT`` write at the first edge that
                                                            the ring takes after each transfer step
``ring_rst_n``  minimum length, alone       reset_ring      4 ring cycles in every reset of the run
``ring_rst_n``  minimum length, together    reset_both      as for ``rst_n``
``ring_rst_n``  random start                reset_both      as for ``rst_n``
``ring_rst_n``  each cycle of a transfer    reset_ring      32 steps of a quarter ring cycle,
                                                            with a write to the armed bank in
                                                            the reset, and 32 without
bank reset      alone in mid traffic        reset_both,     four power cycles with random traffic on
                                            power           every port, the hint port and the ring
                                                            throughout; a power-down with misses open
bank reset      access in the first cycle   reset_both      a write, three reads and a hint held
                after it                                    through each power-up of the transfer
                                                            steps, taken at the first ready edge,
                                                            since the walk follows the bank reset
bank reset      minimum length, alone       every run       ``req_ready`` no sooner than 80 edges
                                                            after ``pwr_off_ack`` falls (section 4)
bank reset      minimum length, together    reset_core,     ``rst_n``, ``ring_rst_n`` and both,
                                            reset_ring,     asserted in each of the 20 cycles that
                                            reset_both      follow the fall of ``pwr_off_ack``
bank reset      random start                reset_both      the first power-up walks the banks from
                                                            the state that the noise left
bank reset      each cycle of a transfer    reset_both      power-up started in each of 68 ``clk``
                                                            cycles
==============  ==========================  ==============  ==========================================

On RTL every flop starts from the simulator's initial value, so the random
start of the table rests on the noise that the run drives before its first
reset. Sign-off's gate-level check runs every run on the synthesized and the
final netlist from three random starts and from all ones.

7.8 Resets across a ring transfer
---------------------------------

The ring starts a transfer a fixed number of ``ring_clk`` edges after the
last one returned, and the core answers within three ``clk`` cycles
(Ancud-RPC Top, section 12.2), so the transfers keep one cadence. Each step
of the sweeps finds its place in that cadence. It writes ``INJECT`` with arm
set and kind 0, which the next snapshot clears, and reads ``INJECT`` at every
``ring_clk`` edge. The first edge at which the arm reads clear is a fixed
point of the cadence. Two edges later the step writes an ``INJECT`` of kind 1
for one bank, and the reset is asserted j ``clk`` cycles (k quarter ring
cycles for ``ring_rst_n``) plus half a step after that write's edge. On RTL
the transfer that carries the command starts 20 ns after the write in every
step, the core answers it 2.1 to 2.8 ns later, and the next transfer starts
40 ns after it. This was measured once with a probe inside the design, in a
build outside the bench. The 68 ``clk`` steps therefore span that transfer
from 19.5 ns before its start to 43.7 ns after it, and the 32 quarter steps
from 18.75 ns before to 58.75 ns after. The earlier sweeps of reset_core are
timed from the write's edge alone, whose place in the cadence varies, so they
do not reach every cycle of one transfer.

The checks after each step are given in the following table.

==================  ==============================================================
Sweep               Checks after the step
==================  ==============================================================
``rst_n``           the held requests answered; ``STATUS`` read without pause,
                    in the order ready, off, bank reset, walk, ready; the
                    write read back with ``CORR_COUNT`` at most 1; the arm
                    clear; a new arm of kind 0 cleared; ``STATUS`` ready
``ring_rst_n``      a write hit in the bank under injection runs during the
                    reset. The first ``INJECT`` write that the ring takes after
                    it, for another bank, must still read armed 8 ring cycles
                    later, before any write to that bank. Both beats read
                    back with ``CORR_COUNT`` 1 or 2; the arm clear; a new arm
                    of kind 0 cleared; ``STATUS`` ready
``ring_rst_n``,     the first bank is written only after the ring has taken a
first bank idle     new arm of kind 1 for another bank, which must still read
                    armed 10 ring cycles after the first bank's write. A write
                    and a read of the second bank give ``CORR_COUNT`` exactly
                    1 and clear the arm. The first bank reads back without
                    ``rsp_err``, with ``ERR_STATUS`` bit 0 clear
both resets         the ring registers cleared, then as for ``rst_n``
power-up            ``STATUS`` in the order off, bank reset, walk, ready; the
                    held requests answered; ``CORR_COUNT`` exactly 1, since
                    nothing can discard the command; the rest as for ``rst_n``
==================  ==============================================================

In the steps of the bank reset, a second reset or the ring reset is asserted
in the middle of each of the 20 cycles after the edge at which
``pwr_off_ack`` falls. The held requests must then be answered, and the
power-up that follows must again keep ``req_ready`` low for 80 edges.

The rule that the first ``INJECT`` write taken after the ring reset keeps
its arm (rule ``arm_lost_after_ring_reset``) failed on the RTL as frozen. In
24 of the 32 ring steps, from 8 quarter cycles after the write on, that write
read with its arm clear 8 ring cycles later, before any write to its bank,
and its error was never written. In those steps the core had taken the first
command, and the write hit during the reset carried out that injection. The
first snapshot after the ring reset reported it done, and the ring cleared
the arm that it held by then, which was the new one. The ring now clears arm
only with the answer to a command that carried arm, and a command without
arm disarms the bank (Ancud-RPC Top, section 12.3). Run reset_ring judges
the rule, and all twelve runs pass in sign-off run ``ringarm.bench``. The
top's coverage and mutants on the changed RTL give the figures stated below,
with the same survivors (run ``ringarm.mut``), and the bank's coverage
check, which counts this bench too, passes (run ``ringarm.bank``).

In that sweep the write hit during the reset always carries out the first
injection, so a second sweep of the same 32 steps leaves the first bank idle
(row "first bank idle" above). Its first arm is of kind 2, so that an error
written from it shows as ``rsp_err``. The first bank is written before the
second, so that a kept injection would also clear the new arm early. In the
steps in which the core took the first arm before the reset, only the disarm
of Ancud-RPC Top, section 12.3, keeps that error out of the first bank.

A last step writes ``INJECT`` with arm and kind 2, then with arm clear 0 to
14 ring cycles later, in 8 steps of one bank each. A write into the bank
accepted at the 12th ring edge after the clear or later is read back. It
must give neither ``rsp_err`` nor ``ERR_STATUS`` bit 0, and ``INJECT`` must
read with arm clear and kind, bank and bit as written.

The checks of both are judged by the rules ``arm_cleared_by_old_injection``,
``injection_lost_after_ring_reset``, ``old_injection_after_ring_reset`` and
``injection_after_disarm``, and all twelve runs pass with them in sign-off
run ``armtest.bench``. The rules were seen to fail on a copy of the RTL,
kept outside the repository, in which the core's arm clears only with the
bank's report, as before the disarm, and with the bench's limit of 20
errors raised so that the run went on to its end. Every step of the run
before the new ones passed on that copy, and then:

::

   BENCH FAIL cycle 51116: ring_rst_n 8 quarter cycles after an INJECT write, its bank idle: INJECT reads 00080021 after a write to bank 5, before any write to bank 2
   BENCH FAIL cycle 51253: ring_rst_n 8 quarter cycles after an INJECT write, its bank idle: CORR_COUNT reads 0 after a write and a read of bank 2 under a kind 1 arm
   BENCH FAIL cycle 51282: ring_rst_n 8 quarter cycles after an INJECT write, its bank idle: bank 5 read with rsp_err after its arm was lost in the ring reset
   BENCH FAIL cycle 70213: INJECT arm 0 written 0 ring cycles after arm 1: bank 1 read with rsp_err
   rule arm_cleared_by_old_injection broken 24 times
   rule injection_after_disarm broken 16 times
   rule injection_lost_after_ring_reset broken 24 times
   rule old_injection_after_ring_reset broken 48 times

The sweep failed in the 24 steps from 8 quarter cycles after the write on,
in which the reset falls after the start of the transfer that carries the
first arm (20 ns after the write, as above). It passed in the 8 steps
before, in which the ring reset clears the arm before any transfer carries
it. The arm-clear step failed in all 8 steps. The scoreboard also failed every read of a corrupted beat, and the
flush check found the beats written back with ``m_axi_wuser`` set.

Each new check was seen to fail once on a copy of the RTL, kept outside the
repository, that breaks its rule: ``req_ready``, ``hint_ready`` and
``m_axi_rready`` let through while ``rst_n`` is asserted, ``ring_out_valid``
let through while ``ring_rst_n`` is asserted, a bank reset of 4 edges, and a
core that reports every arm done without arming its bank, which the
power-up steps catch with ``CORR_COUNT`` at 0. On RTL ``req_ready`` rises 88
edges after ``pwr_off_ack`` falls, so the 80-edge rule misses a bank reset
or a walk cut short by 8 edges or fewer.

The three reset runs grew as given in the following table, in the bench as
sign-off builds it on RTL. Both columns of times were taken one after the
other on one busy machine, so they are comparable with each other only.
The new steps add about 5 s to the 40 s that sign-off allows for all runs
together, and the twelve runs took 18.2 s in all. With them, sign-off's
coverage and mutant checks of the top on RTL give the figures they gave
before: 99.9% of lines, 98.8% of branches, 28 of 30 mutants and 16 of 20 in
control logic. The bank's coverage check, which counts this bench too, also
passes. The gate-level check, which repeats every run on two netlists from
four starts, passed with the new steps in sign-off run top.9l2 (24 of 24
items, 531 s).

==============  ==============  ==============  ===========  ===========
Run             Cycles before   Cycles after    s before     s after
==============  ==============  ==============  ===========  ===========
reset_core      84,835          129,124         2.5          3.7
reset_ring      10,098          45,832          0.3          1.3
reset_both      5,167           120,629         0.1          3.1
==============  ==============  ==============  ===========  ===========

The sweep with the first bank idle and the step that clears the arm take
reset_ring from 45,832 to 75,270 cycles, and from 1.0 s to 1.8 s of the
simulator's CPU time (sign-off runs ``ringarm.bench`` and
``armtest.bench``). In the second run the twelve runs took 22.2 s in all.
Sign-off's coverage and mutant checks of the top on RTL with these steps
give the figures above, 99.9% of lines, 98.8% of branches, 28 of 30 mutants
and 16 of 20 in control logic, with the same survivors (run
``armtest.mut``). The gate-level check of sign-off run top.9l2 ran with
them and passed.

7.9 Command registers
---------------------

``BIST_CTRL`` start and ``INJECT`` arm are sent to the core with every
transfer until a snapshot reports them (Ancud-RPC Top, section 12.3), and
the interface puts no limit on when software writes them again. The bist
and errors runs therefore write each register a second time at a chosen
``ring_clk`` edge, 1 to 6 edges after the first write, so that the second
write falls before, during and after the transfer that carries the first.
The ring master holds such a write until the edge that it names, and the
run fails if the write is executed at any other edge.

In the bist run, ``BIST_CTRL`` is written with start for bank a and then for
bank b, in six pairs of banks after the two runs of bank 2. The start of
bank a may be overwritten before any transfer carries it, since a start
clears only when its run begins (Ancud-RPC Interface, sections 3.4 and 7.2).
``BIST_RESULT`` of both banks is polled for 16,000 ``clk`` cycles. Bank b
must show busy and then done with no failing macro, bank a must not show
busy after bank b has, and ``BIST_CTRL`` must then read bank b with start
clear. On RTL bank a was tested first at spacings 4 to 6. Every bank that
no pair has tested is then tested alone as in section 7.6.

The errors run checks the ``INJECT`` cases of the following table at every
spacing from 1 to 6, with banks that change with the spacing. The new arm is
kind 2 at bit 7, which inverts bits 7 and 8 of word 0, and every port write
is a write hit followed by a read of its beat.

==========================  ==================================================
Case                        First write, then the second
==========================  ==================================================
after an injection          kind 1 at bit 3 armed, a write hit into the bank,
                            then the kind 2 arm 1 to 6 edges after the write
                            is answered. The write is sent just after a
                            falling ``ring_clk`` edge, so that its answer
                            falls in the high phase and edge 1 can be
                            reached. ``CORR_COUNT`` must count the kind 1
                            beat once.
after a kind 0 arm          kind 0 armed, then the kind 2 arm for the same
                            bank
after a disarm              kind 5 at bit 3 armed for 16 ring cycles with no
                            write into its bank, then arm 0, then the kind 2
                            arm, for another bank and for the same bank. Arm 0
                            is written at four successive edges of the
                            transfer cadence, found from a kind 0 arm as in
                            section 7.8, so that the pair falls both within
                            one transfer interval and across a transfer start.
while armed                 kind 5 at bit 3 armed, then the kind 2 arm, for
                            another bank and for the same bank, also 16
                            ring cycles apart
==========================  ==================================================

After the second write and 16 ring cycles, ``INJECT`` must read the kind 2
fields with arm set. A write into the old bank, where it differs, must read
back without ``rsp_err``, and ``INJECT`` must still read armed 12 ring cycles
later. The write into the new bank must read back with exactly bits 7 and 8
of word 0 inverted and ``rsp_err`` high, and ``INJECT`` must then read the
same fields with arm clear (Ancud-RPC Interface, sections 7.2 and 7.3). The
scoreboard's injection model follows the same rules, so a write of
``INJECT`` with arm set replaces an injection not yet written and a write
with arm clear drops it.

8 Review findings
=================

Each finding of Ancud-RPC Design Review is exercised by the scenarios in the
following table.

======  =========================================================  ==============
Item    Scenario                                                   Run
======  =========================================================  ==============
O1      write hit to a clean line 0 to 5 cycles before a miss      hints
        that can only take that line; the line must be written
        back
O2      four misses with dirty victims in one bank at once         queues
O3      two misses in one set with three ways hinted; two          hints
        different victims
O4      a read held for lack of a miss entry, then a write of      order
        the same port to the line
O5      three ports stream misses into one bank; an idle port's    queues
        ``req_ready`` must fall
L1      BIST under traffic: every accepted write survives; no      bist
        port ready and no fill from the drain to the end of the
        walk; hints sent during the run protect nothing
L2      start with no reset and noise, then both resets; no        reset_both,
        answer without a fill since the walk                       every run
L3      ``rst_n`` with write-back bursts and reads open, the L2    reset_core
        model reset with it
L4      double-bit error in a dirty line written back with         errors
        ``m_axi_wuser``, read back poisoned after a power cycle
L5      ``test_mode`` held low through every run, with the clamps  every run
        acting at each power-down
R1      32 write hits to clean lines at once, then evictions in    queues
        their sets
R2      write hit to a clean victim racing its invalidation        order, hints
R3      every port on a line across the end of its fill; later     order
        requests must be certain hits
R4      tag parity error on a fill and on a dirty mark copy        errors
======  =========================================================  ==============

The shift-mode half of L5, with ``test_mode`` high, is outside this bench,
which holds ``test_mode`` low, and so is ``scan_out``, which the interface
leaves unspecified in functional mode.

9 Figures
=========

The figures printed by the runs are given in the following table.

==========================  ==================================================
Figure                      Meaning
==========================  ==================================================
``hit_bytes_per_cycle``     workload: 16 bytes for each read hit returned for
                            a request accepted in the 1,000-cycle window,
                            divided by 1,000; the run fails below 64
``window_start_ns``         workload: start of the window in simulated time,
                            for a power analysis over the window alone
``window_end_ns``           workload: end of the window
``window_*_per_cycle``      workload: data, check and tag macro reads per
                            cycle in the window
``data_reads_per_cycle``    workload: data macro reads per cycle over the run,
                            from power-up to the end of the mixed traffic
``data_writes_per_cycle``   workload: data macro writes per cycle, likewise
``check_*_per_cycle``       workload: check macro reads and writes per cycle,
                            likewise
``tag_*_per_cycle``         workload: tag macro reads and writes per cycle,
                            likewise
``cycles``                  every run: ``clk`` cycles simulated
``requests``                every run: requests accepted
``certain_hits``            every run: requests held to the hit bound
``max_hit_latency``         every run: the worst latency of a certain hit in
                            edges
``l2_reads``                every run: AR handshakes
``l2_writes``               every run: AW handshakes
==========================  ==================================================

The macro rates are derived from the ports, since the bench cannot see the
macros. A read reads one data and one check macro, a write writes one of each,
whether it hits or is replayed after its fill. Each fill writes four beats to
both, and each write-back reads four from both. Every request reads the four
tag macros of its bank in TD, a miss a second time at its replay, and so does
every hint lookup. Each miss writes its tag twice, once to invalidate the
victim and once with the fill. Tag writes that copy dirty marks are not seen
at the ports and are left out.

10 Choices where the interface is open
======================================

Where Ancud-RPC Interface leaves a point open, the bench takes the choice that
assumes least, as listed in the following table.

==========================  ==================================================
Point                       Choice
==========================  ==================================================
reserved register bits      not checked
ring register reset values  ``ERR_STATUS`` and ``CORR_COUNT`` zero, the
                            ``arm`` and ``start`` bits clear; other fields and
                            ``ERR_ADDR_*`` not checked
refresh of status copies    a register is polled up to 12 times before a
                            mismatch counts
hint lookup latency         victim checks wait 64 idle cycles after the last
                            hint is taken
outputs during a reset      judged from the eighth edge of ``rst_n`` and the
                            second of ``ring_rst_n``, except the outputs that
                            take a transfer (section 2)
reset release               ``hint_ready`` may be low only with a full queue
                            from 8 cycles after ``rst_n`` rises; the ring may
                            drop a packet for 4 ring cycles after
                            ``ring_rst_n`` rises
AXI IDs in use              the same ID may be reused; the model keeps bursts
                            of one ID in order
answers that are not hits   at least five edges after acceptance
payload word 0              bits 31:0 of the beat
bad beat on W               its data is not checked, only ``m_axi_wuser``
``ERR_ADDR_LO`` bits 3:0    not checked
parity error by a fill      the request behind that fill already gets
                            ``rsp_err`` and zero data
other ways of that set      written back at power-down like any other dirty
                            line
lines in use                for the hit bound, the lines requested in the set
                            since the walk
walk after BIST             of the bank under test alone, as Ancud-RPC
                            Specification, section 7, gives it; lines of the
                            other banks stay resident
``STATUS`` cache ready bit  set exactly in power state 3 (ready)
command caught by a reset   either taken once or dropped, and its bit reads
                            clear afterwards
``BIST_CTRL`` written       a start not yet taken may be replaced, so only the
again before its start      run of the bank written last is required
is taken
``INJECT`` kinds 1, 2 and   used only on write hits, with no other write to
4 to 7                      that bank in flight, armed at least 8
                            ``ring_clk`` cycles before the write
==========================  ==================================================

Power-down with ``pwr_off_req`` falling before ``pwr_off_ack`` and a
power-down requested during the power-up walk are not exercised, because the
interface gives no outcome for them.

11 Bank bench
=============

``rpc_bank_tb`` drives one ``rpc_bank`` at its ports in place of the top. It is
the main bench of the bank's sign-off configuration, so a release judges the
bank at its own ports, and ``rpc_tb`` runs there as the extra bench, which
counts for coverage and mutants outside a release. It was written from
Ancud-RPC Bank Partition Ports and Ancud-RPC Bank, and the RTL was read only to
find which behaviour a surviving mutant changes. Like ``rpc_tb`` it reads no
signal inside the design and overrides no parameter, so the bank has its one
staging line. Its clock, reset and sampling follow section 2, with inputs
driven and outputs judged at the falling edge.

11.1 Top and L2 models
----------------------

The top model has four port registers, granted round-robin, one request per
cycle on ``req_*``. A port accepts while its ready register is high, and the
ready registers fall at the edge after ``slot_stop`` is seen or after a slot
request has waited 16 cycles. A slot is granted in a cycle without a request,
from ``slot_req`` of the cycle before, as Ancud-RPC Top, section 4.2, gives
it. A run can block replays to chosen ports. The bank then receives a plain
slot instead, which runs its operation candidate (Ancud-RPC Bank, section
7.2). The top never does this, because it grants a replay request only as a
replay (Ancud-RPC Top, section 4.1). A run can also hold every slot for a few
cycles, so that an operation waits at a known step.

The L2 model answers one read at a time with four fill beats in address order
after a latency set by the run, with ``fill_poison`` set on a beat that it
holds poisoned. It writes a write-back burst to its memory at the fourth beat,
with each beat's ``wb_poison``, and sends the B response a set delay later.
Ready inputs and fill beats can be withheld at random. A reset drops every
open read, burst and B response, as a reset of the link would.

The control ports are driven as the sequencer and the ring drive them. Hints
wait in a queue, and each is held on ``ctl_hint_valid`` until an edge with
``sts_hint_ready`` high takes it. An injection holds ``ctl_inject_kind`` and
``ctl_inject_bit`` while ``ctl_inject_arm`` is high, and the arm falls after
``sts_inject_done``. The walk, flush and march test are started by one-cycle
pulses, only while no request is open.

11.2 Reference model
--------------------

The bench keeps each beat that a run has written as a read must see it: its
data, the number of words that the read corrects, and whether the read is
answered with ``rsp_err`` and with the poison flag. A beat that no write has
touched is taken from the L2 model, poisoned where the L2 holds it so. A write
answered without error replaces the beat, and an injection then changes it as
given in the following table (Ancud-RPC Bank, sections 2.3 and 9.3).

=========  ============================================================
Kind       Read of the beat
=========  ============================================================
1          the data as written, ``sts_corr`` 1
4, 6, 7    the data as written, ``sts_corr`` 4
2          bits b and (b+1) mod 32 of word 0 inverted, ``rsp_err`` and
           ``sts_err_valid`` high, ``sts_err_poison`` low
5          the same two bits of every word inverted, likewise
=========  ============================================================

A bad beat must leave in a write-back with ``wb_poison`` high, and from then
on it is read poisoned, with the data sent. Every other write-back beat must
carry the beat's data with ``wb_poison`` low, so a corrected beat goes back
clean. The model also counts, for each line, the writes answered since the
line was last written back.

A run makes a tag parity error with injection kind 3 on the next fill or mark
copy of a set that it names. From the third edge after ``sts_inject_done``
every response in that set must carry ``rsp_err`` and zero data, and a write
there changes nothing. The walk ends the error.

11.3 Checks
-----------

The checks of every run are given in the following table, with the document
and section that state each rule.

=======================  =========================================================
Source                   Check
=======================  =========================================================
Ports 1.3                every request answered once, with its port, ``id`` and
                         write bit, and write responses with zero data
Ports 1.3, Bank 9.1      read data, ``rsp_err``, ``sts_corr``, ``sts_err_valid``
                         and ``sts_err_poison`` as the model gives them, and
                         ``sts_err_tag``, ``sts_err_set`` and ``sts_err_beat``
                         naming the address of a bad beat
Ports 1.3                ``rsp_data``, ``sts_corr``, ``sts_err_valid`` and
                         ``sts_err_poison`` zero while ``rsp_valid`` is low
Bank 9.2                 in a set with a tag parity error every request
                         answered with ``rsp_err`` and zero data, no write
                         performed, no line read, and ``sts_tag_err`` high
                         until the walk
Bank 3.1                 no response registered before the second edge after
                         the bank takes the request, and a read of a resident
                         line with nothing else open registered exactly then
Ports 1.5                ``sts_idle`` low after every edge that ends a cycle
                         with a request in stage S or not yet answered, a read
                         from ``miss_valid`` to its last fill beat, or a
                         write-back from ``wb_valid`` to its B response
Ports 1.5                ``sts_idle`` high within 64 cycles of the last response
Bank 1, 5.5              ``miss_stage`` and ``wb_stage`` 0, one read open at a
                         time, no read of a line whose write-back waits for its
                         B, beats after their address, ``wb_last`` on the
                         fourth
Bank 5.3, 9.2            a write-back only of a line written since its last
                         write-back, never of a way with a tag parity error, and
                         each beat with the data and poison of the model
Bank 8                   after a flush, every written beat in the L2 with its
                         poison state
Bank 9.3                 ``sts_inject_done`` once for each injection, at once for
                         kind 0, and never for a write to a set in error
Bank 8, 11               from the second edge of a reset every valid and status
                         output low, ``sts_hint_ready`` low after a reset or a
                         march test until the walk has ended, and the walk done
                         64 to 68 cycles after its pulse
Bank 10                  ``sts_bist_done`` 5,120 to 5,123 cycles after the
                         pulse with ``sts_bist_fail`` zero, and every done level
                         cleared by the next pulse or walk
=======================  =========================================================

``sts_idle`` is a register, so it can show the state of the cycle before. The
rule therefore judges the work of that cycle, and a request in stage S counts
as work.

The bank raises ``sts_walk_done`` 67 cycles and ``sts_bist_done`` 5,122 cycles
after the cycle in which its pulse is high (Ancud-RPC Bank, sections 8 and 10).
The bench allows one cycle more than that as the latest, and the least work
the bank must do (64 slots, 5,120 march steps) as the earliest.

11.4 Runs
---------

The runs are listed in the following table. Each starts with a reset of 8
cycles and the walk.

==========================  =====================================================
Run                         Drives and checks
==========================  =====================================================
``+test=workload``          four full sets with a quarter of their lines
                            written, then a read hit in every other cycle for
                            1,000 cycles, each registered at the second edge,
                            then 2,500 cycles of reads and writes on 48 lines of
                            8 sets with hints, 90% of slots granted and ready
                            inputs high 90% of the time; then a flush
``+test=entries``           a miss and a hit into an idle bank, then the four
                            miss entries in use at once (below), every beat of
                            their four lines read back as a hit, and a flush
``+test=random +seed=N``    800 reads and writes from four ports to 24 lines in
                            sets 3, 11, 20 and 52, with replays to a random set
                            of ports blocked for 32 cycles at a time, 85% of
                            slots granted, every ready input high 80% of the
                            time and reads answered after 2 to 16 cycles; then a
                            flush
``+test=tables``            victims against a pseudo-LRU model in every set,
                            across a mark copy, the stop threshold, and the fill
                            order after a walk seen in the flush (below)
``+test=errors``            injection kind 0, kinds 1, 2, 4 and 5 at every bit
                            and kinds 6 and 7 on one resident line, each read
                            back, then a flush and the bad beats read back
                            poisoned; injections taken by the replay of a write
                            miss and of a held write; a poisoned L2 beat there
                            and back; tag parity errors made by a mark copy and
                            by a fill (below)
``+test=bist``              two march tests, each after a flush and followed by
                            the walk and reads of eight lines from the L2
``+test=victims``           a read miss that takes entry 1 while a write miss
                            replays in entry 0, a marked line chosen as victim
                            before its copy, and a write hit to a victim before
                            its invalidation (below)
``+test=hints``             victim choice with hints against the pseudo-LRU
                            model (below)
``+test=reset``             ``rst_n`` 0 to 63 cycles after a write miss into a
                            set of four dirty lines, with a read of its line
                            held behind it, for 8 to 11 cycles; ``rst_n`` 0,
                            2,500 and 5,110 cycles into a march test and during
                            a walk. After each, the walk, and the lines are read
                            again from the L2.
==========================  =====================================================

The workload run follows the top's workload run (section 7) as one bank sees
it. Four ports that read four different banks in every cycle make half a
request per cycle in each of eight banks. In its window each data and check macro is read
0.125 times and each tag macro 0.5 times per cycle. It prints the window as
``window_start_ns`` and ``window_end_ns``, and every run prints ``cycles``,
``requests``, ``l2_reads`` and ``l2_writes``.

With one staging line a miss entry is taken only while every entry before it
is in OWN or REPLAY (Ancud-RPC Bank, section 5.1). The entries run sends eight
requests to the bank in eight cycles: a read miss of line A, which takes entry
0 and the staging line, two writes and two reads of A (A1 to A4), which are
held behind it, and misses of lines B, C and D, which are held for the
staging line. The held entries are replayed round-robin in the order A's own
request, A1, B, A2, C, A3, D, A4, give or take the first two. Replays to the
port of A2 are blocked during B's fill, and those to the port of A3 during
C's, so B, C and D take entries 1, 2 and 3 while the entries before them
wait. D is a write miss in set 5, whose bit 3 is clear.

The tables run keeps a model of the pseudo-LRU tree of every set (Ancud-RPC
Bank, section 4.1) and of the line in each way. Every set is filled by reads
in four rounds, one line of each set per round. In each set s a write hit to
a clean line is then followed in the next cycle by a read hit in set s ^ 1,
so that the write's mark copy writes its tag while the last table update is
the other set's. A miss in set s must evict the line that the model gives,
and reads of the other four lines must be hits. Next, one request is held
behind a read miss whose fill the L2 holds for 80 cycles, and twelve read
hits to three other sets follow. ``slot_stop`` must stay low meanwhile, and it
must rise within 8 cycles once a second request to the line is held
(Ancud-RPC Bank, section 4.4). Last, every set's tree is moved away from zero
and the bank is walked. The walk clears the trees, so four rounds of write
misses fill every set in the order 0, 2, 1, 3, and the flush, which takes the
lowest dirty way of a set first, must write back each set's lines in the
order 0, 2, 1, 3 of their rounds.

The errors run makes its two tag parity errors as Ancud-RPC Bank, section
9.2, describes them. In set 20 a clean line is read into way 0 and a line is
written into way 2. A write hit to the clean line then marks it, and its mark
copy takes injection kind 3, so way 0 is dirty and in error. Reads of both
lines, a write that must not be performed, a write that must leave an armed
injection alone and a miss that must read nothing are all answered with
``rsp_err``. The flush must then write back way 2 alone, and the walk ends the
error. In set 21 a read miss takes kind 3 on its fill, and both it and a read
of the same line held behind it must be answered with ``rsp_err``.

The victims run covers three cases in which a dirty line can be lost. A write
miss of line A from port 0 and a read miss of line B from port 1 arrive in
one cycle, with two reads of A behind them. B is held for the staging line,
and after A's fill its replay comes next, so B takes entry 1 while entry 0
replays A's reads. B was never written, so it must never be written back.
Then, in a set whose four clean lines were filled after the walk, a write hit
marks way 0, and with every slot held the other three lines are read, so the
next miss chooses the marked line before its copy is made. It must be written
back. Last, with slots held, a miss waits to invalidate its victim while a
write hits that line, which must reach the write-back too (Ancud-RPC Bank,
section 5.3).

The hints run fills sets 33 and 34 with four dirty lines each, so that every
victim shows as a write-back, and predicts each victim with the pseudo-LRU
model of the tables run and the victim rule of Ancud-RPC Bank, section 5.4. A
hint on the pseudo-LRU way of set 33 moves the victim to the next unhinted
way. A read hit then clears that hint, and after the other three ways are read
the line is the victim again. With all four ways hinted the pseudo-LRU way
goes, and next the only unhinted way. In set 34 a read hit leaves the tree
away from zero, and a hint for a line that is not resident must change
neither a hint bit nor the tree. A hint is then left on way 0, and after a
flush and the walk the set fills in the order 0, 2, 1, 3 and its first victim
is way 0 again.

12 Bank behaviour the ports cannot show
=======================================

Some state of ``rpc_bank`` never reaches the ports of ``rpc_top``, so no run
of ``rpc_tb`` can fail on a change to it. This is why a release judges the
bank by its own bench. The cases known from the bank's mutants are given in
the following table, with the bench that shows them, if any.

==============================  ==================================================
Bank behaviour                  Reason it stays hidden at the top
==============================  ==================================================
fields of miss entry 3          While any entry is in OWN or REPLAY the bank
                                holds ``slot_stop``, and while it has a replay
                                candidate it gets replay grants only. Each fill
                                slot then follows a replay start of its own.
                                Entry 3 needs the eight fill slots of entries 1
                                and 2 and the replays that take entries 2 and 3,
                                ten starts within one stop, while entries 0 to 2
                                each keep one source unstarted. Three own
                                requests and eight held entries leave eight
                                starts. Shown by ``rpc_bank_tb``
                                (``+test=entries``).
``sts_idle`` in stage S         The sequencer starts a flush only after four
                                quiet cycles in a row, and a request in S keeps
                                a port register or the bank select register
                                set. Shown by ``rpc_bank_tb`` in every run.
first replay after ``rst_n``    The starting point of the round-robin choice
                                orders only replays of different lines, whose
                                order Ancud-RPC Interface, section 3.4, and
                                Ancud-RPC Bank, section 6, leave free. No bench
                                shows it.
write enable of an idle macro   A macro ignores its write enable while its
                                enable is low. No bench shows it.
hint clear lost in one set      A hint left on the victim way when an update of
                                its set meets the invalidation or the fill is
                                cleared by the fill's tag write or by the
                                replay hit that follows every fill, and the way
                                is reserved until then. A flush entry's way
                                stays invalid, and an invalid way is chosen
                                before any hinted one. No bench shows it.
==============================  ==================================================

12.1 Mutants and coverage
-------------------------

The bank's figures from ``signoff run signoff/rpc_bank.toml`` are given in the
following table. Sign-off gives them for the main bench alone, which is what
binds at a release. Run bank.tb1 had the bank bench with its first four runs as
the only bench, and run bank.tb6 has the ten runs of section 11.4 as the main
bench and ``rpc_tb`` as the extra bench.

=====================  ==========  ==========  ==========  ===========
Figure                 Bar         bank.tb1    bank.tb6    Both benches
=====================  ==========  ==========  ==========  ===========
mutants, all           26 of 30    21 of 30    27 of 30    27 of 30
mutants, control       14 of 20    14 of 20    19 of 20    19 of 20
lines                  90%         94.2%       100%        100%
branches               90%         90.4%       99.1%       99.1%
=====================  ==========  ==========  ==========  ===========

Run bank.tb7 repeated bank.tb6 on the committed bench with the same figures.
There the ten runs also passed on the bank's synthesized netlist and on the
netlist of its routed database, each from three random starts and from all
ones.

The surviving mutants are the three of section 12 and control mutant 102,
which also loads the TD set register in cycles without an access. No run
shows a difference, and its proof did not end within the time allowed. The four branches that no run
reaches are given in the following table, each with its reason.

===================================  ============================================
Branch                               Reason
===================================  ============================================
``rpc_bank_bist.sv:140``, a march    a macro that fails, which no bench can make
read that mismatches                 without reaching inside the design
``rpc_bank_lines.sv:128``, a walk    a table update of the set in the cycle of
slot that clears a set being         its walk slot, while a walk may start only
updated                              with ``sts_idle`` high
``rpc_bank_miss.sv:336``, an entry   a second write-back waiting for the channel,
in WB that the channel does not      which needs a second staging line
take
``rpc_bank_miss.sv:346``, an entry   a read waiting for the miss channel or for
in READ that is not issued           the B of its own line, which also needs a
                                     second staging line
===================================  ============================================

