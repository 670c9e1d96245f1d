.. ===========================================================================
.. checks.rst : scan stitching and the project's own checks
.. ===========================================================================

=======================
Ancud-RPC Own Checks
=======================

1 Design
========

Sign-off judges timing, layout, equivalence and the testbench, but it does not
trace scan chains, simulate with unknown values or count the specification's
targets on SLVT share, cell count and utilization. The checks below cover
those items. Each is a make target in ``mk/checks.mk``, which runs from the
repository's root either through ``make`` or as ``make -f mk/checks.mk``. Every
check copies the flow's databases and netlists into ``build/checks/`` before it
reads them, and ``check-all`` runs all of them.

The checks are listed in the following table.

=============================  =================================================
Target                         Item
=============================  =================================================
``check-scan-bank``            scan shift simulation of the bank's chains
``check-scan-top``             scan shift simulation of the top's 20 chains
``check-xstate``               four-state run of ``rpc_top`` after reset
``check-power-cycle``          four-state power cycle with the bank outputs
                               unknown
``check-mbist``                BIST of every bank, started from the register
                               ring
``check-slvt``                 SLVT share of each level and of the design
``check-cells``                cell count of each level against its estimate
``check-utilization``          utilization of each level over its own core
``check-faults``               every check above on its bad input, which it
                               must fail
``check-final``                scan, four-state run, power cycle, MBIST, SLVT
                               share, cell count and utilization on the final
                               netlists and databases, and the top's floorplan
                               targets on its final database (section 10)
``flat-timing``                both levels timed flat, with the insertion delay
                               and skew of the core clock (section 11)
``check-fault-flat``           flat timing on a bank copy with a slow clock net
``check-fault-flat-limit``     flat timing against a skew limit of 1 ps
=============================  =================================================

The targets up to ``check-faults`` read the synthesized netlists and the
placed databases, which CI builds. Sign-off needs the final ones, which only
``make signoff`` builds (section 13).

A check fails when its tool, an input file or a line of its report is missing.
A simulation passes only when its log holds the testbench's PASS line and no
FAIL line (``scripts/sim_verdict.sh``).

2 Scan chains
=============

2.1 Stitching
-------------

``flow/scan_stitch.py`` stitches the chains on OpenDB after global or detailed
placement, once ``flow/scan.py`` has replaced every flop by its SDF twin and
looped each scan input back to its own output. The script traces each scan
flop's clock through buffers, inverters and clock gates to its port, and gives
each clock port its own chains, so that ``clk`` and ``ring_clk`` flops never
share a chain. A clock's flops are cut into equal slabs from west to east, one
a chain, in the order of the chains' scan inputs. Within a slab the chain runs
through bands of four rows, starting from the edge that holds the scan ports
and turning at each band's end. Falling-edge flops, of which the design has
none, would go first in their chain. The last flop of a chain drives the scan
output port in place of its tie cell.

The settings reach the script through the environment, as in the other stage
scripts. They are given in the following table.

==================  =============================================================
Variable            Content
==================  =============================================================
``IN``, ``OUT``     database read and database written
``SCAN_RECORD``     chain record written beside ``OUT`` (JSON)
``SCAN_ENABLE``     scan enable port, ``scan_en``
``SCAN_DOMAINS``    chains of each clock port: ``clk:0,1`` for the bank,
                    ``clk:16,17,18 ring_clk:19`` for the top
``SCAN_THROUGH``    chain records of hardened blocks, ``rpc_bank=RECORD``
``SCAN_END_GUARD``  name parts of flops kept off chain ends, ``u_sync_``
==================  =============================================================

No chain ends on a synchronizer stage. A first stage is a flop named by
``SCAN_END_GUARD`` or one whose D input comes, through buffers and inverters
only, from a flop of another clock. Its successor is the second stage. Both
may sit inside a chain, and the script moves them off both ends. At the top
these are the eight flops of the four ``rpc_sync`` instances.

At the top the banks' chains are wired in the RTL (``scan_in[2b+1:2b]`` to
bank b). The script finds each bank chain's top ports by tracing its pins, and
records the chain with the bank's length and inversion, adjusted for any
inverting cell on the way. The top's own flops go on chains 16 to 19.

The script fails, and writes nothing, when a scan flop's clock or scan enable
does not trace to a port, a clock has no chains, a chain has no ports, a
bank's chain does not reach the top's ports, or a chain ends on a
synchronizer stage or mixes clocks.

