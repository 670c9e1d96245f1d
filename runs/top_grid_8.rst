.. ===========================================================================
.. top_grid_8.rst : the top's supply grid sized from its drop (run top-8g)
.. ===========================================================================

======================================
Run top-8g: Supply Grid of the Top
======================================

1 What ran
==========

The top's supply grid was sized again after the static drop of run top-7c
(sign-off run ``top.7c``) had been traced layer by layer. In run top-8g the
flow was run from the floorplan to placement with the new grid (build
folder ``build/rpc_top``, on the synthesized netlist of run top-7c and the
views of run bank-10), and on to its own global route (section 6).

The sign-off ``ir`` check cannot judge a placed database. Its ``power``
step extracts the routed wires, and on the placed top of run top-7c
(``build/signoff/pdn_0``) it stopped with::

    [WARNING RCX-0107] Nothing is extracted out of 32887 nets!
    error run: extraction found no routed net

The grid was therefore judged in two ways. Sign-off ran ``power``, ``ir``
and ``grid`` (``build/signoff/pdn_1h``) on the routed database of run
top-7c (``5_2_route.odb``) after its three supply nets had been stripped
and the grid commands of ``flow/rpc_top_power.tcl`` applied again, so that
every cell and wire of top-7c draws its sign-off power from the new grid.
The placed databases of both grids were analysed with ``analyze_power_grid``
in sessions outside the flow, with sign-off's layer resistances, bump points
and the instance power of run top-7c. On the routed top-7c that analysis
gives sign-off's figures to 0.1 mV.

2 Where the drop accrued in run top-7c
======================================

The per-segment currents of the sign-off run were followed from the worst
pin of each rail to its bumps, along the branch that carries the most
current, by solving the resistor network that OpenROAD writes for each rail
(``write_pg_spice``) with the run's own resistances, bump points and
instance power. The solution reproduces the run's worst drops (20.55 mV,
27.55 mV and 22.24 mV). The following table gives the drop in mV where that
branch reaches each layer on its way down from the bump.

==========================================  =====  =====  =====  =====  =====  ======
Point                                       M9     M8     M7     M6     M5     Pin
==========================================  =====  =====  =====  =====  =====  ======
VDD, worst (place35276, 547.2, 136.4)       0.14   0.40   0.45   0.62   0.77   20.55
VDD, spine (300.0, 175.2)                   0.31   0.33   0.46   0.57   0.63   0.68
VSS, worst (place32815, 578.8, 213.8)       0.00   0.75   1.57   1.63   3.73   27.55
VSS, spine (300.0, 175.0)                   0.39   1.16   1.86   1.96   2.12   2.43
VSS, worst bank (u_bank3)                   0.00   10.41  12.15  22.95         22.95
VDD_BANK, worst bank (u_bank5)              0.00   9.61   13.74  22.24         22.24
VDD_BANK, least bank (u_bank3)              0.00   9.45   9.74   17.69         17.69
==========================================  =====  =====  =====  =====  =====  ======

The VDD and VSS maxima are not made by the grid's straps. Both lie on the
rail of the row next to a bank, and on both the current runs along the M1
and M2 rails to a via stack outside the bank's column, 125 um (VDD) and
73 um (VSS) away. The core's M5 straps stopped 0.5 um short of that rail
(at y = 136.867 um over bank 3, whose row rail lies at 136.35 um), because
the bank grid's halo of 1.08 um kept pdngen's straps and vias clear of it.
That rail alone carries 19.6 mV on VDD and 22.6 mV on VSS. Elsewhere in the
spine the drop is below 2.5 mV.

The banks' drop is made by the upper layers. Over bank 5 the branch runs
18 um along a 1.6 um M8 strap from the nearest VDD_BANK bump (9.6 mV),
2 um down an M7 strap beside that M8 strap (4.1 mV) and 4 um along one of
the bank's M6 pins to the point where the tool takes the bank's current
(8.5 mV). Without the edge rows, VSS would still read 22.95 mV (3.28%) at
bank 3.

