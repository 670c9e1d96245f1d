.. ===========================================================================
.. power.rst : power domains, clamps and power sequence
.. ===========================================================================

==========================
Ancud-RPC Power Intent
==========================

1 Domains
=========

The cache has two power domains. The eight banks are on VDD_BANK, which the
package regulator switches off while the shader cluster idles. Everything else
is on the always-on supply VDD at the same voltage, so the register ring, the
power sequencer and the AXI4 master keep working with the banks off. The
domains share VSS. The power intent is written in UPF 2.1 (IEEE 1801-2013) as
``upf/rpc_top.upf``.

The domains and their contents are listed in the following table.

==========  ==========  =========================================================
Domain      Supply      Contents
==========  ==========  =========================================================
PD_TOP      VDD, VSS    port registers, arbiter, crossbar, clamps, bank clock
                        gates, hint queue, AXI4 master, register ring, sequencer
PD_BANK     VDD_BANK,   ``u_bank0`` to ``u_bank7`` with their 96 macros
            VSS
==========  ==========  =========================================================

The power switch is outside the block. The block has the three supply ports
VDD, VDD_BANK and VSS, and it never controls VDD_BANK itself. It tells the
cluster power controller when the banks may be switched off, and it is told
when they are on again.

Both rails run at the kit's nominal 0.70 V and are signed off at 0.63 V and
0.77 V. No level shifters are needed. The power states are given in the
following table. The UPF describes the transitions between them in both
directions as legal.

============  ===========  ===========  ===============================================
State         VDD          VDD_BANK     Use
============  ===========  ===========  ===============================================
RUN           on           on           normal operation, power-up and power-down
BANK_OFF      on           off          cluster idle, entered only while
                                        ``pwr_off_ack`` is high
============  ===========  ===========  ===============================================

VDD is not switched while the block is in use. A state with VDD off and
VDD_BANK on is not supported.

2 Isolation by clamps
=====================

2.1 Clamps
----------

The ASAP7 library has no isolation cells, so the isolation is written in the
RTL. Every bank output that reaches always-on logic passes a clamp in
``rpc_top``, an AND gate per bit behind the ``rpc_clamp`` wrapper, which forces
the output to 0 while the sequencer's clamp register (net ``bank_clamp``) is
set and ``test_mode`` is low. The inactive value of every bank output is 0, so
a bank that is off reads as idle, with no response, no request of any kind
and no status. The clamps lie in PD_TOP and are placed in the spine at each
bank's pin edge. The clamp register is set in the off and bank reset states
(section 3).

``rpc_clamp`` passes its input while ``test_mode`` is high. The scan chains
that run through the banks then reach ``scan_out`` in the shift mode, where
both domains are on. The banks' scan outputs pass a second clamp whose
control is tied high, so they read 0 in the functional mode whatever the
power state.

The bank inputs need no isolation because they are driven from PD_TOP. While
the banks are off the sequencer holds the bank clocks stopped and the bank
reset asserted, and the arbiter grants nothing to a bank, so the inputs are
static. No state is kept in PD_BANK across a power cycle. Dirty lines are
written back before the banks are switched off, and the tags are walked
invalid after they are switched on, because SRAM contents are unknown at
power-up.

2.2 Isolation strategies
------------------------

The UPF declares the clamps as PD_BANK's output isolation. Its two strategies
are given in the following table. Both are supplied from ``PD_TOP.primary``.

=================  ===================================  ==============  =====  =====  ========  ====================================
Strategy           Elements                             Signal          Sense  Clamp  Location  Existing instances
=================  ===================================  ==============  =====  =====  ========  ====================================
``ISO_BANK``       every output of every bank but       ``bank_clamp``  high   0      parent    ``g_bank_edge[b]/u_clamp``, for 36
                   ``scan_out`` (36 ports, 400 bits a                                           ports of each bank
                   bank)
``ISO_BANK_SCAN``  ``scan_out`` of every bank           ``test_mode``   low    0      parent    ``g_bank_edge[b]/u_scan_clamp``
=================  ===================================  ==============  =====  =====  ========  ====================================

The clamp of ``ISO_BANK`` is also opened by ``test_mode``. The strategy names
``bank_clamp`` alone, because ``test_mode`` is high only in the shift mode,
in which both rails are on.

Each strategy names its clamp instances with ``-instance``, which UPF 2.1
provides for isolation that already exists in the design, so a tool that
implements the UPF inserts no cell. The other ways were not taken.
``-no_isolation`` would declare the crossings unprotected, and
``use_interface_cell`` belongs to UPF 3.0 and maps a strategy to a library
cell, which the kit does not have.

