.. ===========================================================================
.. specification.rst : design specification of Ancud-RPC
.. ===========================================================================

==========================
Ancud-RPC Specification
==========================

1 Design
========

1.1 Overview
------------

Ancud-RPC is the ray payload cache of one shader cluster, built in ASAP7 for a
core clock of 1.06 GHz. Two shader ports and two traversal ports send 16-byte
reads and writes with 40-bit addresses. Eight banks of 16 KB, selected by
address interleave, answer them, and hits return through an 8-to-4 crossbar.
The cache is write-back and write-allocate, and it is backed by the cluster L2
through a 128-bit AXI4 master. A 16-entry queue of resume hints from the
traversal completion queue marks lines of rays that are about to resume, so
that victim choice and write-back pass them over. A register ring on its own
clock gives status, error records, BIST and error injection.

The design has two levels. ``rpc_bank`` is hardened once and placed eight
times, as ``u_bank0`` to ``u_bank7``, on the switched supply VDD_BANK.
``rpc_top`` holds the eight banks and the shared logic on the always-on supply
VDD: port registers, arbiter, clamps, crossbar, hint queue, AXI4 master,
register ring and power sequencer. Each bank serves one beat per cycle, so four
ports that address four different banks receive four hits, 64 bytes, in every
cycle.

The sizes that follow from the line and bank geometry are given in the
following table.

======================  ==================  ===================================
Item                    Value               Derivation
======================  ==================  ===================================
Line                    64 B                four 16-byte beats
Bank                    16 KB               4 ways x 64 sets x 64 B
Cache                   128 KB              8 banks
Tag                     25 bits             address bits 39:15
Macros                  96                  3 per way, 12 per bank
Cells, bank             about 21,000        estimate, each of eight
Cells, top              about 17,000        estimate, shared logic
Cells, design           about 185,000       8 x 21,000 + 17,000
======================  ==================  ===================================

1.2 Data flow
-------------

The request, response and hint ports are on the west edge. A strip along that
edge holds the four port registers, the per-bank arbiter and the four response
registers. Four request buses, one per port, run east along a horizontal spine
between the two rows of banks. At each bank column the bank takes the bus of
the port that was granted to it. Each bank's response passes a clamp and the
OR stage of its column, and four response buses, one per port, carry the
responses back west. No two banks answer one port at the same edge, so an OR
is all the crossbar needs.

Misses, write-backs and fill data travel along the spine between the banks and
the AXI4 master in a strip on the east edge. The hint queue sits in the west
strip and feeds hint lookups to the banks. The register ring node and the
power sequencer sit near the north edge, where the ring ports are. The
placement is given in Ancud-RPC Floorplan and Clock.

1.3 Unit chapters
-----------------

The units are specified in detail in the chapters of the following table. This
document gives the design as a whole and the rules that join the units.

==================================  ================================================
Chapter                             Contents
==================================  ================================================
Ancud-RPC Interface                 ports, registers, ordering and error outcomes of
                                    ``rpc_top``, the contract with the testbench
Ancud-RPC Bank Partition Ports      ports of ``rpc_bank`` and its boundary budgets
Ancud-RPC Bank                      bank pipeline, miss entries, staging lines,
                                    held-request queue, walk, flush and BIST
Ancud-RPC Top                       port registers, arbiter, clamps, crossbar, hint
                                    queue, AXI4 master, ring and sequencer
Ancud-RPC Floorplan and Clock       outlines, macro and pin placement, power grid
                                    and clock tree
Ancud-RPC Models                    reference model and the Murphi models of the
                                    L2 messages and of the bank pipeline
Ancud-RPC Testbench                 the self-checking testbench and its runs
Ancud-RPC Power Intent              power domains, clamps and the UPF
Ancud-RPC Integration Notes         what the block needs from its neighbours
Ancud-RPC Design Review             faults found in the plan, their fixes and tests
==================================  ================================================

2 Memories
==========

2.1 Address map
---------------

A request addresses one aligned 16-byte beat, and bits 3:0 of its address are
ignored. Bits 8:6 select the bank, so consecutive lines fall in consecutive
banks, bits 14:9 the set and bits 5:4 the beat. The fields are given in
Ancud-RPC Interface, section 3.1. A hint carries the line address, bits 39:6,
so its bits 2:0 select the bank.

