.. ===========================================================================
.. models.rst : Murphi models of the bank's messages and pipeline
.. ===========================================================================

================
Ancud-RPC Models
================

1 Design
========

The bank's miss, fill, write-back and replay rules are model-checked in two
Murphi models, checked by Rumur. The message model
(``model/murphi/bank_messages.m``) holds one bank, the AXI4 master and the
L2, and exchanges the messages of misses, fills and write-backs one atomic
step at a time. The pipeline model (``model/murphi/bank_pipeline.m``) holds
the bank's stages S and TD, its flop tables and the top's port registers and
arbiter, and takes one rule per clock edge. The self-checking testbench has
its own reference model, which is described in Ancud-RPC Testbench.

Both models are kept at the smallest size at which requests collide, and
each is run in a few configurations of that size. Every rule of the design
that a model relies on is a constant of the model, true in the design.
``make model`` also runs each rule switched off that gives a counterexample,
and fails if the counterexample does not appear. Three switches gave none,
and section 5 gives the reasons. The
models follow Ancud-RPC Specification and Ancud-RPC Bank, and section 6
lists the decisions that writing them required.

Data are tracked by line and age. Every copy of a beat, in a way, a staging
line, a channel or the L2, carries the line that it belongs to and one of
the values NEW (the last value written), OLD (an earlier one) or, in the
message model, BAD (lost to an upset or an L2 error). A write makes every
other copy of its beat OLD. A read that is not answered with ``rsp_err``
must return NEW of its own line. Per-port order is tracked by a rank kept
with each request, the number of earlier requests of its port to the same
line that are still open, which must be zero when the request takes effect.

2 Message model
===============

2.1 Scope
---------

The sizes of the message model are given in the following table.

=====================  =======  ===============================================
Item                   Size     Note
=====================  =======  ===============================================
Lines                  2        both in one set
Ways                   2        a victim is any way no other miss reserves
Beats per line         2        requests use beat 0, or both in one run
Miss entries           2
Staging lines          2        one AXI ID each
Requesters             2        2 requests each in flight, 3 or 4 in all
Held-request queue     4        as many as requests in flight, never full
Faults                 0 or 1   an uncorrectable beat in a way, or an error
                                beat from the L2
=====================  =======  ===============================================

A miss is held on arrival and allocated by a later replay, which stands for
an allocation at once or after a wait for a free entry. Taking a staging
line also invalidates the victim and, when it is dirty, copies it into the
staging line and opens its write-back. The master sends one write burst at
a time, AW first and then the W beats in order. The read of the missing line
is issued after the last W beat, and never while a write-back of the same
line is open. The fill's beats are stored as they arrive, a write miss merges its
beat into them, and the last beat installs the line and answers the
request. The RTL writes that beat at the miss's replay instead, as a write hit
to the filled line (Ancud-RPC Bank, section 5.2), which the ports cannot tell
from the merge. A staging line is freed when its fill is done and its B response
has arrived.

Each AXI channel holds one message. The L2 takes AR and AW at any time,
returns R beats of different IDs in any interleaving and the beats of one ID
in order, and commits a complete write burst at any time before its B
response, before or after it serves a read of the same line. An error beat
returns poisoned. A message that its receiver does not expect is an error
rule of the model, as listed in the following table.

=====================================================  =========================
Error rule                                             Receiver
=====================================================  =========================
R beat for a staging line that expects none            bank
B response for a staging line with no write-back open  bank
AR reuses an ID whose read is still open               L2
AW reuses an ID whose write is still open              L2
W beat with no write burst open                        L2
=====================================================  =========================

2.2 Properties
--------------

The message model checks the properties of the following table.

==================================================  ============================
Property                                            Checks
==================================================  ============================
one staging line per miss                           ownership
a line is resident in at most one way               ownership
a resident line has no write-back open              ownership
a line has at most one write-back open              ownership
the authoritative copy of every beat is current     data
read returned stale or lost data as good            data, poison
read returned another line's data                   data
a lost beat is poisoned                             poison
request overtook an earlier one of its port to      order
the same line
the bank and the L2 drain                           deadlock
==================================================  ============================