2.2 Inversion
-------------

ASAP7's SDFH has only the output QN, and each flop passes QN to the next scan
input, so every flop inverts. A chain of odd length inverts what it shifts,
and one of even length does not. The record holds each chain's length and
inversion, and for the top's own chains the flops in order. The chains of the
routed bank of run bank-7 and of the top stitched on it are given in the
following table.

=========  ==============  ========  ========  =========
Level      Chains          Clock     Length    Inverting
=========  ==============  ========  ========  =========
rpc_bank   0               clk       2,246     no
rpc_bank   1               clk       2,245     yes
rpc_top    0 to 15 (even)  clk       2,246     no
rpc_top    1 to 15 (odd)   clk       2,245     yes
rpc_top    16              clk       958       no
rpc_top    17, 18          clk       957       yes
rpc_top    19              ring_clk  260       no
=========  ==============  ========  ========  =========

The top's chains 0 to 15 pass bank b's chains 0 and 1 through the bank's scan
clamp, an AND with ``test_mode``, which does not invert. The six flops of the
three reset synchronizers (``u_core_reset``, ``u_ring_reset`` and
``u_axi_master.u_reset``) have no scan twin and are on no chain.

3 Scan shift simulation
=======================

``check-scan-bank`` stitches a copy of the placed bank, writes its netlist and
flushes every chain in Verilator (``tests/gate/scan_bank_tb.sv``).
``check-scan-top`` does the same for the top, with the stitched bank netlist
in each of the eight bank instances (``tests/gate/scan_top_tb.sv``). Cells come
from the kit's Liberty, written as Verilog by Yosys (``scripts/cell_models.py``),
which leaves out the clock gates, so the script adds a latch model of each ICG.
Both clock pins are driven by one 10 ns clock, with ``scan_en`` and
``test_mode`` high and both resets inactive.

Each scan input carries 0011 repeated, with a 16-bit marker from cycle 64, for
the longest chain's length plus 160 cycles. ``scripts/scan_check.py`` passes a
chain when every output bit from cycle L on equals the input bit of L cycles
earlier, inverted for an inverting chain, where L is the recorded length.
The marker makes a length that is off by a multiple of four visible. For a
chain that fails, the script reports the length and inversion that the output
shows.

The check leaves out capture: no functional clock edge is applied with
``scan_en`` low, and the chains are not timed.

4 Four-state run after reset
============================

``check-xstate`` runs ``tests/gate/xstate_tb.sv`` on Icarus twice: on the RTL,
and on the top's synthesized netlist with the bank's synthesized netlist in
every bank. Icarus cannot elaborate the loop-indexed packed arrays of
``rpc_arbiter``, ``rpc_round_robin`` and ``rpc_spine_column``, so the RTL run
takes the top's modules as Yosys reads them (``read_slang`` and ``proc``, before
any optimization, ``scripts/elaborate_top.tcl``) and the banks from their own
RTL. Every flop and macro word starts unknown.

Both resets are asserted after the start and held past their minimum lengths.
The run then powers the banks up and makes a read miss, a write hit, a read
hit, a read miss in another bank, a hint and a ring read of ``STATUS``. From
40 ns on, which is after both resets have acted, the outputs in the following
table are judged at every clock edge.

=====================================================  ==========================
Outputs                                                Must be known
=====================================================  ==========================
``*_req_ready``, ``hint_ready``, ``pwr_off_ack``,      always
AXI valids, ``m_axi_bready``, ``m_axi_rready``,
``ring_out_valid``
every response field, data included, which the         always
interface holds at zero while ``rsp_valid`` is low
AXI IDs, addresses, ``wlast``, ``wuser``, ``wdata``    while their valid is high
and the ring's packet fields
=====================================================  ==========================

``scan_out`` is not judged, since the interface leaves it unspecified in
functional mode. The responses must also carry the expected data.

The ring's request toggle has no reset, by design, and works from either
start value. A four-state simulator can never resolve an unknown toggle, so
the run starts it from 0 and again from 1 (``+toggle``). Every other flop
starts unknown.

The check leaves out the traffic classes of the self-checking testbench, the
hint's effect on victim choice and the scan flops' own paths. The Yosys form
of the bank's RTL is not used, because in it a replayed miss in bank 0 was
never answered, which the bank's RTL and netlist do not show. That was not
diagnosed.

5 Power cycle
=============