2.2 Macros
----------

Each way of a bank has three macros, so a bank has twelve and the design 96.
They are listed in the following table with their kit cells. The kit ships no
model for fakeram7_64x28 and an OR-on-write model for the others, so the
project writes its own behavioural models, and every macro sits behind a
wrapper module.

===========  =================  ============  ============  =======================
Macro        Kit cell           Size (um)     Address       Word
===========  =================  ============  ============  =======================
Data         fakeram_256x128    16.72 x 84.0  {set, beat}   one 16-byte beat
Check        fakeram7_256x32    8.36 x 42.0   {set, beat}   SEC-DED fields, poison
Tag          fakeram7_64x28     14.63 x 6.0   set           tag, valid, dirty,
                                                            parity
===========  =================  ============  ============  =======================

The macros of one bank cover 7,374 um\ :sup:`2` (4 x 1,404.5 for data,
4 x 351.1 for check and 4 x 87.8 for tag).

2.3 Word layouts
----------------

Payload word w of a beat is beat bits 32w+31 to 32w, for w from 0 to 3. The
check word and the tag word are laid out as in the following table.

==========  ===========  ====================================================
Word        Bits         Field
==========  ===========  ====================================================
Check       7w+6:7w      SEC-DED field of payload word w (section 2.4)
Check       31:28        four copies of the beat's poison flag
Tag         24:0         tag, address bits 39:15
Tag         25           valid
Tag         26           dirty
Tag         27           parity, so that the 28 bits hold an even number of ones
==========  ===========  ====================================================

The poison flag is read as set when at least two of its four copies are set, so
a single upset neither sets nor clears it. A write sets all four copies or
none.

2.4 SEC-DED code
----------------

Each 32-bit payload word is protected by an extended Hamming code. The Hamming
part is built as in "Features of applying Hamming codes in organizing
self-checking concurrent error detection circuits", section "Error detection
characteristics of Hamming codes". The codeword has positions 1 to 38. Check
bit c\ :sub:`j` sits at position 2\ :sup:`j` (1, 2, 4, 8, 16 and 32) and is
the modulo-2 sum of the data bits whose position has a one in binary place j.
Data bits d\ :sub:`0` to d\ :sub:`31` fill the other 32 positions in ascending
order, so d\ :sub:`0` is at position 3 and d\ :sub:`31` at position 38. The
reference studies the Hamming code alone. An overall parity bit p is added in
the usual way, which makes the modulo-2 sum of all 39 bits zero and the code
SEC-DED. The stored field is {p, c\ :sub:`5`, ..., c\ :sub:`0`}, with
c\ :sub:`0` at bit 0.

On a read the syndrome s is the stored check bits XOR the check bits computed
from the data read, and q is the parity of all 39 bits read. The decoder acts
as in the following table.

==================================  =========================================
Syndrome and parity                 Outcome
==================================  =========================================
s = 0, q = 0                        no error
q = 1, s names a data position      corrected, with that data bit inverted
q = 1, s = 0 or a power of two      corrected, as the error is in a check or
                                    parity bit, and data as read
q = 1, s from 39 to 63              uncorrectable
s other than 0, q = 0               uncorrectable (two bits in error)
==================================  =========================================

A corrected word is counted in ``CORR_COUNT``. The stored word is not
rewritten, so a later read counts it again. An uncorrectable word or a
poisoned beat returns the beat with ``rsp_err`` set and records its address
(Ancud-RPC Interface, section 6). A write-back reads through the same decoder.
It sends corrected data, and it sends a beat with an uncorrectable word or
poison with ``m_axi_wuser`` set, so a bad beat never returns from the L2 as
good data. A fill beat with ``m_axi_ruser`` set, or with a response other than
OKAY, is stored with its poison copies set. Corrections on the write-back path
are not counted.

2.5 Flops
---------

Each bank holds in flops, per set, a 3-bit tree pseudo-LRU state, and per line
a resume-hint bit and a pending dirty mark (section 4.2). It also holds four
miss entries, the held-request queue (section 4.4) and ``STAGING_LINES``
staging lines of 64 bytes with a poison flag per beat. The staging-line count
was planned at 2 and is accepted from 1 to 3. It is set after the first
synthesis to bring the bank nearest 21,000 cells, which gave 1 (Ancud-RPC
Bank, section 12). Fills in flight per bank never exceed it, so the cache has
at most eight fills in flight. Read hits and their 64 bytes per cycle do not
depend on it.

