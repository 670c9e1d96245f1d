.. ===========================================================================
.. floorplan.rst : floorplan, power grid and clocking of both levels
.. ===========================================================================

=============================
Ancud-RPC Floorplan and Clock
=============================

1 Bank
======

1.1 Outline
-----------

The bank is sized from its own synthesized netlist. The synthesized cells and
the twelve macros fill 53% of the core, and the core is 1.15:1 (width to
height), so the bank stays near square however the cell count moves. The
outline for the current RTL (``STAGING_LINES`` = 1) is derived in the
following table.

==========================  ==============  =====================================
Item                        Value           Derivation
==========================  ==============  =====================================
Macro area                  7,374 um2       4 x 1,404.5 data, 4 x 351.1 check,
                                            4 x 87.8 tag
Cell area                   2,951 um2       21,300 cells from synthesis
Core area                   19,473 um2      (7,374 + 2,951) / 0.53
Core                        149.6 x 130.1   height / width = 0.87
Die                         151.8 x 132.3   1.08 um margin, four rows
==========================  ==============  =====================================

The bank of runs bank-8 and later is 152.024 x 132.542 um
(20,149.6 um\ :sup:`2`), and the locked limits hold its die area as a goal of
at most 20,150 um\ :sup:`2`.

Scan replacement adds 0.073 um2 to each of the 4,439 flops and the taps add
about 50 um2, so placement starts from about 56% of the core. Port buffers and
timing repair add a few points more.

1.2 Macros
----------

The macros line the south edge, away from the spine. Their pins are all on
one side (west in R0), so each way's data and check macros face one logic
channel, the west one in MY and the east one in R0. The columns from west to
east are listed in the following table.

======  =====================  ===========  ====================================
Column  Macros                 Orientation  Pins face
======  =====================  ===========  ====================================
1       data 0                 MY           channel 0
2       check 0 over check 1   R0, MY       channel 0, channel 1
3       data 1, data 2         R0, MY       channel 1, channel 2
4       check 2 over check 3   R0, MY       channel 2, channel 3
5       data 3                 R0           channel 3
======  =====================  ===========  ====================================

The four channels share what the macros leave of the core width:
(149.6 - 4 x 16.72 - 2 x 8.36) / 4 = 16.5 um each, which keeps rows of more
than 14 um between the macro halos, long enough to get their own taps.
Macro origins sit on a 2.16 um vertical grid, the common multiple of the row
height (0.27 um) and the M4 pitch (0.048 um), so the macros' M4 pins are on
track and no row is cut part way. The data macros end 86.2 um above the die
edge, which leaves a logic band of 45 um under the pins.

The two check macros of a column stand 1.2 um apart, the next step of that
grid. Their lowest pins are 48 nm from the macro edge, and M4 needs 72 nm
from the wide blockage of the macro below, so abutted macros left two
spacing errors that the router could not remove (run bank-6).

A data macro's read pins (``rd_out``) lie in its lower 37 um and its
address, enable and clock pins at its top, so the read data climbs 50 to
125 um through the channels to the syndrome logic and the output registers.
The channels are 16.5 um wide and hold little logic, so those nets are long
and need the upper layers (M5 and M6 have 19 and 12 ohm/um, M3 36). The
flow routes the tenth of the nets with the least slack by resistance for
that reason.

The tag macros sit in that band, 6.5 um or more below the pin edge, because
stage TD starts there. Each one's pins face the middle of its way's channel,
so the compare of way w and the enable of its data and check macros share
one column. Every macro has a 1.08 um keep-out in which the rows are cut.

1.3 Pins
--------

All 758 signal pins are on the north edge, which faces the spine, on M5 at
about four tracks a pin. They are grouped from west to east as listed below,
because the arbiter and the response registers are in the top's west strip and
the AXI4 master is in its east strip.

=====  ======================================  ==============================
Order  Ports                                   Other end in the top
=====  ======================================  ==============================
1      ``req_*``, ``slot_grant*``              request bus, arbiter
2      ``rsp_*``, ``slot_*``                   clamps, response OR, arbiter
3      ``ctl_*``, ``sts_*``                    sequencer, hint queue
4      ``clk``, ``rst_n``, ``scan_*``          column clock tap, sequencer
5      ``miss_*``, ``wb_*``, ``fill_*``        AXI4 master
=====  ======================================  ==============================