Note that ``-instance`` expects a library cell instance. The clamps are
module instances in the RTL, and synthesis flattens them into the crossbar's
gates. In the synthesized netlist of run top-7c the clamp register is the
flop ``bank_clamp`` with an inverted output, and no instance keeps a clamp's
name, only nets such as ``g_bank_edge[0].u_clamp.d[399]``. The instance names
therefore hold for the RTL only, and a power-aware check of the netlist would
need the gates that synthesis made.

3 Power sequence
================

3.1 States
----------

The sequencer steps through the states below. Its state is readable in
``STATUS`` on the ring, and the codes are those of Ancud-RPC Interface,
section 7.2.

=======  ============  =========================================================
Code     State         Action
=======  ============  =========================================================
0        off           clamps set, bank clocks stopped, bank reset asserted,
                       ``pwr_off_ack`` high, every ``req_ready`` low
1        bank reset    bank clocks run, bank reset asserted
2        walk          reset and clamps released, each target bank writes its 64
                       tags invalid
3        ready         ports and hints served
4        drain         every ``req_ready`` low, accepted requests answered
5        flush         each target bank writes back its dirty lines, and every B
                       response returns
6        BIST          one bank runs its march test (section 4)
=======  ============  =========================================================

The sequencer leaves ``rst_n`` in the off state, so a cold start takes the
power-up path and the tags are always walked before the first access.
``pwr_off_req`` and ``pwr_bank_good`` pass two-flop synchronizers, so the
sequencer acts on a change at the third rising edge of ``clk`` after it, or at
the fourth when the change falls close to an edge. The edges below count from
the edge at which it acts (edge 0). They follow from the RTL of
``rpc_sequencer``. Its unit test (``tests/top/sequencer_tb.sv``) checks the 16
reset edges, the order of reset, clamps and acknowledge, and the four quiet
cycles of the drain.

3.2 Power-up
------------

Power-up starts when ``pwr_off_req`` is low and ``pwr_bank_good`` is high, in
either order. Its steps are given in the following table.

==========  ====================================================================
Edge        Event
==========  ====================================================================
0           state bank reset, ``pwr_off_ack`` falls, the bank clock enable is
            set and every bank becomes a target
1 to 16     the banks' gated clocks run, and the banks see the bank reset at
            each of these 16 edges
16          bank reset released
18          state walk, clamps released and the walk pulse loaded for every bank
19          the banks take the walk pulse and walk their 64 sets, one a
            maintenance slot
W           the last bank raises ``sts_walk_done``, 64 to 68 cycles after edge
            19 when it is granted a slot in every cycle
W + 2       state ready, after ``sts_walk_done`` is registered once
W + 3       every ``req_ready`` rises
==========  ====================================================================

The release of the bank reset and of the clamps are two edges apart, so the
bank's output registers are already zero when the clamps open. In the power
cycle on the final netlists of run top-7c (section 5), ``req_ready`` rose 91
cycles after ``pwr_off_req`` fell, with ``pwr_bank_good`` already high.

3.3 Power-down
--------------

Power-down starts when ``pwr_off_req`` is seen high in the ready state. A
power-down requested during a walk or a BIST run starts when that walk ends.
Its steps are given in the following table.

==========  ====================================================================
Edge        Event
==========  ====================================================================
0           state drain, and every bank becomes a target
1           every ``req_ready`` low, so edge 1 is the last at which a request
            can be accepted
Q           state flush and the flush pulse loaded, at the end of the fourth
            cycle in a row in which no port holds a request, no bank select is
            set and every bank's ``sts_idle`` was high at the edge before
Q + 1       the banks take the flush pulse and write back their dirty lines
F           state off, with the clamps set, the bank clock enable cleared and
            the bank reset asserted at this one edge, two or more edges after Q
            and once every bank's ``sts_flush_done`` is registered high
F + 1       ``pwr_off_ack`` rises
==========  ====================================================================

The flush waits for every B response, so its length depends on the dirty
lines and on the L2. The banks are idle after the flush, so their outputs do
not change at edge F, and from then on the top sees only the clamped zeros.
The clock gate passes edge F, so the banks' last clock edge sees the bank
reset still released. In the power cycle on the final netlists of run top-7c,
with eight dirty lines and the check's L2 model, ``pwr_off_ack`` rose 284
cycles after ``pwr_off_req`` and 32 beats were written back.

The controller's side of the handshake is described in Ancud-RPC Integration
Notes, section 5.

4 BIST
======

