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
domains share VSS. The power intent is written in UPF as ``upf/rpc_top.upf``.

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
following table.

============  ===========  ===========  ===============================================
State         VDD          VDD_BANK     Use
============  ===========  ===========  ===============================================
RUN           on           on           normal operation, power-up and power-down
BANK_OFF      on           off          cluster idle, legal only while
                                        ``pwr_off_ack`` is high
============  ===========  ===========  ===============================================

VDD is not switched while the block is in use. A state with VDD off and
VDD_BANK on is not supported.

2 Isolation by clamps
=====================

The ASAP7 library has no isolation cells, so the isolation is written in the
RTL. Every bank output that reaches always-on logic passes a clamp in
``rpc_top``, an AND gate per bit behind the ``rpc_clamp`` wrapper, which forces
the output to 0 while the clamp register is set. The inactive value of every
bank output is 0, so a bank that is off reads as idle, with no response, no
request of any kind and no status. The clamps lie in PD_TOP and are placed in
the spine at each bank's pin edge. Their enable is a register of the
sequencer, set in the off and bank reset states (Ancud-RPC Top, section 8).

The UPF therefore has no isolation strategy. A ``set_isolation`` command
would ask the implementation tools for cells that the kit does not have, and
the clamps are already ordinary logic that synthesis, equivalence and timing
see. The bank inputs need no isolation because they are driven from PD_TOP.
While the banks are off the sequencer holds the bank clocks stopped and the
bank reset asserted, and the arbiter grants nothing to a bank, so the inputs
are static.

``rpc_clamp`` passes its input while ``test_mode`` is high. The scan chains
that run through the banks then reach ``scan_out`` in the shift mode, where
both domains are on. The clamps act only with ``test_mode`` low.

No state is kept in PD_BANK across a power cycle. Dirty lines are written back
before the banks are switched off, and the tags are walked invalid after they
are switched on, because SRAM contents are unknown at power-up.

3 Power sequence
================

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

The sequencer leaves ``rst_n`` in the off state. Power-up starts when
``pwr_off_req`` is low and ``pwr_bank_good`` is high. ``pwr_off_ack`` falls,
the bank clocks run under reset, the bank reset is released, then the clamps,
and each bank walks its sets. ``req_ready`` rises when every bank has ended
its walk. A cold start takes the same path, so the tags are always walked
before the first access.

Power-down starts when ``pwr_off_req`` is seen high in the ready state.
Acceptance stops, and the drain answers every accepted request. The flush
writes back every dirty line, hinted or not, and the sequencer waits for each
write response. At one edge it then sets the clamps, closes the bank clock
gates and asserts the bank reset, and ``pwr_off_ack`` rises one edge later.
The banks are idle after the flush, so their outputs do not change at that
edge, and from then on the top sees only the clamped zeros.

The cycle counts and the handshake rules are given once, in Ancud-RPC
Interface, section 8. The power controller's side of the handshake is
described in Ancud-RPC Integration Notes, section 4.

4 BIST
======

A march test of one bank's twelve macros is started from the ring. The
sequencer first drains the whole cache and flushes that bank, because the
test overwrites every word. The bank then drives its macros directly and
takes no maintenance slots, and the run ends with an invalidation walk of that
bank. From the drain until the walk ends no port is ready and no hint lookup or
fill is granted. Hints that reach the head of the queue in that time wait, and
are looked up once the walk has ended. BIST belongs to
the power sequencer because it uses the same drain, flush and walk steps, and
``STATUS`` shows codes 4, 5, 6 and 2 in turn.

5 Checks
========

The intent is shown by the runs in the following table. The testbench runs in
two-state simulation (Ancud-RPC Testbench), so it cannot show that no unknown
value passes a clamp, and a four-state run in Icarus is needed for that. The
four-state run and its results are given in Ancud-RPC Own Checks, sections 5
and 11.

=====================================  ================================================  ===========================
Check                                  Run                                               State
=====================================  ================================================  ===========================
nothing unknown passes the clamps      four-state power cycle on the top's synthesized   pass; on the final
                                       netlist with the banks' RTL, every bank output    netlist not run yet
                                       and macro word unknown while off
correct data after a power cycle       ``+test=power`` on the RTL, and the four-state    both pass
                                       run above, which reads back eight lines
separate supplies and grids            sign-off grid and IR checks on VDD and VDD_BANK   not run yet
=====================================  ================================================  ===========================

The UPF is a hand-off view for the chip's power-aware tools. It uses only
UPF 2.1 commands for domains, supplies and power states.