1.4 Power grid
--------------

The bank's cells and macros are on VDD_BANK and VSS. The grid is listed in the
following table. Its M6 straps are the bank's supply pins, which the top joins
from M7. The macros' supply pins are M4 bars across each macro, reached from
the M5 straps that cross them.

=====  ==========  ========  ==============================================
Layer  Width (um)  Pitch     Use
=====  ==========  ========  ==============================================
M1     0.018       rows      cell rails
M2     0.018       rows      cell rails, joined to M1
M5     0.12        5.4 um    vertical straps, joined to M2 and the macros,
                             and a pair at a row end east of a macro where
                             the next strap lies over 2 um away
M5     0.12        1.08 um   vertical straps over each tag macro, joined to
                             its bars and to M6
M6     0.288       2.7 um    horizontal straps and supply pins
=====  ==========  ========  ==============================================

Taps are 25 um apart in every row, inside the kit's 30 um rule.

The bank's share of the static drop is 0.8% of 0.7 V, 5.6 mV on each rail,
counted from the M6 pins where the top's M7 straps join them. Sign-off feeds
each rail at those crossings, one M7 strap of each rail every 12.5 um, which
``make -f mk/flow.mk LEVEL=rpc_bank feeds`` lists for the configuration.
The fakeram views give each macro about 3.0 mW at the workload, whatever its
size, so a tag macro (88 um2) draws sixteen times the current density of a
data macro (1,400 um2), and the drop peaks there. With the M5 straps at the
core pitch and M6 at 5.4 um, 1.6% was measured at the tag macros. Most of it
was along M6, because the top feeds only the M6 straps, and the rest in the
few M5 straps that cross a tag macro's bars. The tag straps and the M6 pitch
of 2.7 um are sized for that. The tag grid keeps to the macro's outline,
because with the halo added pdngen stopped the core straps below the last
row under each tag macro, and the top rail of that row had no via to M5.
These figures rest on the fakeram views' power, which is not the
specification's estimate, and are estimates.

Rows are cut one halo around each data and check macro, so the rail of a
row beside a macro is fed from one side only, and its end lies up to one
M5 pitch from the next strap of its net. A clock leaf buffer at such a row
end east of way 2's data macro, 4.4 um from its strap, set the worst
VDD_BANK drop: 5.45 mV in run bank-10 and 5.69 mV in a rebuild (0.78% and
0.81%). A strap pair of each net now stands at every row end east of a
data or check macro whose next strap lies over 2 um away, which puts two
pairs beside data macros 0 and 2. The macros' pins are all on their west
edges, where the straps keep their place: straps every 4.32 um, or the
whole set moved to within 0.3 to 1.5 um of those edges, read 11 to 16 ps
worse setup at global route (Clean-Build Runs, section 3).

2 Top
=====

2.1 Outline
-----------

The top is sized from the bank's outline and from the horizontal wiring of
the spine. Its width and height are derived in the following table for the
final bank of 152.024 x 132.542 um.

==============  =========  =================================================
Item            Size (um)  Derivation
==============  =========  =================================================
West strip      25         port registers, arbiter, response registers
Banks           608.1      4 x 152.024
Channels        30         3 x 10
East strip      45         AXI4 master, 374 pins on its edge
Width           708.1      25 + 608.1 + 30 + 45
Spine           80         about 2,900 wires over bank columns 1 and 2
Height          350.1      2 x 132.542 + 80 + 2 x 2.5 margin
==============  =========  =================================================

The spine is sized by the busiest stretch of it, over bank columns 1 and 2.
There it carries the four request buses east, the four response buses west,
the write-back data of the banks to the west on their way to the AXI4
master and the fill data broadcast to every bank, about 2,900 wires. M2, M4
and M6 give 25.9, 20.8 and 15.6 horizontal tracks per um, 62.4 in all. The
global route holds a fifth of them back (section 2.5), which leaves 49.9
tracks per um, so the wires alone fill 58 um of spine. The spine must be
taller than that, because the rows under the buses take M2 for the cells'
own pins, and the detailed router needs free tracks to move wires around
those pins. At 80 um the spine has 3,990 free tracks for the 2,900 wires
(73%). The plan's 55 um spine was sized for 1,700 wires at 35 tracks per um,
before the write-back and fill buses were counted. Its global route
converged only with no track held back, and the detailed router left 72,227
violations after its first iteration.