3 Hit pipeline
==============

Arbitration is done in the west strip, next to the ports. Each bank has a
round-robin arbiter over the four ports. The stages of a hit are given in the
following table, counted from the clock edge at which the port accepts the
request.

=======  ============  ======================================================
Stage    Ends at edge  Work
=======  ============  ======================================================
A        0             port decode, per-bank grant, request register
S        1             spine transit to the bank, tag macro address and enable
TD       2             four tag reads, parity, compare, pending marks and
                       pending-line lookup, hit way, LRU and hint update, data
                       and check macro enable of the hit way
E        3             syndrome, correction, poison, bank output register
R        4             clamp, crossbar, spine transit, port response register
=======  ============  ======================================================

The requester samples the response at edge 5. Tag compare and the data macro
enable share one cycle, so a bank reads one data macro and one check macro per
access rather than four. A write hit writes the data and check macros of its
way in TD, so reads and writes both take one bank slot. A write hit to a clean
line sets the line's pending dirty mark in the same cycle (section 4.2).

A port holds at most one request. Its ``req_ready`` is a register output that
is high when the port's held request is empty or was granted at the last edge,
so a port can be accepted in every cycle. A request that loses arbitration
waits at most three cycles, because only the other three ports can be granted
ahead of it in its bank, and maintenance slots and stops never delay a grant.
The worst hit is therefore sampled at edge 8, within the nine edges allowed.
The spare cycle is kept for a pipeline register on the spine, should the far
banks need one.

Stage E has the least slack, about 45 ps by first estimate. If it does not
close, the correction moves into stage R and the clamp and crossbar keep the
rest of that cycle.

Each bank is granted to at most one port request per cycle, and each port
receives at most one response per cycle. Read hits from the four ports to four
different banks give 64 bytes per cycle, the throughput the testbench measures.
A write hit to a clean line takes one later tag write, in a maintenance slot,
to copy its dirty mark.

4 Misses and maintenance slots
==============================

4.1 Maintenance slots
---------------------

Work of a bank's own takes a maintenance slot: fill writes, eviction reads, tag
writes, hint lookups, replays, the invalidation walk and the power-down flush.
A bank asks the west arbiter for a slot, and gets one only in a cycle in
which no port request is granted to that bank. A replay also needs the
response slot of its port, so it is granted only in a cycle in which that port
has no grant. A slot request that has waited 16 cycles lowers every port's
``req_ready`` until it is granted. No accepted request ever waits for a slot,
which keeps the hit bound of section 3.

4.2 Dirty marks
---------------

The dirty bit lives in the tag macro, which every access reads and which has no
spare write cycle in TD. Each line therefore has a pending dirty mark in a
flop, 256 per bank. A write hit to a clean line sets the mark. TD reads the
marks of the set together with the tag macros and takes a line as dirty when
its tag's dirty bit or its mark is set, so victim choice, eviction, the flush
and later writes see the line as dirty at once. Marks are copied to the tag
macro in maintenance slots, and every other tag write of the way takes its
mark with it and clears it. Every mark has its own flop, so marks never wait
for room.

4.3 Misses
----------

A request that misses takes a miss entry, which holds the request and the way
reserved for its fill. No miss is allocated in a set with a tag parity error
(section 4.6). A miss that finds no free entry, no free staging line or no
unreserved way is held (section 4.4) and tried again when it is replayed.

The victim is chosen in TD. Reserved ways are never chosen, a free way goes
before any valid one, and hinted ways are passed over unless every unreserved
way is hinted. The rule is given in Ancud-RPC Interface, section 4, and the
pseudo-LRU tree that picks among the eligible ways in Ancud-RPC Bank, section
4.1.

A miss runs the steps of the following table in order. It keeps one staging
line from step 1 until its last fill beat is written.

======  ===================================================================
Step    Action
======  ===================================================================
1       reserve the victim way and take a staging line
2       write the victim's tag invalid in a maintenance slot, unless the
        way is free
3       if the victim was dirty, read its four beats into the staging line,
        send the address and the four W beats