The authoritative copy of a beat is the resident way's copy, or else the
open write-back's copy (in the staging line, the W channel or the L2's write
buffer), or else the L2's. It must never be OLD, and a clean resident
line's L2 copy must not be OLD either. The drain check lets the requesters
stop at any point. From then on every rule makes progress, so a state with
work left and no rule enabled is a deadlock, which Rumur's deadlock
detection reports.

2.3 What it leaves out
----------------------

The message model has no timing, so every step is atomic and the pipeline
hazards are left to the pipeline model. It leaves out resume hints and the
pseudo-LRU order, for which any unreserved victim stands. It has one set,
two beats instead of four, no flush, walk, BIST or reset, and no other bank
sharing the AXI IDs. RRESP errors and RUSER poison are one event, and a
write response other than OKAY is not modelled.

3 Pipeline model
================

3.1 Scope and timing
--------------------

The sizes of the pipeline model are given in the following table.

=====================  =======  ===============================================
Item                   Size     Note
=====================  =======  ===============================================
Lines                  2        both in one set
Ways                   2        a victim is any way no miss reserves
Beats per line         1        a fill and an eviction take one slot each
Ports                  2        port registers, ready registers, free grant
                                order
Requests in flight     2 to 6   set by the configuration (section 4)
Miss entries           2        1 in the queue and stop configurations
Staging lines          1        2 for the reserved-way counterexample
Held-request queue     2 to 6   set by the configuration
=====================  =======  ===============================================

One rule is one clock edge. At each edge the access or operation in TD takes
effect, the operation in S writes its tag, the ports accept, the top grants
bank access to a port or a slot, and at most one L2 event happens (AR
taken, R beat, W beat taken or B). The timing is that of Ancud-RPC Bank,
section 3: tag writes happen at the edge that ends S, and TD reads the tags,
marks, miss entries and held queue and updates them at the edge that ends
TD. When a tag write in S and a write hit in TD meet at one edge, the tag
write takes the mark and the hit sets the entry's victim-dirty flag.

The bank's tables are modelled as Ancud-RPC Bank gives them: the tag,
valid, dirty and parity state of each way, one pending mark per line, the
copy register, the miss entries with their states from INVAL to REPLAY,
reserved way, victim line, victim-dirty flag and in-flight bit, the staging
line with its write-back record, and the held-request queue with its
attached entry and in-flight bit. The operation and replay candidates are
registers, loaded from the state before each edge and left empty for one
cycle after a grant or a replay start. The top grants a slot only in a cycle
in which no port is a candidate for the bank, and a replay slot names the
replay's port. Every ``req_ready`` is loaded low at the edge after
``slot_stop`` is loaded high.

Stages E and R carry the response out and feed nothing back into the bank,
so the model answers an access at the end of TD.

3.2 Properties
--------------

The pipeline model checks the properties of the following table. The review
findings that they cover are named in Ancud-RPC Design Review.

==================================================  ============================
Property                                            Covers
==================================================  ============================
no dirty data is lost                               O1, R1, R2
a resident line holds its own current data          O3, R4
read returned another line's data                   O3, R4
read returned stale data                            O1, R2
a line is resident in at most one way               O3
a way is reserved by at most one miss               O3
request overtook an earlier one of its port to      O4
the same line
held-request queue overflow                         O5
resident line stays pending                         R3
bank makes no progress after requests stop          deadlock
a request was replayed after it was answered        replay timing
replay of a filled miss did not hit                 replay timing
==================================================  ============================

A line is dirty when its tag's dirty bit or its mark is set, or when it is
a victim not yet invalidated whose entry has the victim-dirty flag set. "No
dirty data is lost" requires the current value of every line that is not
resident, or resident and clean, to be in the invalidated victim way, the
staging line, the L2's write buffer or the L2.

"Resident line stays pending" counts the edges in a row after which a
resident line is still pending, while the ports may offer a request at every
edge, and fails at the configuration's limit of 24 edges (queue) or 16
edges (stop). "Bank makes no progress after
requests stop" lets the requesters stop at any point, after which the L2
answers at once. It fails when 12 edges in a row pass with no response, no
L2 event and no miss entry taken or freed.

