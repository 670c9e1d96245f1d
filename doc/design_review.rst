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
Later work that changed the architecture was reviewed in the same way, and its
findings are P1 to P5. Every fix below is in Ancud-RPC Specification and the
unit chapters.

The result is kept in the tables of sections 2 and 3. Severity is critical
where the fault returns wrong data, loses data, deadlocks or puts a locked
limit out of reach, and major where it costs a target, a bound or a test.

A covering item is a run of a testbench, a property of one of the two Murphi
models (messages and pipeline), one of the project's own checks or a flow run.
Each status is that of the latest run, recorded as follows.

- Top-level runs are named by their ``+test`` argument. All twelve pass in
  sign-off's bench check (``signoff run signoff/rpc_top.toml --only
  design,bench``), built with Verilator, each run with
  ``+period_ns=0.9434``, on commit 7ca1494, which sums the banks' corrected
  counts ahead of the saturating add. Section 4 gives the failures that came
  before.
- Unit tests of the bank and of the top's units are named by their own test
  names. They were run with ``tests/bank/run.sh`` and ``tests/top/run.sh`` on
  the same commit.
- Model properties are quoted with the checks of ``make model`` that pass
  them, and each counterexample with its switch. States, times and the
  counterexamples are given in Ancud-RPC Models, sections 4 and 5. All eight
  checks pass, and all 15 counterexamples appear when their rule is switched
  off.
- Own checks are those of Ancud-RPC Own Checks, with their results in its
  section 11. Each passes on the synthesized netlists and placed databases of
  both levels, before clock tree and routing, and fails on its bad input.
- Flow runs are named by their run and recorded in the run records of
  ``runs/``.

2 Findings of the plan
======================

The findings of the plan reviews, their fixes and the items that cover them
are listed in the following table.

====  ========  ==================================  ==================================  ==========================================
ID    Severity  Failing case                        Fix                                 Covered by
====  ========  ==================================  ==================================  ==========================================
O1    critical  A write hit makes a clean line      The line's dirty state is read in   bank unit ``fixes``, ``+test=hints``:
                dirty, but the tag's dirty bit      TD from the tag and a pending       pass. Pipeline model, "no dirty data is
                waits for a slot. A miss in the     mark. The first fix was a 4-entry   lost": pass in all five pipeline checks
                same set takes the line as a        mark buffer, replaced by one flop   (pipeline, 917,485 states, 72 s). With
                clean victim and drops it, and      per line (R1).                      ``MARK_FLOPS`` off it fails (P1).
                the L2 keeps stale data.
O2    critical  Two misses with dirty victims       A miss keeps one staging line from  bank unit ``stress`` with 1, 2 and 3
                fill both staging lines and each    start to fill, and issues its read  staging lines, ``+test=queues``: pass.
                waits for a free line to write its  only after its last W beat has      Message model, "one staging line per
                victim back. Neither finishes.      left that line.                     miss" and "the bank and the L2 drain":
                                                                                        pass in messages (532,898 states, 16 s),
                                                                                        messages_beats (2,806,226, 95 s) and
                                                                                        messages_faults (913,567, 29 s). With
                                                                                        ``HOLD_STAGE_TO_B`` off it fails (M2).
O3    critical  Two misses in one set, with three   A miss entry reserves its way,      ``+test=hints``: pass. Pipeline model, "a
                ways hinted, both pick the one      victim choice skips reserved ways,  way is reserved by at most one miss" and
                unhinted way. The second fill       and a miss with no eligible way is  "read returned another line's data":
                writes into the first one's valid   held.                               pass in all five pipeline checks. With
                line, and reads return the wrong                                        ``RESERVE_WAYS`` off it fails (P4).
                line without an error.
O4    critical  A read is held for want of a miss   Lines with a miss entry or a held   bank unit ``order``, ``+test=order``:
                entry. A later write to the same    request are pending. A request to   pass. Pipeline model, "request overtook
                line from the same port finds a     a pending line is held behind the   an earlier one of its port": pass in all
                free entry and completes first, so  earlier ones and replayed in        five pipeline checks. With
                the read returns the newer data.    acceptance order.                   ``HOLD_PENDING`` off it fails (P7).