3 Where the banks' current enters
=================================

Each bank is one instance with one power figure, which ``VDD_BANK.tcl``
sets with ``psm::set_inst_power`` from
``set ::so::watts [list "u_bank0" "0.0448" ...]``. The tool gives the bank
one terminal at the middle of its pin set (``VDD_BANK.voltage.csv``)::

    u_bank5,VDD_BANK,M1,262.6290,282.0480,0.677762

That terminal is joined to one node on each of the bank's 48 M6 pins, all
on the vertical line through x = 262.629 um. The 96 M6 segments that end
on that line carry the bank's whole 64.00 mA (``VDD_BANK.current.csv``),
for example::

    M6,258.6260,218.5980,M6,262.6290,218.5980,1.549e-03
    M6,258.6260,315.7980,M6,262.6290,315.7980,1.292e-03

The current is therefore taken at 48 points on one line, while the layout
draws it over the whole bank, whose own M5 straps meet every pin every
5.4 um. The M7 straps beside that line carry most of it. In run top-7c the
M7 straps 4.0 um and 8.5 um from the middle of bank 5 took 15.9 mA and
9.3 mA of its 64 mA, and those at its edges 2 to 3 mA.

4 Grid
======

The layers of the bank, of run top-7c and of this run are compared in the
following table (width and pitch of each rail's straps in um).

=====  ======================  ======================  ==========================
Layer  Bank                    Top, run top-7c         Top, run top-8g
=====  ======================  ======================  ==========================
M1     0.018, rows             0.018, rows             0.018, rows
M2     0.018, rows             0.018, rows             0.018, rows
M3     none                    none                    none
M4     none                    none                    none
M5     0.12 at 5.4             0.12 at 10.8            0.12 at 5.4
M6     0.288 at 2.7 (pins)     0.288 at 10.8           0.288 at 10.8
M7     none                    0.544 at 12.5           0.544 at 6.25 (two sets)
M8     none                    1.6 at 25               1.92 at 10
M9     none                    1.6 at 25               1.92 at 10
=====  ======================  ======================  ==========================

The bank grid of the top now keeps to the bank's outline (no halo), and the
M5 straps reach the rail of the row next to each bank.

Each bank draws 44.8 mW, 64 mA on each of VDD_BANK and VSS, over
20,140 um2, or 3.2 mA per 1,000 um2. The top's own cells draw 14.9 mW
(21.3 mA) in run top-7c, so the banks are 96% of the 533 mA on VSS. A bump
of a rail serves 2,500 um2, so over a bank it feeds 8 mA, which M9 and M8
must spread over 25 um in each direction. As a mesh, a rail's M8 and M9
straps have 0.401 x 25 / 1.6 = 6.3 ohm a square at 1.6 um every 25 um, and
0.401 x 10 / 1.92 = 2.1 ohm a square at 1.92 um every 10 um. M8 and M9 carry
no signal, so their straps are as wide as the deck allows (2 um, M8.W.5 and
M9.W.5) less 0.08 um, at the deck's wide-metal spacing of 1 um (M8.S.8,
M9.S.8) plus 0.2 um. Three rails then need 9.36 um, so each rail has a
strap every 10 um. A bump's 16 um pad meets one or two straps of its rail,
and ``flow/bumps.py`` now feeds every one of them.

M7 joins M8 to the banks' M6 pins and to the spine. Its straps are at the
layer's widest (0.544 um). With one set at 12.5 um, the tool's line of
terminals lies up to 6.25 um from the nearest strap of its rail, and with
a second set offset by 6.25 um, up to 3.1 um. The first set stays where it
was, because the bank's own sign-off is fed at those straps. M7 carried
2.0% of its capacity at the global route of run top-7c.