4       issue the AXI read into the staging line, once the last W beat of
        step 3 has left it and no write-back of the same line waits for its
        B response
5       write the four fill beats, and the tag valid with the last one
6       replay the request and answer it as a hit
======  ===================================================================

The miss entry keeps the victim's dirty flag from its allocation. Any write
hit to the reserved way sets it, including one in TD during the cycle of the
invalidating tag write. The decision to write back is taken after step 2 from
that flag, so a write that hit the victim before it was invalidated is always
in the write-back. A request to the victim's line granted after step 2 misses.

A write miss has its tag written valid and dirty in step 5, and its replay
writes the beat as a write hit on the filled line. The line holds the write
when the request is answered, as it would if the beat had been merged into the
staging line, and the fill path needs no 128-bit choice. Issuing the read only
after the victim's beats have left the staging line lets one line serve both
directions, and no two misses ever wait for each other's line.

4.4 Pending lines and held requests
-----------------------------------

A line is pending while it has a miss entry or a held request. A request to a
pending line is held behind the earlier ones, and the held requests of a line
are replayed in acceptance order. The held requests and their write data wait
in the bank's held-request queue and never block the pipeline.

The queue is sized from what can still reach it once a stop is raised. The
bank raises ``slot_stop`` as a register, and the top loads every ``req_ready``
low at the next edge. Up to that edge the ports can still accept. After the
stop, at most six requests can still reach the bank's TD stage: one in the
request register, one in stage S, and one in each of the four port registers,
because a port that holds an ungranted request does not accept another.
Entries fill at most one per cycle, so the queue needs six entries beyond the
count at which the stop is raised. This holds only while ``slot_stop`` reaches
the ``req_ready`` registers with no register between. The depth and the
threshold are given in Ancud-RPC Bank, section 4.4.

After a line has been filled, the bank also holds ``slot_stop`` until every
held request of that line has been replayed. New requests to the line are then
accepted only after the replays, and take the normal hit path, so a resident
line never stays pending. Back-pressure acts only on new acceptances, so the hit
bound of section 3 still holds.

4.5 Resume hints
----------------

Hints wait in the 16-entry queue in the west strip. The head of the queue is
looked up in the bank given by its bits 2:0, in a maintenance slot that reads
the set's four tags, and a resident line gets its hint bit set. The rules for
setting and clearing hint bits are given in Ancud-RPC Interface, section 4.

4.6 Tag parity errors
---------------------

TD checks the parity of all four tags of the set. While a way of a set has a
tag parity error, every request to that set is answered with ``rsp_err`` and
zero data, and a write is not performed. No miss is allocated in that set, and
the way in error is never written back or refilled, nor is its mark copied. The
error sets ``sts_tag_err`` and the ring's ``TAG_ERR`` bit of the bank, which
stay set until the next invalidation walk rewrites the tag.

5 Ordering
==========

The outcome wherever requests meet on one line or resource is given in
Ancud-RPC Interface, section 3.4. The mechanisms behind it are these. Requests
from one port to one bank are granted in acceptance order, because a port holds
one request at a time. Requests to a pending line are held and replayed in
acceptance order (section 4.4). Requests from different ports to one line in
the same cycle take effect in grant order, which is free. A write-back and a
later miss of the same line meet at the L2 on two AXI channels that are not
ordered, so the read of that line waits for the write's B response. Responses
carry the request's ``id`` and can return out of order across lines.

The rules are model-checked in Murphi in two models: one of the messages
between a bank and the L2, and one of the bank pipeline cycle by cycle, with
its tables and only the stalls and bypasses stated here. Writing them forced
the decisions in the following table, all of which the bank follows. Each is a
switch in the models. Turning one off shows the failing case it prevents,
except for the two rules of the mark copy, which the models' priorities and
timing made redundant and the bank keeps all the same.

==================================================  ===========================
Decision                                            Prevents
==================================================  ===========================
a line's write-back is open from the invalidation   a re-miss reading the line
of its dirty victim, not from its AW, until its B   from the L2 before the
response, and a read of the line waits for it       write-back lands
a staging line whose write-back waits for its B     a B response that names a
response is not taken by a new miss                 staging line already reused
the victim's write-back is decided in TD of the     a write hit in the cycle of
invalidating slot, from the entry's dirty flag      the invalidation being lost
a mark copy is dropped once its way is reserved     a copy that marks the next
or written                                          line of the way dirty
a mark copy keeps the parity of the word it read    a copy that hides a tag
                                                    parity error