O5    major     A stream of misses into one bank    A held-request queue whose depth    bank unit ``stress``, ``+test=queues``:
                piles up held requests in storage   and stop threshold are derived      pass. Pipeline model, "held-request queue
                that was never counted, and one     from what still arrives after a     overflow": pass in pipeline_queue
                bank's backlog stalls every port.   stop. Throughput is stated for      (947,285 states, 39 s) and pipeline_stop
                                                    read hits to four banks, and the    (32,213, 2 s). With one entry fewer it
                                                    tag write of a write hit to a       fails (P9). See also P4.
                                                    clean line is stated.
L1    critical  BIST takes a bank while ports       From the drain before BIST until    top unit ``sequencer``, ``+test=bist``:
                still write to it, so an            its walk ends, and during the       pass. MBIST on the bank netlist of all
                acknowledged write is overwritten   power-up walk, no port is ready     eight banks: pass, cache ready again
                by the march. Hints queued during   and no hint lookup or fill is       after each run.
                the power-up walk read unwritten    granted.
                tags.
L2    critical  At a cold start ``rst_n`` resets    The sequencer resets into its off   top unit ``sequencer``,
                only flops. Random tag words read   state and leaves it only through    ``+test=reset_both``: pass. Four-state
                valid and dirty, and misses write   the clocked bank reset and the      run after reset, RTL and netlists: pass.
                random data to random L2            invalidation walk, once
                addresses.                          ``pwr_bank_good`` is high.
L3    critical  ``rst_n`` alone cuts a write-back   ``rst_n`` is the AXI link's reset   ``+test=reset_core``, with the L2 model
                and leaves a read outstanding.      (ARESETn), and the integration      reset by ``rst_n``: pass.
                After release a new read reuses     notes require the L2 port to
                the ID and takes the old beats as   reset with it.
                its line.
L4    critical  A dirty line with a double error    Poison travels on the AXI user      bank unit ``ecc`` and ``inject``,
                or a poisoned beat is written back  bits both ways, is kept in four     ``+test=errors``: pass. Message model, "a
                as good data, refilled with fresh   copies read as set when two are     lost beat is poisoned": pass in
                check bits and returned without     set, and the last uncorrectable     messages_faults (913,567 states, 29 s).
                ``rsp_err``.                        address is held in a ring           With ``POISON_ON_W`` or ``POISON_ON_R``
                                                    register.                           off it fails (M5, M6).
L5    major     The clamps on the banks' scan       ``rpc_clamp`` passes its input      scan shift simulation of the bank's 2
                outputs are driven by scannable     while ``test_mode`` is high. The    chains and of the top's 20 chains,
                sequencer state, so every chain     four-state run keeps                through the banks' scan clamps, on the
                through a bank fails its shift      ``test_mode`` low.                  placed netlists: pass. Four-state power
                test.                                                                   cycle with ``test_mode`` low and every
                                                                                        bank output unknown: pass.
B1    critical  The farthest bank's clock pin is    An SLVT trunk on M7 and M6 under a  trial clock tree of the placed bank (runs
                about 765 um from the southwest     double-width rule, 380 ps to the    bank-4 and bank-5, record Runs bank-4 and
                entry. An LVT trunk takes 418 ps    bank pin and 190 ps in the bank.    bank-5, section 4): mean 184.0 ps at SS
                at SS, and 418 + 220 ps exceeds     The trunk counts against the SLVT   from the bank's clock pin, within 190 ps,
                the 595 ps limit.                   share.                              with 53.2 ps of register skew, on the
                                                                                        placement estimate of the wires. Flat
                                                                                        timing of run top-9l's final netlists
                                                                                        and extraction: insertion delay 578.2 ps
                                                                                        and skew 77.0 ps at SS, within 595 ps
                                                                                        and 100 ps.
B2    major     A 25 um west strip, four 160 um     Banks of 150 x 130 um (1.15:1), a   floorplan check of the bank in CI, and of
                banks and three channels make 695   45 um east strip for the AXI        the top on run top-3: pass. The top is
                um, more than the 680 um outline.   master, and a 700 x 320 um top.     707.0 x 324.6 um with two rows of four
                The 160 x 122 um bank is 1.31:1,                                        banks and channels of 9.8 um (run record
                and about 415 AXI pins do not fit                                       Runs top-1 to top-3, section 5, and
                beside the spine on the east edge.                                      Ancud-RPC Floorplan and Clock, section
                                                                                        2.1).
