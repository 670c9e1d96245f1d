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
reach, and major where it costs a target, a bound or a test.

A covering item is a run of a testbench, a property of one of the two Murphi
models (messages and pipeline, Ancud-RPC Models) or a flow run. Runs of the
top-level testbench are named by their ``+test`` argument, and the unit tests
of the bank and of the top's units by their own test names. Each status is
that of the first run on the first committed RTL and testbench, and section 3
gives the causes of the failures.

2 Findings
==========

The findings, their fixes and the items that cover them are listed in the
following table.

====  ========  ==================================  ==================================  ============================
ID    Severity  Failing case                        Fix                                 Covered by
====  ========  ==================================  ==================================  ============================
O1    critical  A write hit makes a clean line      The line's dirty state is read in   bank unit ``fixes``,
                dirty, but the tag's dirty bit      TD from the tag and a pending       ``+test=hints``: passed.
                waits for a slot. A miss in the     mark. The first fix was a 4-entry   Pipeline model, "no dirty
                same set takes the line as a        mark buffer, replaced by one flop   data is lost": not run yet.
                clean victim and drops it, and      per line (R1).
                the L2 keeps stale data.
O2    critical  Two misses with dirty victims       A miss keeps one staging line from  bank unit ``stress`` with 1,
                fill both staging lines and each    start to fill, and issues its read  2 and 3 staging lines,
                waits for a free line to write its  only after its last W beat has      ``+test=queues``: passed.
                victim back. Neither finishes.      left that line.                     Message model, "one staging
                                                                                        line per miss" and "the bank
                                                                                        and the L2 drain": not run
                                                                                        yet.
O3    critical  Two misses in one set, with three   A miss entry reserves its way,      ``+test=hints``: passed.
                ways hinted, both pick the one      victim choice skips reserved ways,  Pipeline model, "a way is
                unhinted way. The second fill       and a miss with no eligible way is  reserved by at most one
                writes into the first one's valid   held.                               miss": not run yet.
                line, and reads return the wrong
                line without an error.
O4    critical  A read is held for want of a miss   Lines with a miss entry or a held   bank unit ``order``: passed.
                entry. A later write to the same    request are pending. A request to   ``+test=order``: failed.
                line from the same port finds a     a pending line is held behind the   Pipeline model, "request
                free entry and completes first, so  earlier ones and replayed in        overtook an earlier one of
                the read returns the newer data.    acceptance order.                   its port": not run yet.
O5    major     A stream of misses into one bank    A held-request queue whose depth    bank unit ``stress``,
                piles up held requests in storage   and stop threshold are derived      ``+test=queues``: passed.
                that was never counted, and one     from what still arrives after a     Pipeline model, "held-request
                bank's backlog stalls every port.   stop. Throughput is stated for      queue overflow": not run
                                                    read hits to four banks, and the    yet.
                                                    tag write of a write hit to a
                                                    clean line is stated.
L1    critical  BIST takes a bank while ports       From the drain before BIST until    top unit ``sequencer``:
                still write to it, so an            its walk ends, and during the       passed. ``+test=bist``:
                acknowledged write is overwritten   power-up walk, no port is ready     failed.
                by the march. Hints queued during   and no hint lookup or fill is
                the power-up walk read unwritten    granted.
                tags.
L2    critical  At a cold start ``rst_n`` resets    The sequencer resets into its off   top unit ``sequencer``:
                only flops. Random tag words read   state and leaves it only through    passed. ``+test=reset_both``:
                valid and dirty, and misses write   the clocked bank reset and the      failed.
                random data to random L2            invalidation walk, once
                addresses.                          ``pwr_bank_good`` is high.
L3    critical  ``rst_n`` alone cuts a write-back   ``rst_n`` is the AXI link's reset   ``+test=reset_core``, with
                and leaves a read outstanding.      (ARESETn), and the integration      the L2 model reset by
                After release a new read reuses     notes require the L2 port to        ``rst_n``: failed.
                the ID and takes the old beats as   reset with it.
                its line.
L4    critical  A dirty line with a double error    Poison travels on the AXI user      bank unit ``ecc`` and
                or a poisoned beat is written back  bits both ways, is kept in four     ``inject``: passed.
                as good data, refilled with fresh   copies read as set when two are     ``+test=errors``: failed.
                check bits and returned without     set, and the last uncorrectable     Message model, "a lost beat
                ``rsp_err``.                        address is held in a ring           is poisoned": not run yet.
                                                    register.
L5    major     The clamps on the banks' scan       ``rpc_clamp`` passes its input      ``scan_out`` low with
                outputs are driven by scannable     while ``test_mode`` is high. The    ``test_mode`` low, in every
                sequencer state, so every chain     four-state run keeps                top-level run: not the cause
                through a bank fails its shift      ``test_mode`` low.                  of any failure. Scan shift
                test.                                                                   simulation through every
                                                                                        chain: not run yet.