The top's own cells draw about 0.25 mA per 1,000 um2, a thirteenth of a
bank's. Their drop is set by the rails (M1 and M2 in parallel, 27.9 ohm/um)
between via stacks, so the M5 straps are now every 5.4 um, as in the bank.
M6 stays at 10.8 um because the spine's horizontal buses run on M2, M4 and
M6. No straps were added on M3 or M4.

As before, the M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9
vias 0.114 um, because the kit's default via arrays break the deck's cut
spacing there. The flow has no drop analysis of its own, and the sessions
of section 1 set every layer's resistance, M8 and M9 included, to
sign-off's values.

5 Results
=========

The drop of each rail is given in the following table.

==============================================  =======  =======  ========
Database and analysis                           VDD      VSS      VDD_BANK
==============================================  =======  =======  ========
Run top-7c, routed, sign-off ``top.7c``         2.94%    3.94%    3.18%
Run top-7c, placed, own analysis                2.51%    3.37%    3.18%
Run top-8g, placed, own analysis                0.28%    1.16%    1.38%
Top-7c cells on the new grid, ``pdn_1h``        0.47%    1.16%    1.38%
==============================================  =======  =======  ========

The sign-off run ``pdn_1h`` reports::

    drop/VDD pass 0.47314 % (at most 1.6), 3.31 mV at clk_split_2 (124.578, 175.23)
    drop/VDD_BANK pass 1.3829 % (at most 1.6), 9.68 mV at u_bank5 (262.629, 282.048)
    drop/VSS pass 1.1564 % (at most 1.6), 8.1 mV at u_bank3 (586.629, 69.08)

with ``power`` (373.2 mW) and ``grid`` (9 of 9 items) passed. The ``ir``
check itself failed only on its pending item, because nothing fails under
the row ``rpc_top:ir`` any more.

VSS and VDD_BANK read the same at placement as routed, because the banks
set them. VDD reads lower at placement, where the placed database holds
10.1 mW of the top's 14.9 mW, since the tree, the hold delay cells and the
repair buffers come later. The placed figures of the old grid were 0.43
(VDD) and 0.57 (VSS) points below its routed ones, so a placed figure is no
margin.

The drop at the same points on the new grid is given in the following
table, in mV, on the database of ``pdn_1h``.

==========================================  =====  =====  =====  =====  =====  ======
Point                                       M9     M8     M7     M6     M5     Pin
==========================================  =====  =====  =====  =====  =====  ======
VDD, worst (clk_split_2, 124.6, 175.2)      0.08   0.16   0.19   0.24   0.34   3.30
VDD, spine (300.9, 174.7)                   0.04   0.04   0.05   0.08   0.10   0.13
VDD, old worst (547.2, 136.4)               0.00   0.02   0.04   0.06   0.34   0.45
VSS, spine (300.9, 175.0)                   0.00   0.02   0.04   0.11   0.14   0.16
VSS, old worst (578.8, 213.8)               0.28   0.43   0.45   0.86   0.98   2.02
VSS, worst bank (u_bank3)                   3.27   5.64   5.95   8.10          8.10
VDD_BANK, worst bank (u_bank5)              0.03   5.37   5.51   9.69          9.69
==========================================  =====  =====  =====  =====  =====  ======

The worst VDD pin is now a clock trunk buffer, 2.4 mV of whose drop lies on
its own rail, 3 um from the next via stack.

.. image:: top7c_ir_vss.png

.. image:: top8_ir_vss.png

The maps show VSS at the cells' pins before (run top-7c) and after
(``pdn_1h``), from blue to red at 1.6%, with each bank as one point. The
second database has no filler cells, so its map has gaps.

.. image:: top8_ir_vdd.png

The third map shows VDD after (``pdn_1h``) on the same scale.

6 Routing resources
===================

A denser grid takes tracks. A global route of each placed database (layers
M2 to M7, a fifth of each layer held back, no tree) reported the following
resources (``GRT-0053``, derated).

