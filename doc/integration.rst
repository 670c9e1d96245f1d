.. ===========================================================================
.. integration.rst : what rpc_top needs from the chip around it
.. ===========================================================================

============================
Ancud-RPC Integration Notes
============================

1 Block
=======

``rpc_top`` is the ray payload cache of one shader cluster, placed once per
cluster. It is a hard block of 708.096 x 350.084 um with two supplies: the
eight banks on VDD_BANK, which the package regulator switches, and everything
else on the always-on VDD at the same voltage. Its ports, registers and
ordering rules are given in Ancud-RPC Interface, and its design in Ancud-RPC
Specification. This note gives what the block needs from its neighbours and
what an integrator should watch for.

The ports are placed as in the following table.

=============  ==========================================================
Edge           Ports
=============  ==========================================================
West           ``sh0_``, ``sh1_``, ``hint_``, ``tr0_`` and ``tr1_``, south
               to north
East           ``m_axi_``
North          ``ring_clk``, ``ring_rst_n``, ``ring_in_``, ``ring_out_`` and
               ``pwr_``, over the channel between banks 4 and 5 (x from
               169.6 to 193.6 um)
South          ``clk`` at the southwest corner, then ``rst_n``,
               ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``
=============  ==========================================================

Every figure below names the run that made it. Those of the top come from
run top-7c, the last routed top, and will change with the runs that close
its timing.

2 Clock
=======

2.1 Clock at the pin
--------------------

``clk`` enters at the southwest corner, as the first pin of the south edge,
on M5, at the point nearest the cluster's clock spine. The chip must deliver
there a clock of 0.9434 ns (1.06 GHz). The block was signed off with 28 ps of
setup and 8 ps of hold uncertainty on every clock, so the jitter of the clock
at the pin must fit within those figures. Every input, ``clk`` included, was
timed as driven by a ``BUFx2_ASAP7_75t_R``, so the chip's last clock buffer
must be no weaker.

Inside the block the clock runs up the west strip to the spine and along it
to one node a bank column (Ancud-RPC Floorplan and Clock, section 3). Every
register of the block, the banks' included, is clocked from this one pin.
``ring_clk`` enters on the north edge at 100 MHz and is asynchronous to
``clk``.

2.2 Insertion delay and skew
----------------------------

The insertion delay and skew are measured by flat timing of the final
netlists and parasitics of both levels (Ancud-RPC Own Checks, section 11),
because sign-off times each level alone. The figures of the final netlists
of runs top-9l and bank-10 (``make flat-timing`` in run top-9l's checkout,
``build/flat/final``) are given in the following table, as latencies from
the ``clk`` pin in the functional mode.

================================  ===========  ==================  ==================
Figure                            Limit        SS                  FF
================================  ===========  ==================  ==================
Insertion delay, latest register  595 ps       578.2 ps            406.5 ps
Skew over top and banks           100 ps       77.0 ps             51.6 ps
Top registers                                  514.2 to 578.2 ps,  358.8 to 398.8 ps,
                                               mean 532.6 ps       mean 371.5 ps
Bank registers                                 501.1 to 576.5 ps   354.9 to 406.5 ps
Bank clock pins                                345.5 to 359.1 ps   249.2 to 260.3 ps
================================  ===========  ==================  ==================

Both limits are met, and setup and hold are met in both modes at SS and
FF (setup +2.7 ps at SS, a select path into bank 7's tag macro; hold
+4.0 ps at the least). In the same sessions 50 drivers had no parasitics:
the same undriven and unloaded nets as in earlier runs, listed in each
session's annotation file. These are the figures of runs bank-10 and
top-9l, whose whole sign-off runs passed (``bank.rel1`` and ``top.9l2``).
The layouts of the current commit are those that ``make signoff`` builds
from a clean checkout (Clean-Build Runs), whose top has not reached its
sign-off run yet; their figures replace these once it has.

2.3 Port budgets
----------------