the stop after a fill lasts until the line's        a resident line that stays
replays are done                                    pending
the replay candidate loaded at the edge at which a  a request replayed after it
replay starts is empty                              was answered
the whole operation candidate is empty for one      an operation, such as a fill
cycle after a used grant                            slot, run twice
==================================================  ===========================

The model sizes, what they leave out and their results are given in Ancud-RPC
Models.

6 Power domains and sequence
============================

The banks are in PD_BANK on VDD_BANK, and everything else is in PD_TOP on VDD.
The library has no isolation cells, so every bank output passes an
``rpc_clamp`` gate in the top's RTL, placed at the bank's pin edge, which
forces the output to its inactive value, 0 for every bank output, while the
banks are off. The domains, the
clamps and the UPF are described in Ancud-RPC Power Intent.

The power sequencer resets into its off state, with the clamps set, the bank
clocks stopped and the bank reset asserted. It leaves that state only through
the power-up sequence, so the tags are walked before the first access after a
cold start as after a power cycle. Power-up runs the bank clocks under reset,
releases the reset and then the clamps, and has each bank write its 64 tags
invalid before ``req_ready`` rises. Power-down stops acceptance, drains the
accepted requests, writes back every dirty line, hinted or not, waits for
every B response, sets the clamps, stops the bank clocks at their clock gates,
asserts the bank reset and raises ``pwr_off_ack``. The cycle counts and the
handshake are given in Ancud-RPC Interface, section 8.

The bank reset is a clocked reset from the sequencer, held for 16 edges of the
running bank clock at each power-up. The bank's flops have synchronous resets
and see the reset only on clock edges. The 16 edges must cover one edge for a
flop whose reset comes straight from the pin, one more for each register that
the bank puts on its reset net, and an edge at which every clock gate inside
the bank is open, since a flop behind a closed gate misses the reset. Every
clock gate inside the bank must therefore be enabled while its reset is
asserted. The clamps open only after the reset is released, so the bank's
output registers are already zero when the top first sees them.

7 BIST
======

BIST is started for one bank from the ring (``BIST_CTRL``). The sequencer
drains the whole cache and flushes that bank, because the march test overwrites
every word, and the run ends with an invalidation walk of the bank. From the
drain until the walk ends no port is ready and no hint lookup or fill is
granted. Hints that reach the head of the queue in that time wait, and are
looked up once the walk has ended (Ancud-RPC Interface, section 4). The bank drives its macros directly during the march test and takes
no maintenance slots, which is safe only because nothing reaches it in that
time. It reports done and one fail bit for each of its twelve macros in
``BIST_RESULT``. The march test is described in Ancud-RPC Bank, section 10.

8 Register ring
===============

The ring node is one register stage on ``ring_clk``, in PD_TOP, so it answers
with the banks off and with ``rst_n`` asserted. A request whose hop count is
zero is executed, and others pass with the count decremented. The packet
format and the full register map are given in Ancud-RPC Interface, section 7.

The registers fall into three groups. ``ID`` and ``STATUS`` identify the block
and give the power state. ``ERR_STATUS``, ``ERR_ADDR_LO``, ``ERR_ADDR_HI``,
``CORR_COUNT`` and ``TAG_ERR`` record errors. ``BIST_CTRL``, ``BIST_RESULT``
and ``INJECT`` start BIST and error injection and report their results.
The injection kinds, 0 to 7, are given in Ancud-RPC Interface, section 7.3.
The ring and the core exchange one transfer at a time through a toggle
handshake. Each transfer carries the command bits to the core and returns a
snapshot of the core's status, so the status copies are refreshed every few
ring cycles. A command that reaches the core while ``rst_n`` is asserted is
discarded. The crossing is described in Ancud-RPC Top, section 12.

9 Resets
========

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. Every other flop has a synchronous reset or none, because the
scan flops of ASAP7 have no asynchronous reset. ``rst_n`` resets the core,
including the banks through the sequencer, and leaves the ring registers.
``ring_rst_n`` resets the ring alone and leaves traffic running. No port
accepts a transfer while the logic behind it is in reset: ``req_ready``,
``hint_ready``, ``m_axi_rready`` and ``m_axi_bready`` are low while ``rst_n``
is asserted, and the ring drops its input while ``ring_rst_n`` is asserted.