=====  ============  ============  ========
Layer  Run top-7c    Run top-8g    Change
=====  ============  ============  ========
M2     2,624,872     2,624,951     0.0%
M3     3,201,877     3,153,719     -1.5%
M4     2,397,544     2,380,652     -0.7%
M5     2,345,440     2,280,249     -2.8%
M6     1,778,644     1,769,859     -0.5%
M7     1,600,547     1,334,859     -16.6%
=====  ============  ============  ========

Both converged without overflow after eight extra iterations. The usage of
the new grid's run was M2 37.65%, M4 30.19%, M5 9.99%, M6 19.40% and M7
0.29% (37.86%, 30.69%, 9.15%, 18.20% and 0.23% on the old grid).

The flow was then taken through the tree, repair and its own global route
(``make -f mk/flow.mk LEVEL=rpc_top FLOW_THREADS=3 LEVEL_VIEWS= groute``),
which also assigns a tenth of the nets to layers by resistance. It
converged without overflow after ten extra iterations, against nine in run
top-7c. Its usage is compared in the following table.

=====  ===========  ===========
Layer  Run top-7c   Run top-8g
=====  ===========  ===========
M2     39.17%       38.45%
M3     13.94%       13.51%
M4     29.02%       28.77%
M5     7.90%        8.71%
M6     22.42%       23.44%
M7     2.04%        2.92%
=====  ===========  ===========

The stage ended with setup -123.7 ps (TNS -1,221.5 ps) and hold +12.4 ps
on the flow's own estimate, against -74.4 ps (TNS -786.2 ps) and +10.8 ps
in run top-7c, with 32,840 cells. The worst endpoint is ``m_axi_arvalid``
in both. The placement is a new run (setup -1.5 ps at placement, against
-0.9 ps), and the cause of the difference was not looked into.

7 Banks' current and the tool
=============================

The banks set the VSS and VDD_BANK drop. On the new grid the worst pins of
both rails are bank terminals (8.1 mV and 9.7 mV), while the top's own
cells reach 3.3 mV on VDD and 2.0 mV on VSS. Of the bank's 44.8 mW, its
macros draw 38.25 mW (run bank-10).

The tool's way of taking a bank's current (section 3) makes the banks'
figures higher than the layout's. With each bank's 64 mA spread evenly
over the nodes of its own M6 pins instead, the same networks give the
following VDD_BANK drop at the banks' pins.

============================  ==============  ==============
Grid                          One terminal    Spread
============================  ==============  ==============
Run top-7c                    3.18%           1.29%
Without the second M7 set     1.67%           0.44%
Run top-8g                    1.38%           0.35%
============================  ==============  ==============

The second set of M7 straps serves mainly the tool's line of terminals,
and costs 16.6% of M7's resources (section 6). With it, every rail meets
the top's share as sign-off measures it, so no pending row is needed, and a
``tool:`` row would not be right. Without it, VDD_BANK read 1.67% against
1.6%, although the layout's own distribution gave 0.44%.

8 Not done
==========

The kit's whole DRC deck was not run on the new grid. Its rules for M5 to
M9 and their vias were run on a GDS of the placed grid alone (no cells, no
bank layout), and on the grid of run top-7c in the same way. Both runs
report only the rules that want a via exactly as wide as its wire (V4.M5,
V5.M6, V6.M7 and V7.M8 AUX.2) inside the via cells, 283 items on the new
grid and 179 on the old, whose whole DRC in sign-off run ``top.7c`` passed.
No spacing, width or enclosure rule reported anything. The new grid has
M6 to M7 vias of one to six cut columns where an M7 strap crosses the end
of a spine M6 strap at a bank's side, which the old grid did not have.

No detailed route or final sign-off run of the top was made on the new
grid, so its ``ir`` figure rests on the cells and wires of run top-7c. The
VDD_BANK map is not given, because the tool reports one point for each
bank.