B3    major     The size check allows 1.5 times     Not changed. The locked value is a  cell count of the synthesized netlists:
                ``cells``, so the locked 42,000     ceiling of twice each level's       bank 21,034 against 21,000 (1.00), top
                and 34,000 open at three times      estimate, because synthesis         18,921 to 19,020 against 17,000 (1.11
                each estimate.                      settings alone move the count by    to 1.12). The placed counts, 23,360 and
                                                    half. The estimates are held by     29,909, are under the ceilings.
                                                    the project's own cell count.
R1    critical  With the 4-entry mark buffer full,  One pending mark flop per line,     bank unit ``fixes``, ``+test=queues``:
                a fifth write hit to a clean line   256 per bank, read in TD with the   pass. Pipeline model, "no dirty data is
                has nowhere to put its mark, since  tags and copied to the tag macro    lost": pass in all five pipeline checks.
                no slot can be had in that TD       in maintenance slots. Any tag       With ``MARK_FLOPS`` off it fails (P1).
                cycle. The line is later evicted    write of the way takes the mark.
                as clean.
R2    critical  A miss takes its victim's dirty     The miss entry keeps the victim's   bank unit ``fixes``, ``+test=hints``,
                state at allocation. A write hit    dirty flag. Any write hit to the    ``+test=order``: pass. Pipeline model,
                to the victim before its tag is     reserved way sets it, and the       "no dirty data is lost": pass in all five
                invalidated, or in TD in the cycle  write-back is decided after the     pipeline checks. With ``VICTIM_FLAG`` or
                of the invalidating write, is       invalidation from that flag.        ``DECIDE_IN_TD`` off it fails (P2, P3).
                then dropped with the line.
R3    major     After a fill, the line's held       After a fill the bank raises        bank unit ``fixes``, ``+test=order``:
                requests replay one slot at a       ``slot_stop`` until every held      pass. Pipeline model, "resident line
                time while new requests to the      request of the line has been        stays pending": pass in pipeline_queue
                line are held behind them. Under    replayed.                           (limit 24 edges) and pipeline_stop
                steady traffic the resident line                                        (limit 16 edges). With ``DRAIN_STOP``
                stays pending and its reads never                                       off it fails (P8).
                take the hit path.
R4    critical  A tag word with bad parity can      While a way of a set fails parity,  bank unit ``fixes`` and ``inject``,
                match another address and return    every request to the set gets       ``+test=errors``: pass. Pipeline model,
                its data, or be written back to a   ``rsp_err`` and no write, no miss   "a resident line holds its own current
                wrong address and overwrite         is allocated there, the way is      data": pass in pipeline_tag (one tag
                another line in the L2.             never written back or refilled,     upset, 396,510 states, 23 s).
                                                    and a sticky error stays until
                                                    the next walk.
====  ========  ==================================  ==================================  ==========================================

3 Findings of later work
========================

Later work changed the architecture in the six points of the following
table. Each was reviewed as the plan was.

====  ========  ==================================  ==================================  ==========================================
ID    Severity  Failing case                        Fix                                 Covered by
====  ========  ==================================  ==================================  ==========================================
P1    major     Stage A arbitrated from the         The pin-dependent part of the       synthesis of the top with ideal wires:
                request pins. With the              arbiter is cut to about 9 cells:    worst path from a request pin +95.5 ps
                specification's 425 ps input        one-hot round-robin pointers, the   (9 cells). Hit latency unchanged, the
                budget the path could not meet      bank of a held request kept         worst hit at edge 8 in the twelve
                0.9434 ns. Placed, WNS was -398 ps  one-hot, and the replay winner      top-level runs, which pass. Routed
                (run top-2).                        chosen from bank outputs only       result: every setup path of run top-9l
                                                    (Ancud-RPC Top, sections 2 to 4).   meets timing in sign-off run top.9l2
                                                                                        (worst +4.8 ps at SS).
P2    major     The AXI4 valid and ready outputs    A second reset synchronizer in the  all twelve top-level runs: pass. Routed
                were gated by the core reset        AXI4 master gates them, in the      result: every output path of run top-9l
                synchronizer at the west edge and   east strip (Ancud-RPC Top, section  meets its budget in sign-off run
                missed their 500 ps budget by 339   10).                                top.9l2.
                ps (run top-3).
