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
               ``pwr_``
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
of runs top-7c and bank-10 (``build/flat_t7c``) are given in the following
table, as latencies from the ``clk`` pin in the functional mode.

================================  ===========  ==================  ==================
Figure                            Limit        SS                  FF
================================  ===========  ==================  ==================
Insertion delay, latest register  595 ps       590.9 ps            420.2 ps
Skew over top and banks           100 ps       82.3 ps             59.7 ps
Top registers                                  521.0 to 568.0 ps,  360.5 to 403.0 ps,
                                               mean 542.6 ps       mean 380.5 ps
Bank registers                                 508.6 to 590.9 ps   362.1 to 420.2 ps
Bank clock pins                                353.1 to 373.5 ps   256.5 to 274.0 ps
================================  ===========  ==================  ==================

Both limits are met. In the same sessions 49 drivers had no parasitics (the
16 unread address bits 3:0 of the ports, one cell of the top and four cells in
each bank), flat setup failed by 141.0 ps at SS and shift-mode hold by 1.7 ps
at FF, so these are not yet the figures of a signed-off block.

2.3 Port budgets
----------------

Every port delay of the SDC counts from the mean clock arrival at the block's
registers, not from the ``clk`` pin. The chip's clock tree must therefore
clock the registers of the shader units, the traversal units, the hint source
and the L2 at that arrival, which lies one insertion delay after the ``clk``
pin (542.6 ps at SS for the top's registers, section 2.2).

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

The views handed to chip integration are built by make from a clean
checkout. ``make handoff`` takes both levels to GDS with their abstracts,
the bank first because the top is built on its views, and then copies every
view into ``build/handoff/LEVEL/``. ``make handoff-gather`` copies the views as
they stand, without building. Both fail when a view is missing, and then copy
nothing. None of the views is committed, except the SDC and the UPF, which
are kept in the repository.

Each level contributes the files in the following table, where LEVEL is
``rpc_bank`` or ``rpc_top``.

============  ======================  =======================================
View          File                    Source
============  ======================  =======================================
GDS           ``LEVEL.gds``           ``build/LEVEL/6_final.gds``
LEF           ``LEVEL.lef``           abstract of the final database
Liberty       ``LEVEL_ss.lib``,       timing model of the final database at
              ``LEVEL_tt.lib``,       SS, TT and FF, each written in a
              ``LEVEL_ff.lib``        session of its own corner
Netlist       ``LEVEL.v``             final netlist, without tap and fill
                                      cells
SPEF          ``LEVEL.spef``          parasitics extracted from the routed
                                      database
SDC           ``LEVEL.func.sdc``,     ``constraints/``, one file for each
              ``LEVEL.shift.sdc``     mode
UPF           ``rpc_top.upf``         ``upf/rpc_top.upf``, with the top only
============  ======================  =======================================

ASAP7 has one set of extraction rules, so one SPEF serves every corner. The
top's netlist and SPEF hold only its own cells and nets, with the eight banks
as instances of ``rpc_bank``, whose views come with the bank. A flat analysis
reads the bank's netlist into every copy and its SPEF with
``read_spef -path u_bankN`` (Ancud-RPC Own Checks, section 11).

``build/handoff/MANIFEST.txt`` lists every file with its level, view, corner
or mode, its source, its run and its sha256. The run of a flow output is the
stage that wrote it, the first 12 digits of that stage's stamp (the hash of
its inputs and settings) and the time the file was written. The run of a
committed file is the commit. The manifest's first line gives the commit of
the hand-off, and says when tracked files differed from it. A flow view that
is older than its level's final database fails the hand-off, because it
belongs to an earlier run.

The views leave out the following:

- The bank's LEF is an abstract, and its Liberty a timing model of one
  routed database. Every figure of the top that rests on them, its sign-off
  timing, power and drop included, is an estimate for the inside of the
  banks.
- The SRAM macros have typical-only timing and power views, read at every
  corner with a 10% derate in the constraints. Timing, power and drop
  figures that involve the macros are therefore estimates.
- The IR maps of the rails are not views of the hand-off. The sign-off run
  writes each rail's node voltages (``build/signoff/top.7c/ir/``), and
  ``runs/`` keeps pictures of the bank's VDD_BANK and VSS drop of run bank-10
  and of the top's VDD drop of run top-7.
- The UPF's isolation strategies name the clamps by their RTL instances,
  which the netlist does not keep (Ancud-RPC Power Intent, section 2.2).
- The top is not signed off, and its open items are listed in
  ``signoff/pending``.

Note that each SDC sources the sign-off tool's helper (``source
/opt/signoff/sdc.tcl``) for its port delays, which count from the mean clock
arrival at the registers. An integrator without that tool must replace the
``at_mean_arrival`` calls by ``-clock`` with the level's mean insertion delay
as clock latency.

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