3.3 Held-request queue depth and threshold
------------------------------------------

A held entry is written at the edge that ends TD, at most one per edge. The
bank loads ``slot_stop`` at the edge after which T or more entries are in
use, and the top loads every ready register low at the next edge, so ports
still accept at that edge. After the stop has been loaded, the queue can
still receive the access in TD, the access in S and one request from each of
the P ports. A port holds at most one ungranted request and accepts no other
while it does, so each port adds either its held request or one acceptance.
The depth must therefore be

    D = T + P + 2.

With P = 2 and T = 1 in the model, the queue configuration passes with
D = 5 and overflows with D = 4, so the bound is exact. Two separate runs
with T = 2 and seven requests in flight confirm it there too: D = 6 passes
(10,626,229 states, 454 s) and D = 5 overflows. The bank has P = 4
and T = 2, which gives the depth of 8 stated in Ancud-RPC Bank, section 4.4.
The bound holds only while ``slot_stop`` reaches the ready registers with no
register between.

With T = 1 a single held request stops every port, which also drains the
replays of a filled line. The stop after a fill (R3) is therefore checked
with T = 2 and D = 6.

3.4 What it leaves out
----------------------

The pipeline model leaves out the hint bits and the pseudo-LRU order, for
which any unreserved victim stands. It has one set, two ways and one beat
per line, so the eviction of a dirty victim is read in DECIDE and no evict
slot follows. It leaves out the walk, the flush, BIST, hint lookups, error
injection and the data errors of stage E, which the message model and the
unit tests cover. The 16-cycle starvation stop of the top is left out,
because it only removes acceptances. The other banks are left out, so the
replay's port is never busy elsewhere. The replay candidate is chosen in a
fixed order, miss entries first and then held entries by age, instead of
round-robin. The operation candidate is left empty for one cycle after every
grant, as Ancud-RPC Bank, section 7.2 states. With one staging line held until its B response, the read of a
line can never pass its write-back, so that rule is checked in the message
model only. The L2's copy of a written-back line is kept with the staging
line's write-back record, so the reuse of a staging line before its B
response is also left to the message model, which keeps the L2's write
buffer apart. The RTL's shortcuts around the parity check in TD (marks and
victim flags updated in a set in error, and a miss entry taken and freed
there) are not modelled.

4 Results
=========

The checks that ``make model`` runs are listed in the following table, with
the state counts and verifier times of one run, one check at a time, with two
threads for each passing check and one for each counterexample, so that the
first error found and its trace are always the same.

============================  ============================================  =========  =====  ======
Check                         Configuration                                 States     Time   Result
============================  ============================================  =========  =====  ======
messages                      requests to beat 0, 4 in flight               532,898    16 s   pass
messages_beats                requests to both beats, 3 in flight           2,806,226  95 s   pass
messages_faults               one upset or error beat, 3 in flight          913,567    29 s   pass
pipeline                      3 in flight, no queue stop                    917,485    72 s   pass
pipeline_drain                2 in flight, with the drain                   258,258    16 s   pass
pipeline_queue                reads, 1 entry, 6 in flight, T 1, D 5         947,285    39 s   pass
pipeline_stop                 reads, 1 entry, 3 in flight, T 2, D 6         32,213     2 s    pass
pipeline_tag                  1 per port, one tag upset                     396,510    23 s   pass
cx_wait_for_b                 as messages_faults, no faults (M1)            43,909     3 s    found
cx_stage_until_b              as messages_faults, no faults (M2)            63,915     3 s    found
cx_compare_from_invalidation  as messages_faults, no faults (M3)            43,909     2 s    found
cx_merge_with_fill            as messages_faults, no faults (M4)            13,457     0 s    found
cx_poison_on_w                as messages_faults (M5)                       101,809    5 s    found
cx_poison_on_r                as messages_faults (M6)                       7,515      0 s    found
cx_mark_flops                 as pipeline_tag, no upset (P1)                30,448     3 s    found
cx_victim_flag                as pipeline_tag, no upset (P2)                25,268     2 s    found
cx_decide_in_td               as pipeline_tag, no upset (P3)                20,041     2 s    found
cx_reserve_ways               as pipeline_tag, no upset, 2 staging lines    18,542     3 s    found
                              (P4)