``check-power-cycle`` runs ``tests/gate/power_cycle_tb.sv`` on Icarus, on the
top's synthesized netlist with the banks' RTL. After power-up, one line in
every bank is written, so eight dirty lines, and read back. ``pwr_off_req``
then rises. When ``pwr_off_ack`` rises, every output of every bank is forced
unknown and every word of the 96 macros is made unknown, and
``pwr_bank_good`` falls. The banks stay off for 300 clock edges. The forces are
released when ``pwr_bank_good`` rises again, ``pwr_off_req`` falls, and the
eight lines are read back, each from the L2.

The pass rule has three parts:

- every top flop (all 3,084, ``scripts/flop_refs.py``) and every top output bit
  that is known when ``pwr_off_ack`` rises stays known until ``pwr_bank_good``
  rises;
- the power-down writes back 32 beats, four for each dirty line;
- every line read after the power cycle returns the written data with
  ``rsp_err`` low.

The check leaves out the bank's own flops while off, which keep their values
in the RTL and in the netlist. Only the outputs and the macro contents are
lost. Top flops that are already unknown when the banks go off (data registers
that were never loaded) are not judged, and their number is printed. The
final netlists are run by ``check-power-cycle-final`` (section 10).

6 MBIST
=======

``check-mbist`` runs ``tests/gate/mbist_tb.sv`` in Verilator, on the top's RTL
with the bank's synthesized netlist in every bank. After power-up, it writes
``BIST_CTRL`` from the ring for each bank in turn, waits for start to clear
and for ``BIST_RESULT`` done, and requires the failing-macro field to equal
the expected value (``+expect``, zero for the real macro models). The cache
must be ready again after each run.

The check leaves out macro faults other than a stuck read bit. The final
netlists of both levels are run by ``check-mbist-final`` (section 10).

7 SLVT share
============

``check-slvt`` counts the kit cells of each level's netlist whose name ends in
``_SL``, physical-only cells (taps, fill, decap) aside. The whole design is
eight banks and the top. The pass rule is a share of at most 32% in the bank,
in the top and in the design. It runs on the synthesized netlists and on the
netlists of the placed databases. The clock trunk is not built yet, so its
SLVT buffers are not counted.

8 Cell count
============

``check-cells`` counts each level's kit cells, physical-only cells aside, and
reports the ratio to its estimate (21,000 for the bank, 17,000 for the top).
It fails only above the specification's ceiling, the locked ``cells`` of the
level's limits file (42,000 and 34,000). The logic column leaves out buffers,
delay cells and ties.

9 Utilization
=============

``check-utilization`` reads each level's placed database and divides the area
of its cells, taps and macros, fill aside, by its core area. For the bank it
also reads the floorplan database, whose synthesized cells and macros over the
core give the starting utilization. The pass rule is a bank starting
utilization from 52% to 54%, the specification's 53%. The placed figures have
no target and fail only when the core is overfull.

10 Final netlists
=================

``check-final`` runs the checks that sign-off needs on what is handed over.
Each level's final netlist (``6_final.v``, without tap and fill cells), its
final database and the chain record that its flow wrote
(``scan_chains.json``) are copied into ``build/checks/final/`` first. The
targets are given in the following table.

=============================  ================================================
Target                         Inputs
=============================  ================================================
``check-scan-bank-final``      bank netlist and the bank's chain record
``check-scan-top-final``       top netlist with the bank netlist in every bank,
                               and the top's chain record
``check-xstate-final``         top netlist with the bank netlist in every bank,
                               each start of the request toggle
``check-power-cycle-final``    top netlist with the bank netlist in every bank
``check-mbist-final``          top netlist with the bank netlist in every bank
``check-slvt-final``           both netlists, clock trees and repair buffers
                               included
``check-cells-final``          both netlists
``check-utilization-final``    both final databases
``check-floorplan-top-final``  top's final database and its floorplan database
=============================  ================================================

The testbenches and pass rules of the other targets are those of sections 3
to 9. The power cycle
is compiled with ``BANK_NETLIST``, because the macros of a bank netlist keep
their RTL paths as escaped names (``\g_way[0].u_data.u_macro``), in which the
way cannot be a macro argument. The bank netlist's flops keep their values
while the banks are off, as in the RTL run. Each input can be named on the
command line (``CHECKS_BANK_FINAL``, ``CHECKS_TOP_FINAL``,
``CHECKS_BANK_FINAL_ODB``, ``CHECKS_TOP_FINAL_ODB``, ``CHECKS_BANK_CHAINS``,
``CHECKS_TOP_CHAINS`` and ``CHECKS_TOP_FLOORPLAN``), and a missing one fails
its target with its name.