P3    minor     The staging-line count was open     ``STAGING_LINES`` = 1. One line     cell count of the synthesized bank:
                from 1 to 3 and sets the bank's     brings the bank nearest 21,000      21,034. Bank unit tests with 1, 2 and 3
                size.                               cells (21,034), two give 24,248.    lines: pass. Message model with 2 lines:
                                                    The cost is one fill in flight per  pass.
                                                    bank (Ancud-RPC Bank, section 12).
P4    major     The held-request queue depth had    D = T + P + 2, 8 entries at         Pipeline model, "held-request queue
                to be derived from what still       threshold 2. It holds only while    overflow": exact at T = 1 (D = 5 passes,
                arrives after a stop.               ``slot_stop`` reaches the ready     D = 4 fails) and at T = 2 (D = 6 passes,
                                                    registers with no register          D = 5 fails). ``+test=queues``: pass.
                                                    between (Ancud-RPC Top, section
                                                    5).
P5    minor     Error injection reached only word   ``INJECT`` kinds 4 to 7 and a bit   bank unit ``inject`` with the new kinds,
                0 of a beat, so the decoders of     position (Ancud-RPC Interface,      ring unit test of kind 5 with a bit:
                words 1 to 3 and most syndromes     section 7.3).                       pass. ``+test=errors`` inverts every
                could not be tested from the                                            data bit, check bit and parity bit of
                ports.                                                                  every word of every bank, with exact
                                                                                        ``CORR_COUNT``: pass.
P6    minor     With one staging line the bank      None. The four entries stay, so     bank mutants from the top-level
                never takes miss entry 3, and       that ``STAGING_LINES`` can be       testbench alone: 23 of 30, below the
                entry 2 only rarely: a fourth       raised without a new entry          bar of 26. The bank testbench, now
                entry needs three entries           table. The bank testbench, at the   the bank's main bench, fills all four
                replaying across two whole misses,  bank's own ports, reaches entry 3   entries in its ``entries`` run and
                more held requests than the queue   by granting plain slots while       reads 27 of 30 alone (run
                of eight holds.                     replays are held back.              bank.tb7).
====  ========  ==================================  ==================================  ==========================================

4 Earlier failures
==================

On the first committed RTL and testbench only ``queues`` and ``hints`` passed.
The other ten runs failed on the checks of the following table. Two were
faults of the design, and the others were faults of the testbench against
rules that the interface has since stated.

==============================================  ==========  ==========================================
Check                                           Cause       Outcome
==============================================  ==========  ==========================================
a write burst's AW is accepted before the last  testbench   the interface allows the next AW before
W beat of the burst ahead of it                             the previous burst's last W beat, and the
                                                            bench follows it
a read is issued before the last W beat of      testbench   the interface allows an AR before the last
that staging line's write-back                              W beat of its victim's write-back
``ERR_STATUS`` bit 0 set again after a clear    testbench   the bench cleared ``ERR_STATUS`` before a
                                                            late event; it now waits the 8
                                                            ``ring_clk`` cycles of Ancud-RPC
                                                            Interface, section 7.2
``ERR_STATUS`` bit 1 stays 0 after a poisoned   design      fixed: the bank reports a poisoned beat
read                                                        apart from an uncorrectable one (R4, L4)
dirty lines of a set with a tag parity error    design      fixed: the flush writes back the good
are missing from the L2 after the flush                     dirty ways of such a set and skips only
                                                            the way in error (R4)
==============================================  ==========  ==========================================

Mutation testing (``signoff run signoff/rpc_top.toml --only
design,bench,mutants``) first caught 24 of 30 mutants (80%, bar 85%) and 12 of
20 control mutants (60%, bar 70%). The testbench then gained directed runs for
the survivors (pseudo-LRU victim order in every bank, injection kinds 4 to 7
at every bit, full contention, a starved miss, a re-miss behind a slow B
response, resets in each step of a miss and of BIST), and the same check
caught 28 of 30 (93%) and 15 of 20 (75%). The two survivors of the first
draw are the clamp's test-mode bypass, which no functional run can show, and
one bit of the write-back record compare.

5 Points to watch
=================

The budget read also found that stage E has only about 45 ps of slack by first
estimate. That is not a fault. If stage E does not close, the correction moves
into stage R, and the spare cycle of the hit bound can take a spine register
if R then needs one.