cx_replay_gap                 as pipeline_tag, no upset (P5)                5,610      0 s    found
cx_operation_gap              as pipeline_tag, no upset (P6)                25,334     3 s    found
cx_hold_pending               as pipeline (P7)                              727,903    77 s   found
cx_drain_stop                 as pipeline_stop (P8)                         64,913     5 s    found
cx_queue_depth                as pipeline_queue, D 4 (P9)                   65,459     5 s    found
============================  ============================================  =========  =====  ======

The verifiers of the message model's three checks take 140 s in all and
those of the pipeline model's five checks 152 s, and generating and compiling
a verifier adds about 8 s to each check, so each model stays under the five
minutes allowed. The whole of ``make model``, with the counterexamples, took
582 s. The longest run of edges in which a resident line stayed pending was
24 in the queue configuration. With T = 2 and D = 6 and six requests in
flight, the same check passed at 28 edges in a separate run of 2,394,773
states.

5 Counterexamples
=================

Each rule that the models depend on was switched off in turn. The
counterexamples are given in the following table, shortened to the steps
that matter, with A and B lines of one set and p0 and p1 the two ports.

===  =========================  ========================  ==============================================================
ID   Switched off               Fails                     Steps
===  =========================  ========================  ==============================================================
M1   WAIT_FOR_B                 read returned stale or    p1 reads B and p0 writes A, both misses, and p1 reads A. A is
                                lost data as good         filled and made dirty by p0. B's miss takes A's way and
                                                          staging line 1, which opens A's write-back. p1's read of A
                                                          misses, takes staging line 0 and issues its AR before A's AW.
                                                          The L2 returns the old A.
M2   HOLD_STAGE_TO_B            B response for a staging  p1 reads B and p0 writes A. A is filled and dirty. B's miss
                                line with no write-back   takes A's way and staging line 0, sends A's write-back and
                                open                      then reads B. B's fill frees the staging line before A's write
                                                          is answered, and the B response then finds no write-back open.
M3   COMPARE_FROM_INVALIDATION  read returned stale or    As M1, with the read of a line held only from the write-back's
                                lost data as good         AW to its B. The read of A is issued after A's invalidation
                                                          and before its AW.
M4   MERGE_WITH_FILL            the authoritative copy    p1 writes B, which is filled and dirty. p0's write miss of A
                                of every beat is current  takes B's way. Merged when the staging line is taken, A's beat
                                                          lands on B's beat before B's write-back has sent it.
M5   POISON_ON_W                a lost beat is poisoned   p1 reads B and p0 writes A. A's fill brings an error beat,
                                                          stored poisoned, and A is dirty. B's miss evicts A, and the
                                                          poisoned beat leaves without WUSER, so the L2 stores it as
                                                          good.
M6   POISON_ON_R                a lost beat is poisoned   p1 reads B. The second beat of B's fill is an error beat,
                                                          stored without its poison flag.
P1   MARK_FLOPS                 no dirty data is lost     A is resident and clean. p1 writes A, a hit that sets A's
                                                          mark. p0 reads B, which misses, and TD, reading only the tag's
                                                          dirty bit, takes A's way as a clean victim. A's write is
                                                          dropped at the invalidation.
P2   VICTIM_FLAG                no dirty data is lost     A is resident and clean, and B's miss has taken A's way as
                                                          victim. p1 writes A, and its TD falls in the cycle of the
                                                          invalidating tag write in S. The write sets only A's mark,
                                                          which the tag write clears, and the entry still has A as
                                                          clean.
P3   DECIDE_IN_TD               no dirty data is lost     As P2, with the write setting the entry's victim-dirty flag.
                                                          The write-back is decided in S of the invalidating slot, one
                                                          edge before the flag is set, and A is dropped.
P4   RESERVE_WAYS               no dirty data is lost     Two staging lines. p1 writes A, a miss into way 0. While A's
                                                          fill is open, p0 reads B, which also takes way 0. A is
                                                          installed and p1's write performed. B's fill then writes its
                                                          tag over A's, and the write is lost.