``check-floorplan-top-final`` holds the routed top to the floorplan and scan
targets with ``scripts/check_floorplan.py``, the script that CI runs on the
placed bank (Ancud-RPC Flow, section 4). ``flow/facts.py`` writes the facts
of the final database, with the floorplan database for the starting
utilization, through ``make -f mk/flow.mk LEVEL=rpc_top facts``, so that it
reads the top's own flow settings. The spine must measure the
specification's 80 um less at most 0.81 um. Both core edges lie on the
0.27 um row grid inside the margins and the upper bank row is snapped down
onto it, so snapping can take up to three steps off the spine and never adds
to it. The final top of Ancud-RPC Floorplan and Clock, section 2.1, has a
79.7 um spine. On a routed database the facts also give every layer that a
signal wire or via touches.

11 Flat timing
==============

11.1 Method
-----------

Sign-off times each level alone, and the top reads the bank through its
Liberty view. It does not judge the insertion delay and skew over top and
banks, so ``flat-timing`` is the only measure of those two targets. It reads
both levels into one OpenSTA session (``scripts/flat_timing.tcl``): the kit's
Liberty at one corner, the bank's final netlist, the top's final netlist,
linked as ``rpc_top``, the top's SPEF, and the bank's SPEF once for each of
the eight copies by ``read_spef -path u_bankN``. The upper row is mirrored
(MX), which does not change a copy's parasitics. The mode's SDC is read last,
with ``::clock_tree_built`` set, so that the port delays count from the mean
arrival of the flat tree.

Each session holds exactly one corner, because with two loaded a clock's
latency mixes them. The sessions are func and shift at SS and FF, the two
corners of a mode side by side with one thread each. Every session gives the
worst setup and hold slack with their end points, and the worst paths in
``MODE_CORNER.paths``.

In func mode the session also measures the core clock ``clk``. Every register
clock pin is taken with the SDC's own helper (``::clock_arrival::measure``),
which takes each register's active edge midway between early and late and
leaves the clock gates out, and every macro clock pin with its rising edge.
The insertion delay is the greatest of these latencies after the arrival at
the ``clk`` port, which is zero, so it includes the delay of the SDC's
driving cell on the port's net. The skew is the greatest latency less the
least. Both are judged at SS and at FF. The ``ring_clk`` registers are not
sinks of ``clk`` and are not counted. The SRAM views are registers to
OpenSTA, so each bank has 4,503 sinks (4,491 flops and 12 macros). The
summary also gives the arrival just inside each bank's clock pin, and notes
every driver that no SPEF annotates (``MODE_CORNER.annotation``).

``scripts/flat_summary.py`` prints one row for each session and the latency of
each bank and of the top's own sinks, and fails on a negative slack, an
insertion delay over 595 ps, a skew over 100 ps, or a missing or unfinished
report. The limits are the specification's and are set in ``mk/signoff.mk``
(``FLAT_INSERTION_PS``, ``FLAT_SKEW_PS``).

11.2 Placed variant
-------------------

``flat-timing-placed`` runs the same sessions before the top is routed. It
writes the netlist of the top's latest database before routing
(``FLAT_TOP_ODB``, by default the last of ``3_3_stitch``, ``4_1_cts`` and
``4_2_repair``) and estimated parasitics from its placement
(``scripts/flat_views.tcl``), with the routed bank's netlist and SPEF. It tries
the script and shows the shape of the tree, but it is not the measure of
either target, because the top's wires are estimated and, before the clock
tree stage, each top clock is one unbuffered net.

11.3 Time
---------

At 261,000 instances (eight banks of 29,000 and a top of 29,000), a func
session on the top before its clock tree took 4.5 to 5.4 minutes and 5.4 GB,
because each top clock was one long net. With the top's tree built it took
2.3 minutes, of which about 50 s went to reading, 60 s to the SDC's
mean-arrival helper and 75 s to slack and the clock measure. A shift session
took 1.5 minutes. The four sessions take about four minutes with two threads.

12 SRAM power for sign-off
==========================

