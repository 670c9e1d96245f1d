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

=====================  =========================================================
Target                 Item
=====================  =========================================================
``check-scan-bank``    scan shift simulation of the bank's chains
``check-scan-top``     scan shift simulation of the top's 20 chains
``check-xstate``       four-state run of ``rpc_top`` after reset
``check-power-cycle``  four-state power cycle with the bank outputs unknown
``check-mbist``        BIST of every bank, started from the register ring
``check-slvt``         SLVT share of each level and of the design
``check-cells``        cell count of each level against its estimate
``check-utilization``  utilization of each level over its own core
``check-faults``       every check above on its bad input, which it must fail
=====================  =========================================================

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
current design are given in the following table.

=========  ==============  ========  ========  =========
Level      Chains          Clock     Length    Inverting
=========  ==============  ========  ========  =========
rpc_bank   0               clk       2,226     no
rpc_bank   1               clk       2,225     yes
rpc_top    0 to 15 (even)  clk       2,226     no
rpc_top    1 to 15 (odd)   clk       2,225     yes
rpc_top    16              clk       944       no
rpc_top    17, 18          clk       943       yes
rpc_top    19              ring_clk  250       no
=========  ==============  ========  ========  =========

The top's chains 0 to 15 pass bank b's chains 0 and 1 through the bank's scan
clamp, an AND with ``test_mode``, which does not invert. The four flops of the
two reset synchronizers have no scan twin and are on no chain.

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
in the RTL. Only the outputs and the macro contents are lost. Top flops that
are already unknown when the banks go off (data registers that were never
loaded) are not judged, and their number is printed. The final netlist is not
run yet.

6 MBIST
=======

``check-mbist`` runs ``tests/gate/mbist_tb.sv`` in Verilator, on the top's RTL
with the bank's synthesized netlist in every bank. After power-up, it writes
``BIST_CTRL`` from the ring for each bank in turn, waits for start to clear
and for ``BIST_RESULT`` done, and requires the failing-macro field to equal
the expected value (``+expect``, zero for the real macro models). The cache
must be ready again after each run.

The check leaves out macro faults other than a stuck read bit, and it runs
the synthesized bank netlist until the final one exists.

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

10 Bad inputs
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

11 Results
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
