.. ===========================================================================
.. design_review.rst : faults found in the plan, fixes and tests
.. ===========================================================================

==========================
Ancud-RPC Design Review
==========================

1 Review
========

The plan was reviewed before any design work by reads that had no part in it
and started from the requirements and the plan alone. Each read looked for one
kind of fault (ordinary operation, then limits, errors and mode changes, then
budgets), worked concrete cases through the plan and reported only the faults
it could show with a failing case. A second review of the plan found four more
cases, R1 to R4, in the dirty marks, the victim, the replays and tag errors.
Every fix below is in Ancud-RPC Specification and the unit chapters.

The result is kept in the table of section 2. Severity is critical where the
fault returns wrong data, loses data, deadlocks or puts a locked limit out of
reach, and major where it costs a target, a bound or a test. A covering item is a run of the testbench, a property of
one of the two Murphi models (messages and pipeline, Ancud-RPC Models) or a
flow run. An item that has not been run is marked so.

2 Findings
==========

The findings, their fixes and the items that cover them are listed in the
following table.

====  ========  ==================================  ==================================  ============================
ID    Severity  Failing case                        Fix                                 Covered by
====  ========  ==================================  ==================================  ============================
O1    critical  A write hit makes a clean line      The line's dirty state is read in   pipeline model, "no dirty
                dirty, but the tag's dirty bit      TD from the tag and a pending       data is lost"; testbench
                waits for a slot. A miss in the     mark. The first fix was a 4-entry   write then evict run. Not
                same set takes the line as a        mark buffer, replaced by one flop   run yet.
                clean victim and drops it, and      per line (R1).
                the L2 keeps stale data.
O2    critical  Two misses with dirty victims       A miss keeps one staging line from  message model, "one staging
                fill both staging lines and each    start to fill, and issues its read  line per miss" and "the bank
                waits for a free line to write its  only after its last W beat has      and the L2 drain". Not run
                victim back. Neither finishes.      left that line.                     yet.
O3    critical  Two misses in one set, with three   A miss entry reserves its way,      pipeline model, "a way is
                ways hinted, both pick the one      victim choice skips reserved ways,  reserved by at most one
                unhinted way. The second fill       and a miss with no eligible way is  miss" and "a line is
                writes into the first one's valid   held.                               resident in at most one
                line, and reads return the wrong                                        way". Not run yet.
                line without an error.
O4    critical  A read is held for want of a miss   Lines with a miss entry or a held   pipeline model, assertion
                entry. A later write to the same    request are pending. A request to   "request overtook an earlier
                line from the same port finds a     a pending line is held behind the   one of its port"; testbench
                free entry and completes first, so  earlier ones and replayed in        ordering run. Not run yet.
                the read returns the newer data.    acceptance order.
O5    major     A stream of misses into one bank    A held-request queue whose depth    pipeline model, assertion
                piles up held requests in storage   and stop threshold are derived      "held-request queue
                that was never counted, and one     from what still arrives after a     overflow"; testbench run of
                bank's backlog stalls every port.   stop. Throughput is stated for      a miss stream into one bank.
                                                    read hits to four banks, and the    Not run yet.
                                                    tag write of a write hit to a
                                                    clean line is stated.
L1    critical  BIST takes a bank while ports       From the drain before BIST until    testbench BIST run under
                still write to it, so an            its walk ends, and during the       traffic. Not run yet.
                acknowledged write is overwritten   power-up walk, no port is ready
                by the march. Hints queued during   and no hint lookup or fill is
                the power-up walk read unwritten    granted.
                tags.
L2    critical  At a cold start ``rst_n`` resets    The sequencer resets into its off   testbench power-up run with
                only flops. Random tag words read   state and leaves it only through    unknown macro contents. Not
                valid and dirty, and misses write   the clocked bank reset and the      run yet.
                random data to random L2            invalidation walk, once
                addresses.                          ``pwr_bank_good`` is high.
L3    critical  ``rst_n`` alone cuts a write-back   ``rst_n`` is the AXI link's reset   testbench reset in mid
                and leaves a read outstanding.      (ARESETn), and the integration      traffic, with the L2 model
                After release a new read reuses     notes require the L2 port to        reset by ``rst_n``. Not run
                the ID and takes the old beats as   reset with it.                      yet.
                its line.