Sign-off adds ``[power] macro_mw`` for each macro cell to every instance of
it. ``scripts/macro_power.py`` writes those lines from a sign-off report that
holds the workload's figures (``bench_data_*``, ``bench_check_*`` and
``bench_tag_*`` per cycle) and the specification's power at one access per
cycle (2.2 mW for 256x128, 0.8 mW for 256x32 and 0.4 mW for 64x28). The bench
counts the accesses of the whole cache, so one instance sees the sum of reads
and writes divided by 32, eight banks of four ways. A tag read counts all
four ways of a bank, and the bench already counts four tag reads for each
access. With ``--window`` the rates of the 1,000-cycle hit window are used
instead, to go with a ``[power]`` window of the same span.

The rates are an average over the banks. The traffic of the workload spreads
its lines over all eight banks, and the bank's power is taken from
``u_bank0``. The top places no SRAM of its own and each bank copy counts with
the bank run's power, so the top gets no ``macro_mw`` line.

13 Full sign-off
================

``make signoff`` runs ``check-final`` under ``-k`` on the final netlists and
databases that it has just built, once both levels have reached GDS, so
every check runs even after another fails, and any failure fails
``make signoff``. Flat timing follows as a step of its own. The steps are
given in Ancud-RPC Flow, section 9.

14 Bad inputs
=============

``check-faults`` makes each bad input in ``build/checks/faults/`` with a script
under ``tests/cases/`` and requires the check to fail with the line given in the
following table.

==================  ==================================  ============================  =================================
Check               Bad input                           Script                        Line seen
==================  ==================================  ============================  =================================
scan                bank netlist whose chain 0 skips    ``break_scan_chain.py``       chain 0: output shows length
                    its middle flop                                                   2225 inverting
four-state          top netlist whose port 0 ready      ``netlist_fault.py hold``     ready or valid unknown
                    register holds its own value
power cycle         top netlist with the clamp          ``netlist_fault.py tie``      flop unknown with the banks
                    register stuck released                                           off (957 flops, 619 output bits)
MBIST               check macro model with read bit     ``stuck_macro.py``            failing macros 492 in each bank
                    17 stuck at 0
SLVT share          bank netlist with every cell        ``netlist_cells_fault.py``    rpc_bank 100.0%
                    swapped for SLVT
cell count          bank netlist with every cell        ``netlist_cells_fault.py``    rpc_bank 42,068 cells
                    doubled
utilization         bank floorplan with a core a        ``shrink_core.py``            start 70.7%
                    quarter shorter
==================  ==================================  ============================  =================================

The MBIST value 492 is bit 3w+1, the check macro, of all four ways, since the
four check macros share one model.

The scripts of sections 10 to 13 and the hand-off have their own bad inputs,
given in the following table with the line that each must print. The flat
timing rows are make targets (``check-fault-flat`` and
``check-fault-flat-limit``), and so is the hand-off SDC row
(``check-fault-handoff-sdc``). The others were run by hand once.

==================  ==================================  ============================  =================================
Script              Bad input                           Maker                         Line seen
==================  ==================================  ============================  =================================
flat timing         u_bank7 read with every clock net   ``scale_spef_net.py``         skew 2116.0 ps over 100, to a
                    (``^clk``) at ten times its                                       register of u_bank7
                    resistance and capacitance
flat timing         the placed reports against a skew   ``check-fault-flat-limit``    skew over 1
                    limit of 1 ps
macro power         the report of an early run, which   none                          has no figure
                    holds no workload figures                                         bench_data_reads_per_cycle
hand-off SDC        the func SDC at SS with             ``sdc_missing_port.py``       port 'hint_grant' not found
                    ``hint_ready`` renamed
                    ``hint_grant``
hand-off            a top folder without a final        none                          HANDOFF FAIL no build/
                    database (``build/rpc_top_none``)                                 rpc_top_none/6_final.odb
==================  ==================================  ============================  =================================

The placed state fails both flat limits already, so the first row is judged
by where the greatest latency lies, which the check requires to be in
u_bank7. It was run on the top after its clock tree stage, where without the
fault the greatest latency was at a top register (1,048.6 ps) and every bank
reached 695.1 ps at most. With the fault, a u_bank7 register reached 2,750.5 ps.

15 Results
==========

The checks were run on the flow's synthesized netlists, the bank's floorplan
and the placed databases of both levels (``3_2_place.odb``), before clock tree
and routing. The results are given in the following table.