Every port delay of the SDC counts from the mean clock arrival at the block's
registers, not from the ``clk`` pin. The chip's clock tree must therefore
clock the registers of the shader units, the traversal units, the hint source
and the L2 at that arrival, which lies one insertion delay after the ``clk``
pin (532.6 ps at SS for the top's registers in run top-9l, section 2.2).

The budget of an interface is the part of the cycle that the neighbour owns:
for an input, from the neighbour's clock edge to the port, and for an output,
from the port to the neighbour's capturing edge. The block owns the rest of
the cycle, less the 28 ps setup uncertainty. The budgets are given in the
following table.

=====================  ================================  ============  ==========  ==========
Interface              Ports                             Clock         Neighbour   Block
=====================  ================================  ============  ==========  ==========
Request and response   ``sh0_``, ``sh1_``, ``tr0_``,     ``clk``       425 ps      490.4 ps
                       ``tr1_``
Hint                   ``hint_``                         ``clk``       380 ps      535.4 ps
L2                     ``m_axi_``                        ``clk``       500 ps      415.4 ps
Register ring          ``ring_in_``, ``ring_out_``       ``ring_clk``  5,000 ps    4,972 ps
Scan in the func mode  ``scan_in``, ``scan_out``         both          100 ps      section 7
=====================  ================================  ============  ==========  ==========

The minimum port delays are zero. An input must therefore not change before
the block's mean clock arrival, and a neighbour whose register is clocked
later than that arrival, or needs a hold time, must cover the difference
itself. ``rst_n``, ``ring_rst_n`` and the power handshake inputs are bounded
to one period of their clock from the pin, because each passes a
synchronizer, and ``pwr_off_ack`` leaves from a register within one ``clk``
period.

3 L2 port
=========

The L2 port is an AXI4 master with 128-bit data and a 5-bit ID. Only the
signals that can change are ports. The fields in the following table are
fixed, and the L2 side must tie them to these values.

==========================  ==============  ===============================
Field                       Value           Meaning
==========================  ==============  ===============================
``ARLEN``, ``AWLEN``        3               four beats per burst
``ARSIZE``, ``AWSIZE``      4               16 bytes per beat
``ARBURST``, ``AWBURST``    1 (INCR)        incrementing
``WSTRB``                   all ones        every byte written
``ARLOCK``, ``AWLOCK``      0               normal access
``ARCACHE``, ``AWCACHE``    0b1111          write-back, read and write
                                            allocate
``ARPROT``, ``AWPROT``      0b000           data, secure, unprivileged
``ARQOS``, ``AWQOS``        0               no priority
``ARREGION``, ``AWREGION``  0               one region
==========================  ==============  ===============================

Every burst is one aligned 64-byte line, so no burst crosses a 4 KB boundary.
There is no ``ARUSER``, ``AWUSER`` or ``BUSER``. ``WUSER`` and ``RUSER`` are
one bit each and carry a beat's poison flag. The L2 must store that bit with
the beat and return it on ``RUSER``, because a poisoned beat that comes back
without it is taken as good data.

The block drives ``m_axi_rready`` and ``m_axi_bready`` high from the third
``clk`` edge after ``rst_n`` is released, and low while it is asserted, so it
never stalls the L2's responses. It accepts read data of different IDs
interleaved, but the beats of one ID must arrive in address order. It sends the
W beats of one burst in full before those of the next, in the order of the
write addresses. Each bank has one staging line, so at most eight reads are
outstanding, one per bank, and the low two bits of every ID are zero. It does
not need the L2 to order a read behind a write to the same line, because it
issues such a read only after the write's B response.

``ARESETn`` of the L2 port must be ``rst_n``. The block abandons every open
burst when ``rst_n`` is asserted, and an L2 that kept an outstanding read would
later return its beats under an ID that the block has reused. AXI4 requires
``ARESETn`` to be released on a rising edge of ``ACLK``. The block releases its
own logic through an internal synchronizer, so the L2 must either receive
``rst_n`` released synchronously to ``clk`` or synchronize it itself.

4 Register ring
===============

The block holds one ring node, on ``ring_clk``, in the always-on domain. It
adds one ``ring_clk`` cycle to the ring. Nodes are numbered in ring order from
the master's output, starting at 0, and a request to node k leaves the master
with ``hop`` equal to k. Each node that passes a request decrements ``hop``,
and the node that finds it zero executes the request and sends the response
on with ``hop`` zero. Other nodes pass a response unchanged.

The ring answers with the banks off and with ``rst_n`` asserted. Its register
map is given in Ancud-RPC Interface, section 7.2. Status registers are copies
of core state, and a core event reaches its register bit within 8
``ring_clk`` cycles. Software that clears ``ERR_STATUS`` sooner after an event
can see the bit set again. ``ring_rst_n`` resets the ring alone. While it is
asserted the node sends nothing and drops what it receives, so a ring master
must wait for it to end before it counts on a response from this block.

5 Power controller
==================

5.1 Handshake
-------------

The block does not switch VDD_BANK. It tells the cluster power controller when
the banks may be switched off, and the controller tells it when they are on.
The three signals are given in Ancud-RPC Interface, section 2.6. Both inputs
pass two-flop synchronizers inside the block, so each must hold its level
until the block has answered.

The controller follows the steps in the following table.

======  ===========================================  ===========================
Step    Controller                                   Block
======  ===========================================  ===========================
1       switches VDD_BANK on, raises                 runs the power-up sequence,
        ``pwr_bank_good`` once it is stable, and     lowering ``pwr_off_ack``
        lowers ``pwr_off_req``
2       leaves the signals unchanged                 serves requests
3       raises ``pwr_off_req``                       drains, writes back dirty
                                                     lines, clamps and raises
                                                     ``pwr_off_ack``
4       lowers ``pwr_bank_good``, then switches      stays clamped with the bank
        VDD_BANK off                                 clocks stopped
======  ===========================================  ===========================

Power-up after a power cycle repeats step 1. The block starts it once
``pwr_off_req`` is low and ``pwr_bank_good`` is high, in whichever order they
arrive.

VDD_BANK may be switched off only while ``pwr_off_ack`` is high. The
controller must keep ``pwr_bank_good`` high and VDD_BANK on while
``pwr_off_ack`` is low, and must hold ``pwr_off_req`` high until
``pwr_off_ack`` rises. The block's behaviour when either rule is broken is not
specified. After ``rst_n`` the block is in its off state with
``pwr_off_ack`` high, so at a cold start the controller must lower
``pwr_off_req`` and raise ``pwr_bank_good`` before any request is accepted.

5.2 Cycle counts
----------------

The times that the controller and the requesters see are given in the
following table, in ``clk`` cycles from the input's change. The steps behind
them are given in Ancud-RPC Power Intent, section 3.

=========================================  ==========================================
Interval                                   Cycles
=========================================  ==========================================
later power-up input to ``pwr_off_ack``    3, or 4 when the change falls close to a
falling                                    ``clk`` edge
later power-up input to ``req_ready``      91 in the power cycle on the final
rising                                     netlists of run top-7c, of which the walk
                                           of 64 sets takes most after the 16 edges
                                           of bank reset
``pwr_off_req`` rising to the last edge    4, or 5 when the change falls close to an
at which a request can be accepted         edge
``pwr_off_req`` rising to ``pwr_off_ack``  284 in the same power cycle, with eight
                                           dirty lines
=========================================  ==========================================

The flush writes back every dirty line and waits for its B response. The W
channel carries one beat a cycle, so each dirty line adds at least four
cycles, and with every line of the cache dirty (2,048 lines) the write-back
alone takes at least 8,192 cycles, plus the L2's stalls. The controller must
not time the acknowledge out sooner. A power-down requested during the
power-up walk or a BIST run starts when that walk ends.

6 Resets
========

Both resets are asserted asynchronously and released through synchronizers
inside the block. Their minimum lengths are given in Ancud-RPC Interface,
section 9. Asserting ``rst_n`` loses the dirty lines. To keep them, the chip
runs the power-down handshake of section 5 first. ``rst_n`` is also
``ARESETn`` of the L2 port (section 3).

7 Scan and test
===============

The block has full scan with 20 chains on ``scan_in`` and ``scan_out``. Two
modes are defined, as in the following table.

========  ===========  =============  =====================================
Mode      ``scan_en``  ``test_mode``  Clocks
========  ===========  =============  =====================================
func      0            0              ``clk`` and ``ring_clk`` as specified
shift     1            1              ``clk`` and ``ring_clk`` both driven
                                      by the tester as one 100 MHz clock
========  ===========  =============  =====================================

Every SDFH scan flop of ASAP7 passes its inverted output to the next scan
input, so a chain of odd length inverts what it shifts. The chains are given
in the following table, from the chain record of run top-7c, whose top was
stitched on the bank of run bank-10. The tester must expect the inverted
pattern on the inverting chains.

=============  =====================  ============  ========  =========
Chains         Flops                  Clock         Length    Inverting
=============  =====================  ============  ========  =========
0 to 14, even  chain 0 of a bank      ``clk``       2,238     no
1 to 15, odd   chain 1 of a bank      ``clk``       2,237     yes
16             top                    ``clk``       958       no
17, 18         top                    ``clk``       957       yes
19             top                    ``ring_clk``  260       no
=============  =====================  ============  ========  =========

Chains 2b and 2b+1 (``scan_in[2b+1:2b]``) pass through bank b and its scan
clamp, which does not invert. The flops of the reset synchronizers have no
scan twin and are on no chain. Lengths and inversions come from the chain
records that the stitching writes (``scan_chains.json`` of each level, see
Ancud-RPC Own Checks, section 2.2). They change with the netlist, so the
tester must take them from the record of the netlist it tests, which is the
record of the same flow run as the hand-off's netlists. ``test_mode`` makes
every bank-output clamp transparent, so that the chains through the banks
reach ``scan_out``, and both supplies must therefore be on during scan test.
With ``test_mode`` high the reset pins act directly on the logic, bypassing
their synchronizers, so the tester controls both resets. The clock gates take
``scan_en`` as their test enable. Timing is signed off in the two modes of
the table.

In the func mode the test controller must hold ``scan_in`` still and sample
``scan_out`` from registers beside the cluster's edge. Both are timed with
100 ps outside the block, chains 0 to 18 on ``clk`` and chain 19 on
``ring_clk``.

8 Supplies and bumps
====================

The block's grid uses M1 to M9, and M8 and M9 carry power only, so the chip
can route no signals over the block. VDD and VDD_BANK must be at the same
voltage, since there are no level shifters, and VSS is shared.

Each rail has its own bumps at 50 um pitch over the whole outline, 14 columns
by 7 rows, 98 a rail. The rails' bump grids are offset from each other by half
a pitch, as given in the following table. The bump in column i and row j lies
50 i um east and 50 j um north of its rail's first bump, and sits on the
nearest M9 strap of its rail.

========  ===============  ===============================
Rail      First bump (um)  M9 straps of the rail
========  ===============  ===============================
VDD       12.5, 12.5       vertical, at x = 4.538 + 50 i
VDD_BANK  37.5, 12.5       vertical, at x = 40.738 + 50 i
VSS       12.5, 37.5       vertical, at x = 10.138 + 50 i
========  ===============  ===============================

A bump's 16 um pad meets its strap over 16 um, so sign-off feeds the strap at
five points 4 um apart under each pad, 490 points a rail. The points are
written by ``flow/bumps.py`` from the top's power grid database
(``make -f mk/flow.mk LEVEL=rpc_top bumps``) into the ``[power]`` sources of
the top's sign-off configuration. A package whose bump map differs must have
the drop run again on its own points.

At these points the whole sign-off run of run top-7c gave a static drop of
2.94% on VDD, 3.94% on VSS and 3.18% on VDD_BANK, against the top's share of
1.6%, with each bank drawing its 44.8 mW of run bank-10. At the sign-off
workload the block draws 373.3 mW, 358.4 mW of it in the banks. These figures
are estimates, because the banks' power rests on their abstract and on
typical-only SRAM views, and the drop is listed as pending.

9 Hand-off views
================

``make handoff`` writes the views of both levels into ``build/handoff/`` from
the final databases and the sign-off runs made on them, and builds neither
level. The databases are named by ``HANDOFF_BANK`` and ``HANDOFF_TOP``, the
sign-off runs by ``HANDOFF_BANK_SIGNOFF`` and ``HANDOFF_TOP_SIGNOFF``, and the
run names that the manifest and the SDC headers carry by ``HANDOFF_BANK_RUN``
and ``HANDOFF_TOP_RUN`` (Ancud-RPC Flow, section 8). ``make signoff`` runs the
hand-off on the sign-off runs it has just made. A missing or empty source
fails the hand-off before anything is copied, and each hand-off replaces the
whole folder. Of the files, only the UPF is kept in the repository.

9.1 Files
---------

The package holds the files in the following table. The first part of each
path is the level.

==========================================  ========  ============================================
File                                        View      Content
==========================================  ========  ============================================
``rpc_bank/rpc_bank.lef``                   LEF       abstract of the bank's final database
``rpc_bank/rpc_bank_ss.lib``,               Liberty   timing model of the bank at SS, TT and FF,
``rpc_bank_tt.lib``, ``rpc_bank_ff.lib``              each written in a session of its own corner
``rpc_bank/ir/rpc_bank.VDD_BANK.png``,      IR map    static drop of the bank's sign-off run
``rpc_bank.VSS.png``                                  (section 9.3)
``rpc_top/rpc_top.gds``                     GDS       layout of the top with the bank's layout
                                                      merged
``rpc_top/rpc_top.lef``                     LEF       abstract of the top's final database
``rpc_top/rpc_top_ss.lib``,                 Liberty   timing model of the top at SS, TT and FF,
``rpc_top_tt.lib``, ``rpc_top_ff.lib``                each bank read through the bank's model of
                                                      the same corner
``rpc_top/rpc_top.v``                       Netlist   final netlist without tap and fill cells,
                                                      the banks as instances of ``rpc_bank``
``rpc_top/rpc_top.spef``                    SPEF      parasitics of the top's own nets, for every
                                                      corner
``rpc_top/rpc_top.MODE.CORNER.sdc``         SDC       stand-alone constraints of ``func`` and
                                                      ``shift`` at ``ss``, ``tt`` and ``ff``, six
                                                      files (section 9.2)
``rpc_top/rpc_top.upf``                     UPF       power intent from ``upf/rpc_top.upf``, with
                                                      the power sequence in its comments
``rpc_top/ir/rpc_top.VDD.png``,             IR map    static drop of the top's sign-off run
``rpc_top.VDD_BANK.png``,                             (section 9.3)
``rpc_top.VSS.png``
``MANIFEST.txt``, ``SHA256SUMS``            Manifest  every file with its source, run and sha256
                                                      (section 9.4)
==========================================  ========  ============================================

ASAP7 has one set of extraction rules, so one SPEF serves every corner. A
timing analysis of the top's netlist reads ``rpc_bank_CORNER.lib`` for the
eight banks, as the hand-off's own SDC check does. The abstracts are written
with the SDC's driving cell left out, so no input arc of a Liberty view
includes a driver, and the chip's analysis times its own. Each setup, hold,
recovery and removal figure of the bank's view is a table over the input's
transition (0 to 320 ps), written from six views of the same database
(Ancud-RPC Flow, section 7); beyond 320 ps the analysis extrapolates.
Each setup and hold table includes what the 5% derates of the level's SDC
add to that check, since a timing run derates a view's delay arcs but not
its checks. The bank's view takes 25, 19 and 16 ps of transition at its
clock pin (SS, TT and FF), which the top's clock gates give it, and its
clock pin gives the early and late loads as a range. The top's view is
written the same way, with no transition at its clock port, so its clock
latencies hold for a sharp edge there. Every figure of either view
rests on the fakeram macros' typical-only timing and on the views'
single clock transition, and is an estimate. The package of run top-9l (``make
handoff`` in its checkout, with sign-off runs bank.rel1 and top.9l) holds
23 files. Its views were written before they carried the derates, and its
top view at 0 ps of input transition alone, with single figures. The package of run top-7c
(Ancud-RPC Flow, section 8.5) was written before the top's SDC left that cell
out, and each input arc of its top Liberty includes a BUFx2 driving the port.

9.2 Stand-alone SDC
-------------------

The constraints in ``constraints/`` count the port delays from a reference
register that the sign-off tool's helper picks, the register whose clock
arrival is nearest the registers' mean (section 2.3). The package's SDC needs
no helper. It is written for one mode and one corner, with the clocks
propagated and the reference register's arrival added into every port delay
that counted from it. The late arrival goes into each ``-max`` delay and the
early one into each ``-min`` delay, added at an input and subtracted at an
output.

The arrivals are measured in OpenROAD at the file's corner on the top's final
database and SPEF, with the bank's model of the same corner. The hand-off
fails unless each clock's reference register is the one that the top's
sign-off run timed against in that mode and corner (its
``timing/MODE/CORNER/effective.sdc``). The header of each file names the run
and the first 12 digits of its final stamp, and gives each clock's reference
register with its early, late and mean arrival. The arrivals of run top-7c,
whose registers are those of sign-off run ``top.7c``, are given in Ancud-RPC
Flow, section 8.2.

A file holds only for the netlist and SPEF of its run, at its own corner,
because its arrivals are fixed numbers and its clocks are propagated. Every
change to the top's layout needs a new hand-off. The arrivals are estimates,
because the top's tree drives the banks' clock pins as the bank's model gives
them.

Every file is read back in OpenSTA with the libraries of its corner, the
final netlist and the SPEF. The hand-off fails on any message printed while
the SDC is read and on any port whose setup or hold slack differs from the
one under the source SDC (Ancud-RPC Flow, section 8.2). The six files of
run top-7c passed (Ancud-RPC Flow, section 8.5).

In the shift mode a single clock (``scan_clk``) is defined on ``clk`` and
``ring_clk`` with ``scan_en`` and ``test_mode`` held at 1. With SE held high,
OpenSTA disables the unconditional rising arc of the kit's clock gates, so no
register behind a clock gate is clocked. The hand-off's sessions read copies
of the kit's SEQ libraries with the conditional fall arc mended
(``scripts/mend_icg_liberty.py``), as sign-off does, and a chip-level analysis
of the shift mode must read the same mended copies.

9.3 Drop maps
-------------

Each map is drawn from the node voltages of one rail in the level's sign-off
run, 300 pixels wide with north up. A pixel shows the worst drop of the cell
pins under it, from blue (no drop) through green to red at the level's share
of the limit, as given in the following table. A drop above the share stays
red, and a pixel with no pin under it is white. On VSS the drop is the rise
above 0 V.

========  ======================  ===============  ========================
Level     Rails                   Red at           Sign-off run
========  ======================  ===============  ========================
rpc_bank  VDD_BANK, VSS           0.8% of 0.7 V    ``HANDOFF_BANK_SIGNOFF``
rpc_top   VDD, VDD_BANK, VSS      1.6% of 0.7 V    ``HANDOFF_TOP_SIGNOFF``
========  ======================  ===============  ========================

The top's VDD_BANK map holds eight points, one a bank, because sign-off sees
each bank as one load on that rail. The bank's maps are estimates, because
the SRAMs draw the specification's power per access, and so are the top's
VDD_BANK and VSS maps, because each bank is one load at its abstract pins.

9.4 Manifest and checksums
--------------------------

``MANIFEST.txt`` lists every file with its view, corner or mode, source, run,
the time its source was written, a note and its sha256. The run of a view is
the run's name and the first 12 digits of its final stamp, that of a drop map
the sign-off run, and that of the UPF the commit. The first line gives the
commit of the hand-off and says when tracked files differed from it. The note
marks as an estimate every file that rests on a model rather than on the
layout, which is each Liberty view, each SDC and each drop map except the
top's VDD. A closing section lists each SDC's arrivals, the lines of the SDC
check and the worst drop of each map.

``SHA256SUMS`` holds the same sums, and ``sha256sum -c SHA256SUMS`` in the
package's folder checks a copy. A GDS, netlist or SPEF older than its level's
final database fails the hand-off, because it belongs to an earlier run.

9.5 Omissions
-------------

The views leave out the following:

- The bank's LEF is an abstract, and its Liberty a timing model of one
  routed database. Every figure of the top that rests on them, its sign-off
  timing, power and drop included, is an estimate for the inside of the
  banks.
- The package holds no netlist, SPEF or GDS of the bank alone. A flat
  analysis reads the bank's final netlist into every copy and its SPEF with
  ``read_spef -path u_bankN`` from the bank's build folder (Ancud-RPC Own
  Checks, section 11).