L4    critical  A dirty line with a double error    Poison travels on the AXI user      message model, "a lost beat
                or a poisoned beat is written back  bits both ways, is kept in four     is poisoned"; testbench
                as good data, refilled with fresh   copies read as set when two are     error injection run. Not
                check bits and returned without     set, and the last uncorrectable     run yet.
                ``rsp_err``.                        address is held in a ring
                                                    register.
L5    major     The clamps on the banks' scan       ``rpc_clamp`` passes its input      scan shift simulation
                outputs are driven by scannable     while ``test_mode`` is high. The    through every chain. Not
                sequencer state, so every chain     four-state run keeps                run yet.
                through a bank fails its shift      ``test_mode`` low.
                test.
B1    critical  The farthest bank's clock pin is    An SLVT trunk on M7 and M6 under a  trial clock tree of the
                about 765 um from the southwest     double-width rule, 380 ps to the    bank, then insertion delay
                entry. An LVT trunk takes 418 ps    bank pin and 190 ps in the bank.    by flat timing of the top.
                at SS, and 418 + 220 ps exceeds     The trunk counts against the SLVT   Not run yet.
                the 595 ps limit.                   share.
B2    major     A 25 um west strip, four 160 um     Banks of 150 x 130 um (1.15:1), a   floorplan check of the
                banks and three channels make 695   45 um east strip for the AXI        placed bank in CI, and of
                um, more than the 680 um outline.   master, and a 700 x 320 um top.     the top. Not run yet.
                The 160 x 122 um bank is 1.31:1,
                and about 415 AXI pins do not fit
                beside the spine on the east edge.
B3    major     The size check allows 1.5 times     Not changed. The locked value is a  cell count after each
                ``cells``, so the locked 42,000     ceiling of twice each level's       synthesis, against 21,000
                and 34,000 open at three times      estimate, because synthesis         and 17,000. Not run yet.
                each estimate.                      settings alone move the count by
                                                    half. The estimates are held by
                                                    the project's own cell count.
R1    critical  With the 4-entry mark buffer full,  One pending mark flop per line,     pipeline model, "no dirty
                a fifth write hit to a clean line   256 per bank, read in TD with the   data is lost" with the mark
                has nowhere to put its mark, since  tags and copied to the tag macro    flops. Not run yet.
                no slot can be had in that TD       in maintenance slots. Any tag
                cycle. The line is later evicted    write of the way takes the mark.
                as clean.
R2    critical  A miss takes its victim's dirty     The miss entry keeps the victim's   pipeline model, "no dirty
                state at allocation. A write hit    dirty flag. Any write hit to the    data is lost" with the
                to the victim before its tag is     reserved way sets it, and the       victim flag; testbench write
                invalidated, or in TD in the cycle  write-back is decided after the     hit racing an eviction. Not
                of the invalidating write, is       invalidation from that flag.        run yet.
                then dropped with the line.
R3    major     After a fill, the line's held       After a fill the bank raises        pipeline model, assertion
                requests replay one slot at a       ``slot_stop`` until every held      "resident line stays
                time while new requests to the      request of the line has been        pending"; testbench hot
                line are held behind them. Under    replayed.                           line after a miss. Not run
                steady traffic the resident line                                        yet.
                stays pending and its reads never
                take the hit path.
R4    critical  A tag word with bad parity can      While a way of a set fails parity,  testbench tag parity
                match another address and return    every request to the set gets       injection run (``INJECT``
                its data, or be written back to a   ``rsp_err`` and no write, no miss   kind 3). Not run yet.
                wrong address and overwrite         is allocated there, the way is
                another line in the L2.             never written back or refilled,
                                                    and a sticky error stays until
                                                    the next walk.
====  ========  ==================================  ==================================  ============================

3 Points to watch
=================

The budget read also found that stage E has only about 45 ps of slack by first
estimate. That is not a fault. If stage E does not close, the correction moves
into stage R, and the spare cycle of the hit bound can take a spine register
if R then needs one.