``rst_n`` is also the AXI link's reset (ARESETn), so the L2 port resets with
the block and no burst is left open across it. After ``rst_n`` the cache is
empty and dirty lines are lost, as after a power cycle.

Each reset must be held long enough for every flop, pipeline and handshake it
clears. A pulse of any length clears the reset synchronizer at once, and its
output then stays asserted for the two edges that release it, so every flop
with a reset sees at least two edges of it. The length is therefore set by the
clock-crossing handshake, whose registers have no reset and can start in any
state. The items are given in the following table.

==============  ================================================  =========
Reset           Item it must clear                                Edges
==============  ================================================  =========
``rst_n``       synchronous reset of every core register          1
``rst_n``       a transfer pending from an unknown start, which   3
                the core answers in reset: two synchronizer
                flops and the answer
``ring_rst_n``  synchronous reset of every ring register          1
``ring_rst_n``  the answer to that transfer, consumed in reset:   3
                two synchronizer flops and the change detector
==============  ================================================  =========

Three edges of each clock suffice. The minimum lengths, 8 ``clk`` cycles and
4 ``ring_clk`` cycles, are given once, in Ancud-RPC Interface, section 9, and
cover both with margin. The banks need no edge of ``rst_n``, because the
sequencer resets them in the power-up sequence (section 6). The derivation in
full is in Ancud-RPC Top, section 15.2.

10 Clocks and modes
===================

Three clocks are defined. Their uncertainty is 28 ps for setup and 8 ps for
hold on every clock.

============  ==========  ==========  ========================================
Clock         Period      Mode        Source
============  ==========  ==========  ========================================
``clk``       0.9434 ns   func        ``clk`` pin, 1.06 GHz core clock
``ring_clk``  10 ns       func        ``ring_clk`` pin, asynchronous to ``clk``
``scan_clk``  10 ns       shift       both clock pins, driven by the tester
============  ==========  ==========  ========================================

The design has two modes. In ``func`` the core runs at speed and the ring on
its own clock. In ``shift`` the tester drives both clock pins as one clock at
100 MHz with ``scan_en`` and ``test_mode`` high, and the 20 scan chains shift.
Each bank has two chains, which take 16 of them. The top's own flops take the
other four, and one of those holds the ``ring_clk`` flops alone. Every clock
gate is an ICG whose test enable is ``scan_en``, and with ``test_mode`` high
the reset pins act directly, bypassing their synchronizers. Crossings between
``clk`` and ``ring_clk`` use synchronizers behind a wrapper, and each is
bounded by ``set_max_delay`` with a hold false path.

11 Floorplan and clocking
=========================

11.1 Outline
------------

The top is a rectangle near 2.2:1. The banks sit in two rows of four,
south and north of a horizontal spine, with channels of at most 10 um between
neighbours. Lower-row banks are placed R0 with their pins on the north edge,
and upper-row banks are mirrored (MX) so that their pins face south onto the
spine. The request, response and hint ports are on the west edge, the AXI4
ports on the east edge and the ring ports on the north edge. The outline
follows from the bank's in the following table. The derivation with the
current bank, and the snapping of the banks to their grid, are given in
Ancud-RPC Floorplan and Clock, section 2.1.

============================  ============  ==========================================
Item                          Size          Derivation
============================  ============  ==========================================
Spine wires                   about 1,700   4 request buses of about 170 bits, 4
                                            response buses of about 137, AXI data and
                                            miss and write-back addresses
Spine tracks                  about 35/um   M2, M4 and M6 give about 64 per um, of
                                            which about 35 are usable over cells
Spine height                  55 um         1,700 / 35 = 49 um, and room for clamps
                                            and column logic
Width                         707.0 um      25 west strip + 4 bank widths + 3 x 10
                                            channels + 45 east strip
Height                        324.6 um      2 bank heights + 55 spine + 5 margin
============================  ============  ==========================================

The table gives the plan's estimate. The final top is 708.096 x 350.084 um
(2.02:1) with an 80 um spine, because at 55 um the spine's horizontal tracks
were all in use at global route (section 13).

