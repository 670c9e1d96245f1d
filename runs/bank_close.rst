.. ===========================================================================
.. bank_close.rst : the bank rebuilt with its equivalence and drop fixes
.. ===========================================================================

=============================================
Run bank-8: Equivalence, Drop and Slot Grant
=============================================

1 What ran
==========

``make -f mk/flow.mk LEVEL=rpc_bank route`` on four threads, from synthesis
to detailed route, with the synthesis and grid changes below, then the new
``eco`` stage and ``fill``, ``final`` and ``gds``. The RTL was that of the
sign-off run of bank-7 (20,873 cells from synthesis). The eco, fill, final
and GDS stages were started by hand with the recipes of ``mk/flow.mk``,
because the RTL changed while the bank was routed (assertions armed by the
first reset, commit b1d963f) and make would have begun again from
synthesis. The netlist that the layout was built from was synthesized again
from the earlier RTL into the run's folder and is byte for byte the one of
the run. Sign-off ran on that folder with ``-D build=build/rpc_bank/bank8``,
against the current RTL, which differs only in assertions.

2 Equivalence with the RTL
==========================

The sign-off run of bank-7 failed ``rtl`` on 957 registers:

::

    fail registers: 957 of 4453 registers' next states differ from the RTL
    note: 66 registers of the RTL have no partner: u_miss.state_q[2][2], ...
    note: 67 registers of the final netlist have no partner: _37807_, ...

Yosys's memory passes had widened the words of the arrays that became
memories (``Widening base width of memory u_held.attach_q by factor 4``), so
``u_held.attach_q[0][4]`` to ``[1][14]`` of the netlist stood for
``u_held.attach_q[2][0]`` to ``[7][3]`` of the RTL, and its FSM pass had
recoded ``u_stage.channel_q``, ``u_stage.channel_entry_q`` and
``u_miss.channel_entry_q`` one-hot. Registers without a partner start from
different values in the random runs, so everything that they feed differed
too. With ``SYNTH_KEEP_STATE`` the arrays are mapped to flops one word at a
time before the memory passes, and no state machine is recoded. The bank's
netlist then passed ``rtl`` in 90 s (7 of 14,745 points on random cycles),
on the repaired database too, and in the whole run below. The RTL was not
at fault.

3 Static drop
=============

Bank-7 dropped 1.58% on VDD_BANK and 1.55% on VSS with the top's M7 straps
as feeds, at the tag macros, against 0.8%. Each macro draws about 3.0 mW in
the fakeram views whatever its size, so the 88 um2 tag macros have sixteen
times the current density of the data macros. An own probe (OpenROAD's
solver with the kit's resistances and the instance power of that sign-off
run, reading 1.63% where sign-off read 1.58%) gave the drop with one layer
at a time made ideal:

=========================  ============
Ideal layer                VDD_BANK drop
=========================  ============
none (tag straps only)     5.68 mV
M6                         3.28 mV
M5                         4.35 mV
V4                         4.96 mV
V5 and V6                  5.44 mV
M1 to V3                   5.49 mV
=========================  ============

M6 carried most of it, so the M6 pins went from 5.4 to 2.7 um, which also
doubles the top's feeds (1,164 points), and M5 straps every 1.08 um cover
each tag macro. On bank-8's placement that gave 0.48% on VDD_BANK and 1.05%
on VSS. The VSS peak was the top rail of the last row under each tag macro:
pdngen had stopped the core M5 straps at the last M6 strap below the tag
grid and its halo, so that rail had no via to M5 under the macro. The eco
stage carried the straps up where no routed wire was in the way, which was
2 of 13. The grid now keeps the tag grid to the macro's outline, which the
probe read at 0.48% and 0.62% on bank-8's placement. That grid has not been
routed.

The maps of the sign-off run are ``bank_ir_vdd_bank.png`` and
``bank_ir_vss.png``, written by ``scripts/ir_map.py`` from its voltage tables
(the worst drop of each pixel, blue for none and red at 0.8%). The white
areas are the SRAM macros, which the tables give at one point each.

4 Setup from the slot grant
===========================

The bank-7 path from ``slot_grant`` (-39.5 ps) selects ``td_wdata_q`` and
the mark and hint registers through 20 cells in the cycle that the input
arrives. Bank-8 read -11.4 ps on the global route after repair and -18.3 ps
on its own extraction. Repair with sizing and buffering on the extracted
routed bank stopped OpenROAD with a segmentation fault (in
``stitchTrees`` and in ``makeBufferedNet``), and any change that needs new
wires costs a detailed route of about 90 minutes on four threads, as long
as the first. The eco stage therefore keeps every wire: threshold swaps
from ``repair_timing`` (266 cells), then slower flavours of clock buffers
and gates ahead of the registers and clock gates that still missed. The
slot grant paths then met timing but for one endpoint, and a data macro's
read into a clock gate's enable was next. With clock gates served too, over
eight rounds and with 6 ps of hold kept, 266 threshold swaps and 10 slower
clock cells left sign-off at -1.2 ps on one endpoint:

::

    fail setup/func/SS: -0.001238 ns (at least 0), slot_grant_replay to
    g_encode[3].u_encode.data[13]/D; 1 of 9930 endpoints miss

A last step now swaps a still failing capture flop to SLVT on the same
terms. On the routed bank it gave +0.6 ps in the eco session, with hold at
+6.0 ps, but it came too late for its own fill, GDS and sign-off run.

5 Figures
=========

The figures are given in the following table, from the sign-off runs at SS
for setup and FF for hold (bank-8: ``build/signoff/bank.full2``, with the
grid of commit d1ab365, the eco of commit 30d9ff3 and the straps patch of
commit b41f632).

==============================  ==============  ==============
Item                            bank-7          bank-8
==============================  ==============  ==============
Cells from synthesis            21,702          20,873
Cells placed                    28,997          28,909
Utilization                     59.1%           59.9%
Wire length                     264,384 um      275,898 um
Power at the workload           41.9 mW         42.1 mW
Global route overflow           0               0
Router markers                  0               0
Setup WNS                       -39.5 ps        -1.2 ps
Setup TNS                       -577.7 ps       -1.2 ps
Hold WNS                        +8.4 ps         +6.7 ps
rtl                             957 differ      pass
Drop VDD_BANK                   1.58%           0.62%
Drop VSS                        1.55%           1.19%
==============================  ==============  ==============

Every other check of sign-off passed on bank-8 (rtl, equiv, lvs, drc,
routing, clocks, gatesim among them) except mutants, which is on the
pending list. The mean register latency was 200.5 ps at SS with 51.9 ps of
skew.

6 Not checked
=============

Timing through the macros rests on typical-only fakeram views derated by
10%, and the drop on their Liberty power; both are estimates. The grid that
keeps the tag grid to the macro outline was measured only by the own probe
on bank-8's placement, not routed or signed off.