===========  =========================================================  ======
Check        Figures                                                    Result
===========  =========================================================  ======
scan, bank   2 chains, 4,451 flops, lengths and inversions as recorded  pass
scan, top    20 chains, 3,080 own flops, 8 synchronizer flops inside    pass
four-state   RTL and netlists, each toggle start, 250 edges judged,     pass
             4 responses each
power cycle  2,311 of 3,084 top flops and 800 of 846 output bits        pass
             known when off, none lost; 32 beats written back, 8 lines
             read back
MBIST        8 banks, failing macros 000                                pass
SLVT share   synthesized 8.5% bank, 11.9% top, 8.8% design;             pass
             placed 9.6%, 5.8%, 9.1%
cell count   bank 21,034 synthesized (1.00), 23,360 placed (1.11);      pass
             top 18,921 (1.11), 29,909 (1.76)
utilization  bank 53.0% at the floorplan, 56.7% placed; top 73.7%       pass
             placed, eight banks included
===========  =========================================================  ======

The placed top has 11,000 cells more than its synthesized netlist, mostly
repair buffers, which puts it at 1.76 times its estimate, still under the
ceiling of 2.

The top has no final netlist or database yet. The targets of section 10 were
therefore run on the routed bank of run bank-7 (``6_final.v`` and
``6_final.odb``) with the top's netlist written from its stitched placed
database, tap cells aside, in place of the top's final ones
(``CHECKS_TOP_FINAL`` and ``CHECKS_TOP_FINAL_ODB``). The results are given in
the following table.

============  ========================================================  ======
Check         Figures                                                   Result
============  ========================================================  ======
scan, bank    2 chains of 2,246 and 2,245 flops, as recorded            pass
scan, top     20 chains through the routed bank in all eight copies,    pass
              lengths and inversions as the top's record gives them
power cycle   2,949 of 3,138 top flops and 846 of 846 output bits       pass
              known when off, none lost; 32 beats written back, ready
              91 cycles after the power cycle
MBIST         8 banks, failing macros 000                               pass
SLVT share    routed bank 17.1%, placed top 3.9%, design 15.7%          pass
cell count    routed bank 28,997 (1.38), placed top 28,564 (1.68)       pass
utilization   routed bank 59.1%, placed top 73.8%                       pass
============  ========================================================  ======

The bank's own chain record has since been rewritten by a later placement of
the bank, so ``check-scan-bank-final`` read the record kept with the bank's
views in ``build/rpc_top/bank_views/``, whose chains the routed netlist of
bank-7 matches. The routed bank has 8,000 cells more than its synthesized
netlist, mostly hold and clock buffers, and SLVT clock buffers raise its share
from 9.6% placed to 17.1%.

Once run bank-8 was routed, the same targets ran on its final netlist,
database and chain record, with the same top netlist. The results are given
in the following table.

============  ========================================================  ======
Check         Figures                                                   Result
============  ========================================================  ======
scan, bank    2 chains of 2,238 and 2,237 flops, as recorded            pass
power cycle   2,949 of 3,138 top flops and 846 of 846 output bits       pass
              known when off, none lost; 32 beats written back
MBIST         8 banks, failing macros 000                               pass
SLVT share    routed bank 20.7%, placed top 3.9%, design 18.8%          pass
cell count    routed bank 28,909 (1.38)                                 pass
utilization   routed bank 59.9%                                         pass
============  ========================================================  ======

The top's record still counts 2,246 and 2,245 flops through each bank, so the
scan check of the top waits for a top stitched on this bank.

The targets of section 10 were then run with ``make -k check-final`` on the
final netlists, databases and chain records of runs bank-10
(``build/rpc_bank``) and top-7c (``/var/cache/ancud-rpc/top_route/rpc_top_c``),
named by the ``CHECKS_*_FINAL``, ``CHECKS_*_FINAL_ODB`` and ``CHECKS_*_CHAINS``
variables, with two threads. The four-state run on the same netlists was run
once ``check-xstate-final`` had been added. The outputs are in
``/var/cache/ancud-rpc/h_handoff/checks/final/``. The power cycle and MBIST
are given in the following table with the files that they read.

============  ===============================  =================================  ======
Check         Read                             Figures                            Result
============  ===============================  =================================  ======
power cycle   ``6_final.v`` of top-7c, with    2,949 of 3,138 top flops and 845   pass
              ``6_final.v`` of bank-10 in      of 846 output bits known at
              every bank and the SRAM models   ``pwr_off_ack``, none lost over
              (``power/``)                     301 clock edges with the banks
                                               off, 32 beats written back, ready
                                               91 cycles after the power cycle