B1    critical  The farthest bank's clock pin is    An SLVT trunk on M7 and M6 under a  trial clock tree of the bank,
                about 765 um from the southwest     double-width rule, 380 ps to the    then insertion delay by flat
                entry. An LVT trunk takes 418 ps    bank pin and 190 ps in the bank.    timing of the top: not run
                at SS, and 418 + 220 ps exceeds     The trunk counts against the SLVT   yet.
                the 595 ps limit.                   share.
B2    major     A 25 um west strip, four 160 um     Banks of 150 x 130 um (1.15:1), a   floorplan check of the
                banks and three channels make 695   45 um east strip for the AXI        placed bank in CI, and of the
                um, more than the 680 um outline.   master, and a 700 x 320 um top.     top: not run yet.
                The 160 x 122 um bank is 1.31:1,
                and about 415 AXI pins do not fit
                beside the spine on the east edge.
B3    major     The size check allows 1.5 times     Not changed. The locked value is a  cell count after each
                ``cells``, so the locked 42,000     ceiling of twice each level's       synthesis, against 21,000 and
                and 34,000 open at three times      estimate, because synthesis         17,000: not run yet.
                each estimate.                      settings alone move the count by
                                                    half. The estimates are held by
                                                    the project's own cell count.
R1    critical  With the 4-entry mark buffer full,  One pending mark flop per line,     bank unit ``fixes``,
                a fifth write hit to a clean line   256 per bank, read in TD with the   ``+test=queues``: passed.
                has nowhere to put its mark, since  tags and copied to the tag macro    Pipeline model, "no dirty
                no slot can be had in that TD       in maintenance slots. Any tag       data is lost": not run yet.
                cycle. The line is later evicted    write of the way takes the mark.
                as clean.
R2    critical  A miss takes its victim's dirty     The miss entry keeps the victim's   bank unit ``fixes``,
                state at allocation. A write hit    dirty flag. Any write hit to the    ``+test=hints``: passed.
                to the victim before its tag is     reserved way sets it, and the       ``+test=order``: failed.
                invalidated, or in TD in the cycle  write-back is decided after the
                of the invalidating write, is       invalidation from that flag.
                then dropped with the line.
R3    major     After a fill, the line's held       After a fill the bank raises        bank unit ``fixes``: passed.
                requests replay one slot at a       ``slot_stop`` until every held      ``+test=order``: failed.
                time while new requests to the      request of the line has been        Pipeline model, assertion
                line are held behind them. Under    replayed.                           "resident line stays
                steady traffic the resident line                                        pending": not run yet.
                stays pending and its reads never
                take the hit path.
R4    critical  A tag word with bad parity can      While a way of a set fails parity,  bank unit ``fixes`` and
                match another address and return    every request to the set gets       ``inject``: passed.
                its data, or be written back to a   ``rsp_err`` and no write, no miss   ``+test=errors``: failed.
                wrong address and overwrite         is allocated there, the way is
                another line in the L2.             never written back or refilled,
                                                    and a sticky error stays until
                                                    the next walk.
====  ========  ==================================  ==================================  ============================

3 Failed runs
=============

The top-level runs were built with Verilator from the files that the design
file lists, with the kit clock gate modelled as in the top's unit tests,
because the bench lists no model of it. Of the twelve runs, ``queues`` and
``hints`` passed, and the workload run measured 64 bytes per cycle in its hit
window. The other ten failed on the checks in the following table. Each
rests on a point where the unit chapters differ from the interface. The flush
check bears on R4 and the ``ERR_STATUS`` check on L4, and the two AXI order
checks are not the case of any finding.

==============================================  ===========================  ==================================
Check                                           Runs                         Open point
==============================================  ===========================  ==================================
a write burst's AW is accepted before the last  workload, random (both),     the top sends the next AW while
W beat of the burst ahead of it                 order, power, bist,          the previous burst's last beats
                                                reset_ring, reset_both       wait in its W registers
a read is issued before the last W beat of      random (seed 1), power,      the bank issues the read when the
that staging line's write-back                  reset_both                   last beat has left the staging
                                                                             line, not the AXI port
``ERR_STATUS`` bit 1 stays 0 after a poisoned   errors, reset_core,          the bank ports do not tell a
read                                            reset_ring, reset_both       poisoned beat from an
                                                                             uncorrectable one
dirty lines of a set with a tag parity error    errors                       the flush skips every way of such
are missing from the L2 after the flush                                      a set, not only the way in error
==============================================  ===========================  ==================================

4 Points to watch
=================

The budget read also found that stage E has only about 45 ps of slack by first
estimate. That is not a fault. If stage E does not close, the correction moves
into stage R, and the spare cycle of the hit bound can take a spine register
if R then needs one.