P5   REPLAY_GAP                 a request was replayed    p1 reads A, a miss. After the fill, the replay candidate
                                after it was answered     loaded at the edge that starts the replay still names it,
                                                          because its in-flight bit is set at that edge. The next grant
                                                          replays the request again after it has been answered.
P6   OPERATION_GAP              no dirty data is lost     The operation candidate loaded at a grant's edge still names
                                                          the granted operation, so the next grant runs it again. A fill
                                                          slot and later A's invalidation run twice, and the second
                                                          invalidation takes the entry back to DECIDE.
P7   HOLD_PENDING               request overtook an       p1 reads A, a miss. p0 reads B, held because A's miss owns the
                                earlier one of its port   only staging line. p0 reads B again. With only miss entries
                                to the same line          counted as pending, the second read of B allocates the miss
                                                          and is answered before the first.
P8   DRAIN_STOP                 resident line stays       THRESHOLD 2. p1 reads A, a miss. After A's fill, p1 reads A
                                pending                   again every five cycles. Each read is held behind the one
                                                          being replayed, so A stays resident and pending and is never
                                                          read on the hit path.
P9   depth 4 instead of 5       held-request queue        THRESHOLD 1. p1 reads A at two edges, p0 at the next two, and
                                overflow                  both at the fifth. The first read misses and the second is
                                                          held, which loads the stop. The accesses in S and TD and one
                                                          acceptance per port at the next edge bring the queue to five.
===  =========================  ========================  ==============================================================

Three switches gave no counterexample, each in a full run. With replays of
one line allowed to overlap (``SERIAL_REPLAYS``, one miss entry, 1,876,178
states), order still held, because a held request that has no miss entry is
eligible only when resources are free, and so cannot succeed where the one
ahead of it has just failed. Without the drop of a mark copy whose way has
been reserved (``COPY_DROP``, pipeline configuration, 924,205 states), no wrong
tag was written, because the copy has the highest priority among operations
and is written before the victim's invalidation. A copy written with fresh
parity instead of the parity of the word it read (``COPY_KEEPS_PARITY``,
pipeline configuration with one tag upset, 4,137,995 states) gave none either,
because no grant reached a copy taken in a set in error before the copy was
dropped. The bank keeps all three rules, since each holds without the
priority and timing that make it redundant in the model.

6 Decisions
===========

Writing the models required the decisions in the following table, which
names the counterexamples that each decision prevents and the chapter and
section that state it.

====  ==========================================================  =======  ==========================
ID    Decision                                                    Against  Stated in
====  ==========================================================  =======  ==========================
D1    A staging line whose write-back waits for its B response    M2       Specification 5, Bank 4.3
      is not taken by a new miss.
D2    A line's write-back is open from the invalidation of its    M1, M3   Specification 5, Bank 5.5
      dirty victim until its B response, and a read of the line
      is not issued while it is open.