MBIST         the same netlists (``mbist/``)   8 banks started from the ring,     pass
                                               failing macros 000 over all
                                               twelve macros, 255 ring reads
                                               each
============  ===============================  =================================  ======

The other checks on the same inputs are given in the following table.

============  ========================================================  ======
Check         Figures                                                   Result
============  ========================================================  ======
scan, bank    2 chains, lengths and inversions as recorded              pass
scan, top     20 chains through the bank netlist in all eight copies    pass
four-state    each toggle start, 250 edges judged, 4 responses,         pass
              ``STATUS`` 00000103
SLVT share    bank 18.7%, top 7.0%, design 17.3%                        pass
cell count    bank 28,870 (1.37), top 32,929 (1.94)                     pass
utilization   bank 60.0% (``6_final.odb`` of bank-10), top 68.6%        pass
              (``6_final.odb`` of top-7c)
============  ========================================================  ======

``check-final`` took 673 s and the four-state run 77 s.

The same targets were run with ``make -k check-final`` in run top-9l's
checkout (commit dc8e7c9) on the final netlists, databases and chain
records of runs bank-10 and top-9l, the flow's own build of both levels
(``build/checks/final`` there). Every target passed:

============  ========================================================  ======
Check         Figures                                                   Result
============  ========================================================  ======
scan, bank    2 chains, lengths and inversions as recorded              pass
scan, top     20 chains through the bank netlist in all eight copies    pass
four-state    each toggle start, 250 edges judged, 4 responses,         pass
              ``STATUS`` 00000103
power cycle   3,012 of 3,210 top flops and 845 of 846 output bits       pass
              known at ``pwr_off_ack``, none lost over 301 clock
              edges with the banks off, 32 beats written back, ready
              91 cycles after the power cycle
MBIST         8 banks started from the ring, failing macros 000 over    pass
              all twelve macros, 255 ring reads each
SLVT share    bank 18.7%, top 11.8%, design 17.8%                       pass
cell count    bank 28,870 (1.37), top 33,972 (2.00, ceiling 34,000)     pass
utilization   bank 60.0%, top 68.6%                                     pass
============  ========================================================  ======

Flat timing of the same final netlists and extractions (``make
flat-timing``) passed: setup +2.7 ps at SS, hold +4.0 ps at the least,
insertion delay 578.2 ps and skew 77.0 ps at SS (Runs top-9: Closure of
the Top, section 23).

``make signoff`` has not yet run to its end (runs clean-1 to clean-9,
Clean-Build Runs), and the checks above ran on the final netlists of
runs bank-10 and top-9l. The placed variant of flat timing ran on the
routed bank of run bank-7 with the top's database after its clock tree stage
and estimated top parasitics. It is not the measure of either target, and
its figures are given in the following table for the shape of the tree.

=========  ========  =========  ======  =========  =====  ======
Session    Setup     TNS        Hold    Insertion  Skew   Time
=========  ========  =========  ======  =========  =====  ======
func, SS   -1,195.8  -2,680 ns  -470.5  1,048.6    414.0  135 s
func, FF   -852.0    -103 ns    -460.1  855.1      395.4  144 s
shift, SS  5,046.1   0          -245.6  none       none   94 s
shift, FF  5,340.5   0          -274.2  none       none   96 s
=========  ========  =========  ======  =========  =====  ======

Slack, insertion and skew are in ps, and the shift sessions measure no clock.
With the bank of run bank-8 in place of bank-7, the func sessions gave 407.3 ps
of skew at SS and 388.1 ps at FF, and the same insertion delay.
At SS every bank's registers lie between
634.5 and 695.1 ps, and the top's own registers between 724.0 and
1,048.6 ps, so the top's registers arrive late against the banks. Every bank's
clock pin reads the same 484.9 ps, because the estimate left 58 clock drivers
of the top's trunk partly without parasitics. The top's trunk buffers carry
the names of the nets that they drive (``clk_leaf_6``), so OpenSTA takes a
SPEF node such as ``clk_leaf_35:1`` for a pin of the buffer and drops it (981
warnings), and Verilator refuses such a netlist ("Instance has the same name
as variable"). The top's final netlist must not keep those names, or the flat
timing misses the trunk's wires and the scan and MBIST checks cannot build.