- The SRAM macros have typical-only timing and power views, read at every
  corner with a 10% derate in the bank's constraints. Timing, power and drop
  figures that involve the macros are therefore estimates. The macros have
  no layout, so the GDS holds them as empty cells.
- The top's Liberty view gives each constraint at 0 ps of input
  transition only (section 9.1), where the first cell behind a top input
  is fastest; at a slower input the real setup figure is larger.
- The Liberty views carry timing only, with no power. The block's power is
  given in section 8.
- The drop maps are pictures. The node voltages stay in the sign-off runs
  (``ir/RAIL.voltage.csv``), and a package whose bump map differs must have
  the drop run again (section 8).
- The kit's libraries, and the mended copies of its SEQ files, are not in the
  package.
- The UPF's isolation strategies name the clamps by their RTL instances,
  which the netlist does not keep (Ancud-RPC Power Intent, section 2.2).
- The top is not signed off, and its open items are listed in
  ``signoff/pending``.

10 Cautions
===========

The points below are easy to miss when the block is joined to the chip.

- Every bank output is clamped in the RTL of the top, because the library has
  no isolation cells. The UPF declares those clamps as the isolation of
  PD_BANK's outputs, so a power-aware tool should insert no cell, but no
  power-aware tool has read it (Ancud-RPC Power Intent, section 6).
- The poison flag of a beat is stored as four copies in the check macro and
  read as set when two are set. Outside the block it is the single user bit
  of section 3, which is its only copy.
- ``req_ready`` stays low after reset until the power-up walk has ended, and
  whenever a bank asks for a stop. The requesters take every response, since
  there is no response back-pressure.
- Hints are discarded while the banks are off (Ancud-RPC Interface,
  section 4).
- A BIST run drains the whole cache and makes every port not ready until it
  ends.