The bank is 151.8 x 132.3 um (1.15:1) with its pins on the spine edge. Its
core is sized from the synthesized netlist, so that the cells and the twelve
macros (7,374 um\ :sup:`2`) fill 53% of it at 1.15:1, and the bank stays near
square however the cell count moves. Its macros line the edge away from the
spine, and data and check macros pair up mirrored across logic channels because
their pins are all on one side. The tag macros sit next to the pin edge, since
TD starts there, in a logic band about 45 um deep between the pins and the 84
um data macros. The banks use M1 to M6, so only M7 crosses them, and the top
routes signals on M1 to M7. M8 and M9 carry power only.

11.2 Clock
----------

``clk`` enters at the southwest corner. It runs up the west strip to the
middle of the spine, and then through a balanced tree to one tap per bank
column, which feeds the upper bank, the lower bank and the column's top logic.
Each bank's clock passes a clock gate (``rpc_clock_gate``, an ICG with test
enable) at its clock pin. The farthest bank's clock pin is about 750 um of wire
from the entry. A first estimate for 765 um on the kit's SS tables gave 362 ps
for a trunk of SLVT buffers and 418 ps for LVT, so the trunk is SLVT on M6 and
M7 under a double-spacing rule. The kit's deck bars double-width wires on M4
and M5, so the rule widens no wire. The top's registers are balanced to the banks'
registers.

11.3 Power grid and IR drop
---------------------------

Each rail has its own bumps at 50 um pitch over the outline. M7, M8 and M9
straps carry VDD, VDD_BANK and VSS across the die. VDD_BANK drops to the
banks' M6 supply pins, and VDD to the spine's M5 and M6 straps. A cell in a
bank sees the top's drop to the bank pins plus the bank's own drop, so the
limit is shared between the levels. Static drop is linear in current, and the
limit of 3% holds at 1.25 times the workload, so it is 3 / 1.25 = 2.4% at the
workload's own power. That is split as 0.8% inside the bank and 1.6% at the
top. The macro power estimate at one access per cycle is 2.2 mW for the
256x128, 0.8 mW for the 256x32 and 0.4 mW for the 64x28 macro. A bank access
reads one data macro, one check macro and four tag macros, 4.6 mW, and a bank
serves at most one access per cycle.

12 Budgets
==========

The main budgets are collected in the following table. The boundary budgets of
the bank are given in Ancud-RPC Bank Partition Ports, section 2.

==========================  ==================================================
Item                        Budget
==========================  ==================================================
Clock period                0.9434 ns at SS 0.63 V 100 C, hold also at FF
Port delays                 shader and traversal 0.425 ns, hint 0.380 ns,
                            AXI4 0.500 ns, ring 5 ns, from the mean clock
                            arrival at the port registers
Hit latency                 edge 5 without conflict, 8 at worst, 9 allowed
                            (Ancud-RPC Interface, section 3.3)
Throughput                  64 B per cycle of read hits, four ports on four
                            banks
Clock insertion             380 ps from the pin to the bank's clock pin and
                            190 ps inside the bank, 570 ps of the 595 ps
                            allowed, at SS on the extracted layout
Clock skew                  100 ps over top and banks, by flat timing
IR drop                     0.8% bank and 1.6% top at workload power
Cells                       bank about 21,000 and top about 17,000, with
                            locked ceilings of twice each
SLVT share                  32% of cells at most, the clock trunk included
Layers                      bank M1 to M6, top signals M1 to M7, M8 and M9
                            power only
==========================  ==================================================

The bank's 190 ps is proved by a trial clock tree on the bank before the split
is frozen. The remaining 25 ps of the insertion limit is margin.

13 RTL freeze
=============

The RTL is frozen at commit b1d963f. Every later change to rtl/ must give its
reason from a timing or sign-off report, a review row or a failing test, and
is listed in this section with that reason. The changes made since the
freeze are listed in the following table.