Bank origins are snapped down to their grid (section 2.2), so the channels
come out at 9.9 um, the strips at 24.6 um (west) and 45.5 um (east), and the
spine at 79.7 um. The die is 708.096 x 350.084 um (247,893.1 um\ :sup:`2`),
and the locked limits hold it as a goal of at most 247,900 um\ :sup:`2`.

The outline is 2.02:1. It is the one outline target that is not at its
figure, since the specification asks for a rectangle near 2.2:1, which the
plan's 700 x 320 um met with a 55 um spine. The spine is 25 um taller for the
wiring derived above. On the 54 um spine of run top-5 the global route
converged only with no track held back, and the detailed router was left
with 72,227 violations after its first iteration (Run top-5: Clock Tree,
Repair and Global Route, sections 4 and 5). A narrower top would need a
spine that carries fewer wires, for example the write-back data of each bank
column merged on the spine as the response buses are, which is a change of
the RTL after its freeze.

2.2 Banks
---------

Banks 0 to 3 form the lower row, west to east, placed R0 with their pins on
the north edge. Banks 4 to 7 form the upper row, mirrored (MX) so that their
pins face south onto the spine. Column c holds banks c and c + 4, which share
the column's clock tap, clamps and response OR stage. Bank origins sit on a
0.432 um grid, the common multiple of the site width and the M5 pitch, so the
bank pins stay on the top's M5 tracks in both orientations.

The placer is left free to place the port, arbiter and AXI4 logic between
the banks' pins and the edge pins. Only the gates of the five AXI4 valid and
ready outputs, the synchronizer that clears them and its test mode
multiplexer are fixed before placement, beside their pins, so that the reset
reaches those pins through a few cells.

2.3 Pins
--------

The pins of the top are placed by interface, as listed in the following table.

=====  ======================================================  =========
Edge   Ports, south to north or west to east                   Layer
=====  ======================================================  =========
West   write data of ``sh0_`` and ``sh1_``; response of        M4
       ``sh0_`` and ``sh1_``; the other pins of all four
       ports and ``hint_``; response of ``tr0_`` and
       ``tr1_``; write data of ``tr0_`` and ``tr1_``
East   read data and response; read address and ID; the ten    M4
       valid and ready pins; write response ID; write address
       and ID; write data
North  ``ring_``, ``pwr_``, over the channel between banks 4    M5
       and 5
South  ``clk``, ``rst_n``, ``test_mode``, ``scan_en``,         M5
       ``scan_in``, ``scan_out``, over the west strip
=====  ======================================================  =========

Both side edges are packed about the middle of the spine (175.4 um), so that
no pin lies more than 93 um from it. The 1,292 west pins stand at three M4
tracks a pin over 186 um, and the 374 east pins at five tracks a pin over
90 um. The request, address, ID and hint pins sit level with the spine, where
the arbiter is, and the response pins next to them, because the response
registers also take the spine's response buses. The south pins stay over the
west strip, because the banks leave no rows near that edge for port buffers.
``clk`` is the first pin of the south edge, at the southwest corner. The 99
north pins stand over the channel between banks 4 and 5 (x from 169.6 to
193.6 um, 5.1 M5 tracks a pin), whose rows take their buffers and which
leads straight down to the spine, where the ring node and the sequencer are
placed. Over the west strip, where they stood until run top-9e, their nets
ran 155 um east along the north margin on M2, the one free layer there with
the bank's abstract blocking M1 to M6, with no row for a repeater over bank
4; eight of that run's 16 pins over the slew limit were on them (Runs
top-9: Closure of the Top, section 9).

2.4 Power grid
--------------

The top's cells are on VDD, the banks on VDD_BANK, and both share VSS. M5 and
M6 feed the strips and the spine and stop at the banks, whose abstracts block
M1 to M6. M7 to M9 carry all three nets across the die, and the M7 straps over
each bank join its M6 supply pins. The grid is listed in the following table.