D3    A write miss merges its beat as the fill beat of the same   M4       Bank 5.2 (the RTL
      number arrives, after the victim's beats have left the               writes it at the replay)
      staging line.
D4    The poison flag leaves with every W beat and is stored      M5, M6   Interface 5
      with every R beat.
D5    TD reads each line's pending mark with its tag.             P1       Bank 4.1
D6    A write hit to a victim that is not yet invalidated sets    P2, P3   Specification 5, Bank 5.3
      the entry's victim-dirty flag, also in the cycle of the
      invalidating tag write, and the write-back is decided in
      TD of the invalidating slot.
D7    A miss entry reserves its way from allocation until its     P4       Bank 4.2
      line's held requests have been replayed.
D8    The replay candidate loaded at the edge at which a replay   P5, P6   Bank 6 for replays, 7.2
      starts is empty, and so is the operation candidate loaded            for operations
      at the edge of a grant.
D9    A line with a miss entry or a held request is pending, and  P7       Specification 4.4
      a new request to it is held.
D10   After a fill, slot_stop stays high while any miss entry is  P8       Bank 6
      in OWN or REPLAY.
D11   The held-request queue has D = T + P + 2 entries, with no   P9       Specification 4.4, Bank
      register between slot_stop and the ready registers.                  4.4
D12   A fill's last slot writes the tag valid in S one edge       none     Bank 7.1
      before its data in TD. No access reads the way's data
      before that write.
====  ==========================================================  =======  ==========================

7 Bench scenarios
=================

Each counterexample is replayed by the testbench as a scenario of the
following table. A and B are lines of one set of one bank, the set is first
filled so that the line named as victim is the next one, and the L2 model
delays its answers as stated.

======  ==============================================  ======================  ==========================
ID      Ports and order                                 L2 model                Expected
======  ==============================================  ======================  ==========================
M1, M3  p1 reads B, p0 writes A, p1 reads A, in that    holds AWREADY, the W    the AR of A follows the B
        order, with B's miss taking A's way. Repeat     beats and the B         of A's write-back; p1
        with p1's read of A sent 0 to 20 cycles after   response of A's write-  reads p0's value
        B's read.                                       back for 50 cycles,
                                                        and serves reads at
                                                        once
M2      p0 writes A, then p1 reads B, whose miss takes  returns B's fill at     no miss but B's uses A's
        A's way, then p0 and p1 read C and D of other   once and holds the B    staging line ID before
        sets.                                           response of A's write   that B response; all reads
                                                        for 50 cycles           return their data
M4      p1 writes B, then p0 writes A, whose miss       no delays               the L2 receives B with
        takes B's way, then p0 reads B and p1 reads A.                          p1's beat; p0 reads p1's
                                                                                value and p1 reads p0's
M5      p1 reads B and p0 writes beat 0 of A; A's fill  error beat on A's fill  WUSER set on beat 1 of A's
        has RUSER set on beat 1. p1 then reads C,       only                    write-back; p0's read gets
        whose miss takes A's way, and p0 reads beat 1                           rsp_err
        of A.
M6      p1 reads beat 1 of B; B's fill has RUSER set    error beat on B's fill  p1 gets rsp_err in both
        on beat 1, then RRESP SLVERR on beat 1 in a                             runs
        second run.
P1      p0 reads A; p1 writes A; p0 reads B on the      no delays               A is written back with
        next cycle, with B's miss taking A's way; then                          p1's value and p1 reads it
        p1 reads A.
P2, P3  p0 reads A; p0 reads B, whose miss takes A's    no delays               in every run A is written
        way; p1 writes A, sent 0 to 12 cycles after                             back with p1's value and
        B's read in one run each, with no other                                 p1 reads it
        traffic to the bank; then p1 reads A.
P4      Three of the set's ways hinted. p1 reads A and  holds the fills for 30  A and B in different ways;
        p0 reads B on the next cycle, both misses in    cycles                  p1's value of A is kept
        the set; p1 writes A when it is answered; then
        both read A and B.
P5, P6  p1 reads A, a miss, and p0 reads A on the next  no delays               one response per request,
        cycle. Once both are answered, p1 writes A and                          one fill per miss and one
        p0 reads B, whose miss takes A's way. No other                          write-back of A
        traffic to the bank.
P7      p1 reads A and C, two misses in the bank that   holds the fills of A    p0's two responses in
        take both staging lines; p0 reads B, a miss     and C for 30 cycles     acceptance order
        that waits for a staging line, and reads B
        again two cycles later.
P8      p1 reads A, a miss; after A's fill all four     no delays               from 30 cycles after the
        ports read A every cycle for 200 cycles.                                fill every read of A is
                                                                                answered within 9 cycles
P9      All four ports read A of one bank every cycle   holds A's fill for 100  every accepted request is
        while A's fill is held.                         cycles                  answered once, with A's
                                                                                data
======  ==============================================  ======================  ==========================

8 Running
=========

``make model`` builds each check in ``build/model/``, from a copy of the
model with the check's constants set, and writes the verifier's output to
``build/model/<check>.log`` and a one-line verdict to
``build/model/<check>.result``. A check fails when its verifier reports an
error, when it runs past 300 s, or, for a counterexample, when the expected
error does not appear. One check is run with
``make -f mk/model.mk build/model/<check>.result``. The models need the
Debian package ``rumur``. The verifiers are compiled with ``cc -O2 -mcx16``
and run with two threads, or one for a counterexample.