=====================  ==========================================  ==========================================
Commit and file        Change                                      Reason
=====================  ==========================================  ==========================================
28d6888,               The BIST bank register (``bist_bank_q``)    The register took the ring's command word
``rpc_sequencer.sv``   is loaded only at a drain begun by a        at every drain. A drain begun by
                       taken BIST start (``start_drain`` and not   ``pwr_off_req`` alone can come while the
                       ``off_req``), where it was loaded at        ring is changing that word, so the load
                       every drain.                                was a clock-domain crossing that no
                                                                   qualifier covered, and the crossing
                                                                   check could pass it only as an
                                                                   exception. A taken start follows the
                                                                   transfer's answer, so the word is
                                                                   settled at that edge and the crossing
                                                                   is qualified like the target register.
f400861,               ``INJECT`` arm clears only with a snapshot  Testbench rule
``rpc_ring_regs.sv``   that answers a command carrying arm         ``arm_lost_after_ring_reset`` failed in
                       (``command_q[6]``), where any snapshot      run reset_ring_arm, in 24 of 32 steps
                       that reported an injection done cleared     of ``ring_rst_n`` across an ``INJECT``
                       it.                                         transfer (Ancud-RPC Testbench, section
                                                                   7.8). An injection performed during the
                                                                   ring reset was reported in the first
                                                                   snapshot after it, which cleared an arm
                                                                   written after the reset before its
                                                                   error was written.
d8e2434,               A command without arm disarms the bank      The same rule, where the core still
``rpc_core_link.sv``   (``arm_q`` cleared), where only the         holds an injection armed before the
                       bank's report of the write did.             ring reset and not yet performed. Its
                                                                   later report cleared the arm written
                                                                   after the reset, and that arm never
                                                                   reached the bank, in each of 8 steps
                                                                   of a build outside the repository
                                                                   (Ancud-RPC Testbench, section 7.8).
02af351,               A snapshot clears ``BIST_CTRL`` start or    The testbench's bist and errors runs
``rpc_ring_regs.sv``   ``INJECT`` arm only when the register was   failed with the register written again
                       not written since the answered command      1 to 6 ring edges after a first write
                       was launched (``bist_written_q``,           or an injection. A second BIST start was
                       ``inject_written_q``). An arm 1 written     cleared by the answer to the first and
                       while the last command carried arm goes     never ran, a new arm was lost, and an
                       out after one command without arm           arm dropped or replaced while the core
                       (``disarm_q``).                             held it was still written into its old
                                                                   bank, because the core refuses a new arm
                                                                   while it holds one and no command
                                                                   without arm came between them
                                                                   (Ancud-RPC Interface, sections 3.4, 7.2
                                                                   and 7.3).
=====================  ==========================================  ==========================================

The BIST bank register is read only while a BIST run is active, so that
change has no effect at the ports or in the ring's registers. The two
``INJECT`` changes are seen at the ring only after ``ring_rst_n``, or after
a write of arm 0 while the core holds an injection not yet performed, which
is then dropped, as the reference model already drops it. Both add no
crossing, since the command word is already qualified by the transfer.
The command register change is seen only when ``BIST_CTRL`` or ``INJECT``
is written while a transfer is in flight, or ``INJECT`` is written with arm 1
after a command that carried arm. Its three bits are ``ring_clk`` registers
reset by the ring reset, so it adds no crossing either.

The outlines that the floorplans reached are given in the following table.
They join the locked limits as goals on die area, at most 20,150 um\ :sup:`2`
for ``rpc_bank`` and 247,900 um\ :sup:`2` for ``rpc_top``.

==========  ====================  ======================  ======  ===============================
Level       Die                   Area                    Aspect  Floorplan
==========  ====================  ======================  ======  ===============================
rpc_bank    152.024 x 132.542 um  20,149.6 um\ :sup:`2`   1.15:1  53% starting utilization, runs
                                                                  bank-8 and later
rpc_top     708.096 x 350.084 um  247,893.1 um\ :sup:`2`  2.02:1  80 um spine on the bank's
                                                                  final outline, run top-7
==========  ====================  ======================  ======  ===============================

The top is the one outline that misses its target, near 2.2:1. The plan's
55 um spine gave 2.18:1, but the spine's horizontal tracks over bank columns 1
and 2 carry about 2,900 wires. At 55 um the global route converged only with
every track in use and the detailed router was left with 72,227 violations
after its first iteration. At 80 um it converged with a fifth of every layer's
tracks held back. The derivation is given in Ancud-RPC Floorplan and
Clock, section 2.1.