=====  ==========  ===============  ==============================================
Layer  Width (um)  Pitch            Nets
=====  ==========  ===============  ==============================================
M1     0.018       rows             VDD, VSS rails
M2     0.018       rows             VDD, VSS rails
M5     0.12        5.4 um           VDD, VSS
M6     0.288       10.8 um          VDD, VSS
M7     0.544       12.5 um, twice   VDD, VSS, VDD_BANK, in two sets 6.25 um apart
M8     1.92        10 um            VDD, VSS, VDD_BANK
M9     1.92        10 um            VDD, VSS, VDD_BANK, top pins
=====  ==========  ===============  ==============================================

M8 and M9 carry no signal, so their straps are as wide as the deck allows
(2 um) less a margin. M5 is twice as dense as M6 because the spine's
horizontal buses use M6. The first M7 set is the one from which the bank's
own sign-off is fed, and the second set halves the distance from a bank's
M6 pins to an M7 strap. The bank grid has no halo: with a halo of 1.08 um
the M5 straps stopped short of the row next to each bank, whose rail then
had no via to M5 over the whole bank width. That defect set the drop of
VDD and VSS in run top-7c (Run top-8g: Supply Grid of the Top).

The kit's default via arrays between M6 and M7 and between M8 and M9 break
the deck's cut spacing, so those connections use cut pitches of 0.078 and
0.114 um (46 and 74 nm between cuts, against the deck's 45 nm for V6).

Each rail has its own bumps at 50 um pitch over the outline, 98 a rail. The
rails' bump grids are offset from each other by half a pitch. A bump's 16 um
pad covers every strap of its rail that runs under it, so sign-off feeds
each of those straps at points 4 um apart under the pad rather than one
strap at one point. ``make -f mk/flow.mk LEVEL=rpc_top bumps``
(``flow/bumps.py``) lists the points for the configuration.

2.5 Routing
-----------

Signals and clocks are routed on M2 to M7, and M8 and M9 carry only the
supply grid. The banks block M1 to M6, so only M7 crosses them, and every
horizontal bus runs in the spine on M2, M4 and M6. The global route holds a
fifth of every layer's tracks back, so that the detailed router finds room
beside the cells' pins. The global route of the current tree uses its layers
as listed in the following table, counted over the whole die.

=====  ===========  ======================================
Layer  Direction    Tracks used
=====  ===========  ======================================
M2     horizontal   38.6%
M3     vertical     14.3%
M4     horizontal   32.2%
M5     vertical     10.2%
M6     horizontal   20.0%
M7     vertical     0.2%
=====  ===========  ======================================

On this outline the detailed router removed all but 32 of its markers in
twenty iterations. Those left are mostly Rect Only markers on M2, M4 and M5,
where the clock trunk's double-width wires end on vias of the normal width
(Run top-6 record, section 4).

3 Clocking
==========

``clk`` enters at the southwest corner. It runs up the west strip to the
spine's middle line, east to the middle of the four bank columns, and
splits there twice to one node a column, so that every column node is the
same length of wire from the pin. Each node feeds the clock gates of its
two banks and the taps of its column's top logic, and the outer nodes also
feed the west and east strips. Each bank's clock passes a clock gate
(``rpc_clock_gate``) in the top's RTL at the bank's clock pin, which is in
the middle of the bank's pin edge.

The trunk is 175 um up the west strip and 582 um along the spine from the
entry to each column node, 767 um of wire, and the bank clock pins are
40 um further. The plan's estimate for 765 um on the kit's SS tables was
362 ps for a trunk of SLVT buffers and 418 ps for LVT, so the trunk is SLVT,
under a rule of double width and spacing. Of the 595 ps insertion limit,
380 ps are for the trunk to the bank's clock pin and 190 ps for the tree
inside the bank. Inside the bank, yosys inserts one clock gate (ICG with
test enable) for each group of four or more flops with a common enable, and
the scan stage joins every test enable to ``scan_en``.

Until the tree is built, clocks are ideal and placed timing carries the
28 ps setup uncertainty and the 5% derates.

3.1 Bank tree
-------------

Inside the bank the clock pin feeds two root buffers placed at the pin, an
SLVT buffer tree to the 112 clock gates (ICGx2 SLVT) and to the registers
that no gate serves, and a tree below each gate. The SRAM clock pins are not
left to the tree builder, which would clock them well ahead of the
registers. Each SRAM gets its own copy of the nearest ungated leaf buffer,
fed from that leaf's input, so it is clocked with its neighbouring
registers. The steps and settings are described in the flow document.

The bank's insertion delay is counted from the arrival at the loads of its
clock pin, because the driving cell of the SDC stands in for the top's trunk.
The routed tree, with extracted parasitics, is compared with the budget in
the following table (run bank-7).

==========================  ==========  ==========  ==========
Figure                      SS          TT          FF
==========================  ==========  ==========  ==========
Mean register latency       172.5 ps    134.9 ps    115.6 ps
Latest register             202.9 ps    157.1 ps    133.5 ps
Register skew               51.8 ps     39.6 ps     33.4 ps
Macro clock pins            179 to 212  138 to 169  118 to 149
Budget of the plan          190 ps
==========================  ==========  ==========  ==========

The mean meets the 190 ps budget at SS. The latest register is 13 ps past it,
so the top's balance must carry the bank's own skew of 52 ps. No register or
macro clock pin is over 60 ps of slew at any corner.

3.2 Top tree
------------

The top's tree is built in two parts, whose steps and settings are described
in the flow document. A script builds the trunk and the taps, and the tree
builder builds only the trees below the taps. Every sink of the top's clock
belongs to one of six regions: the west strip, the four columns and the
east strip. Each region has one tap for its clock gates and one for its
other registers. The port request registers sit partly in the west strip
and partly in the spine, up to 170 um apart behind one gate, so such a gate
is copied for each group of its registers that spans 50 um at most. A
gate with 48 registers or fewer drives them itself, without the builder's
buffers, so that its clock pin comes later for its enable, which a request
pin sets in stage A.

The banks set the target. Their clock pins are reached after 346 to 352 ps
at SS, within the plan's 380 ps, and their registers follow at the bank's own 145 to 208 ps (its slow
view's shortest and longest clock tree path). Every other branch is
delayed to the latest branch's mean, 529.5 ps at SS, by delay buffers in
front of its gate or tap. The earliest branch needed 147 ps of them, and
the tree has 283 (214 BUFx4 LVT and 69 BUFx2 SLVT).

The tree before routing is given in the following table, from
``reports/cts_clocks_*`` of the tree stage, with placement parasitics and
the clock wires estimated as M5. Latencies count from the clock port.

==========================  ==============  ==============  ==============
Figure                      SS              TT              FF
==========================  ==============  ==============  ==============
Top registers, mean         530.1 ps        418.1 ps        357.4 ps
Top registers, range        518.6 to 548.4  409.2 to 431.7  346.7 to 369.4
Top register skew           29.7 ps         22.5 ps         22.7 ps
Worst slew of a tree pin    58.3 ps         53.6 ps         52.4 ps
Tree pins over 60 ps        0 of 3,539      0 of 3,539      0 of 3,539
==========================  ==============  ==============  ==============

Both levels timed flat (``flat-timing-placed`` on the repaired database,
with the routed bank's netlist and SPEF) give the figures in the following
table. The top's wires are estimated from placement, so these are
estimates. The flat script estimates the top's clock wires at the
platform's 51 ohm/um, nearly three times M5's. The M5 columns come from the
same sessions on a SPEF written with the flow's estimate instead, and the
last column from one that a global route of the database gave, which put
the trunk on M4 and M5. With M5 and with the global route both limits are
met. With 51 ohm/um the skew is met and the insertion delay is not.

==================  ==============  ==============  ==============  ==============  ================
Figure              SS, M5          FF, M5          SS, 51 ohm/um   FF, 51 ohm/um   SS, global route
==================  ==============  ==============  ==============  ==============  ================
Insertion delay     560.2 ps        387.4 ps        633.4 ps        466.3 ps        580.3 ps
Skew                59.6 ps         42.2 ps         63.1 ps         46.6 ps         59.7 ps
Top registers       516.0 to 546.8  346.2 to 367.8  588.6 to 633.4  419.7 to 466.3  538.7 to 570.1
Bank sinks          500.6 to 560.2  345.2 to 387.4  570.4 to 628.9  420.3 to 463.2  520.6 to 580.3
Bank clock pins     343.9 to 350.2  238.0 to 241.5  413.6 to 418.9  313.1 to 317.3  363.7 to 370.1
==================  ==============  ==============  ==============  ==============  ================