A march test of one bank's twelve macros is started from the ring. The
sequencer first drains the whole cache and flushes that bank, because the
test overwrites every word. The bank then drives its macros directly and
takes no maintenance slots, and the run ends with an invalidation walk of that
bank. From the drain until the walk ends no port is ready and no hint lookup or
fill is granted. Hints that reach the head of the queue in that time wait, and
are looked up once the walk has ended. BIST belongs to the power sequencer
because it uses the same drain, flush and walk steps, and ``STATUS`` shows
codes 4, 5, 6 and 2 in turn. The sequencer takes the bank under test from the
ring's command only at a drain begun by a taken start, never at a power-down.

5 Checks
========

The intent is shown by the runs in the following table. The testbench runs in
two-state simulation (Ancud-RPC Testbench), so it cannot show that no unknown
value passes a clamp, and the four-state runs in Icarus are needed for that.
Their method is given in Ancud-RPC Own Checks, sections 5, 6 and 10. The last
rows were run in the whole sign-off run of run top-7c (``build/signoff/top.7c``).

=====================================  ================================================  ==============================
Check                                  Run                                               Result
=====================================  ================================================  ==============================
nothing unknown passes the clamps      four-state power cycle on the final netlists of   pass: 0 of 2,949 known top
                                       run top-7c, with the final bank netlist of run    flops and 0 of 845 known
                                       bank-10 in every bank (``build/checks_t7c``),     output bits went unknown
                                       every bank output and macro word unknown for
                                       301 clock edges
correct data after a power cycle       the same run, eight dirty lines written back      pass: 32 beats written back,
                                       and read back from the L2, and                    the eight lines read back
                                       ``+test=power`` on the RTL                        with ``rsp_err`` low
power-up and power-down                the same run                                      ready 91 cycles after the
                                                                                         power cycle, and
                                                                                         ``pwr_off_ack`` 284 cycles
                                                                                         after ``pwr_off_req``
MBIST from the ring                    the same netlists, every bank in turn             pass: failing macros 000 in
                                                                                         all eight banks
separate supplies and grids            sign-off ``grid``                                 pass
static IR drop of each rail            sign-off ``ir``, with each bank drawing 44.8 mW   open: VDD 2.94%, VSS 3.94%,
                                                                                         VDD_BANK 3.18% against the
                                                                                         top's 1.6%, listed as
                                                                                         pending
=====================================  ================================================  ==============================

The power-cycle check does not judge the banks' own flops while off, which
keep their values in the netlist as in the RTL. The banks' power is their
sign-off figure of run bank-10, so the top's power and drop are estimates.

6 UPF tools
===========

No installed tool reads the whole UPF. OpenROAD 26Q2 has ``read_upf``, which
sources the file with its own subset of UPF commands. It was run in a session
that read the kit's LEF and SS Liberty, the bank's abstract and Liberty of
run bank-10 and the synthesized netlist of run top-7c, and linked
``rpc_top``. It stopped at the first command:

::

    READ_UPF error: invalid command name "upf_version"

Read one command at a time in the same session, OpenROAD gave the answers in
the following table.

=================================================  ==============================================
Commands                                           Answer
=================================================  ==============================================
``create_power_domain PD_BANK -elements``          accepted, with its eight elements
Tcl lists and the loop that builds the instance    accepted
pairs
``upf_version``, ``create_supply_port``,           rejected, invalid command name
``create_supply_net``, ``connect_supply_net``,
``set_domain_supply_net``, ``add_power_state``,
``describe_state_transition``
``create_power_domain PD_TOP -include_scope``      rejected, STA-0562 (unknown keyword)
``set_isolation ISO_BANK``                         rejected, STA-0562 for ``-exclude_elements``
``set_isolation ISO_BANK_SCAN``                    rejected, STA-0562 for ``-elements``
=================================================  ==============================================

Its ``set_isolation`` knows only ``-domain``, ``-applies_to``,
``-clamp_value``, ``-isolation_signal``, ``-isolation_sense``, ``-location``
and ``-update``, and rejected ``-isolation_supply`` and ``-instance`` too when
each was tried alone. A strategy with ``ISO_BANK``'s domain, signal, sense,
clamp value and location and no other option was accepted and written back by
``write_upf``, although the netlist has no net named ``bank_clamp``, so
OpenROAD checks no name against the design.

No power-aware check was run. No UPF-driven simulation, isolation check or
power state check read the UPF, and nothing checked that the strategies'
instance names match the clamps. The four-state power cycle of section 5
stands in for the simulation by forcing the bank outputs unknown.
