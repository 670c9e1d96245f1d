.. ===========================================================================
.. clean_build.rst : make signoff from a clean checkout
.. ===========================================================================

====================================================
Clean-Build Runs: make signoff from a Clean Checkout
====================================================

1 What ran
==========

Each run is ``make signoff`` in a clean clone of main whose ``build`` folder
is a link to an empty folder under ``/var/cache``, so every stage of both
levels runs from synthesis. The run's own steps are given in Ancud-RPC
Flow, section 9: the bank to GDS and its views at four threads, then the
top to GDS at twelve threads beside the bank's sign-off run, then the own
checks, flat timing and the top's sign-off run, both sign-off runs with
``--release -j 6``, and the hand-off. Runs clean-2 to clean-6 are the
same command started again in the same clone after ``git pull``, so make
kept every stage whose stamp still matched.

=========  =======  ===================================  ==========================================
Run        Commit   Time                                 End
=========  =======  ===================================  ==========================================
clean-1    26a9de3  18:08 to 19:40, 1 h 31 min           stopped by hand once the bank had reached
                                                         GDS, so that its views would carry the
                                                         derates
clean-2    1a3dc11  19:40 to 19:55, 15 min               bank's sign-off run ``SIGNOFF FAIL`` on
                                                         ``ir``; stopped by hand with the top in
                                                         its clock tree stage
clean-3    2a4a0e9  19:55 to 21:29, 1 h 34 min           bank's eco stage aborted in OpenSTA;
           deb45f6  21:37 to 21:43, 6 min                the eco again: setup -8.4 ps, stopped
                                                         by hand
clean-4    1deb601  21:43 to 22:02, 19 min               stopped by hand in the bank's global
                                                         route, so that the views would take the
                                                         measured clock transitions
clean-5    b4f9c90  22:02 to 22:21, 19 min               bank's global route -17.5 ps, stopped by
                                                         hand
clean-6    6b522d1  22:21 to 23:45                       see section 5; stopped with the session
clean-7    10f8306  23:58 to 02:31, 2 h 33 min           bank signed off (section 7); the top
                                                         stopped by hand in its detailed route
                                                         for a flow change (section 8)
clean-8    fd54dcd  02:31 to about 03:40                 the top's detailed route ended by the
                                                         session's stop (section 9)
clean-9    929745f  from 03:30, next session             on a new machine with an empty cache:
                                                         every stage from synthesis (section 10)
clean-10   14a4639  19:33 to 21:10, 1 h 37 min           again on a new machine with an empty
                                                         cache: the bank to GDS and its sign-off
                                                         run, SIGNOFF PASS (section 11)
           eb1c362  from 20:29                           the top of the mended ring command
                                                         registers, in its detailed route when
                                                         the session ended (section 11)
clean-11   64ca7c8  02:54 to its end                     the top's eco stage and make signoff to
                                                         its end in run clean-10's clone: top
                                                         SIGNOFF FAIL, bank PASS (section 12)
clean-12   47ad5be  15:00 to 16:35, 1 h 35 min           on a new machine with an empty cache:
                                                         the bank to GDS and its sign-off run,
                                                         SIGNOFF PASS (section 13)
           97623fe  from 16:25                           the top with the new select copies, its
                                                         eco with bounded skew (section 13)
=========  =======  ===================================  ==========================================

2 Runs clean-1 and clean-2
==========================

Run clean-1 rebuilt the bank. Its stamps and outputs up to global
placement were equal, byte for byte, to those of run bank-10, which had
been made before the stamps also hashed the block's views. From detailed
placement on the databases differ. The detailed placement's log differs in
one line only::

    [INFO DPL-0020] Mirrored 8349 instances      (run bank-10)
    [INFO DPL-0020] Mirrored 8351 instances      (run clean-1)

The placer's mirroring step therefore does not always repeat at the same
thread count and inputs, although run bank-10r had repeated run bank-10
exactly. The cause was not traced.

Run clean-2 kept the bank's stages and wrote its views with the derates
(Runs top-9: Closure of the Top, section 27). The bank's sign-off run
passed 28 checks and failed on ``ir``::

    FAIL  ir           1 of 2 items passed, 451 s
            fail drop/VDD_BANK: 0.81257 % (at most 0.8), 5.69 mV at clkbuf_leaf_26_clk (94.338, 73.17)

3 The bank's drop
=================

The worst drop of run bank-10 lay at the same cell, 5.45 mV (0.78%). The
average drop over the bank is 0.18 mV, and only 23 points lie over 4 mV,
all between x = 66.7 and 95.7 um and y = 73.2 and 120.2 um. The cell is a
clock leaf buffer at the west end of a row that starts at x = 93.7 um,
beside the halo of way 2's data macro (x = 75.9 to 92.6 um), so its rail
is fed from the east only. The VDD_BANK strap at x = 93.4 um lies in the
halo, where no rail reaches it, and the next one stands at 98.8 um, 4.4 um
from the cell.

Run clean-3 set the M5 straps every 4.32 um in place of 5.4 um. Its
bank's eco stage aborted in ``get_property`` on a path end, once a
threshold swap had left the search's path ends behind. The step now names
its endpoints before it swaps (commit deb45f6), and the eco then ran to
its end. The denser straps cost setup from the repair stage on, as given
in the following table (the flow's own reports, func, SS), and run clean-3
was stopped.

=============================================  ==============  ==============
Figure                                         Run clean-1     Run clean-3
                                               (5.4 um)        (4.32 um)
=============================================  ==============  ==============
Setup after the tree's repair                  -10.1 ps        -22.1 ps
Setup after global route                       -1.3 ps         -12.0 ps
Setup routed, before the eco                   -13.8 ps        -27.0 ps
Setup after the eco                            +0.9 ps         -8.4 ps
=============================================  ==============  ==============

Runs clean-4 and clean-5 kept the straps every 5.4 um and moved their
offset from 0.3 to 1.87 um (commit 1deb601), the offset at which every row
end beside a data or check macro lies within 3.3 um of a strap of each
net, against up to 5.4 um before. It also put straps within 0.3 to 1.5 um
of the macros' west edges, where all their pins lie (no nearer than
1.9 um before). Global route then read -17.5 ps after its repairs against
-1.3 ps in run clean-1, and its repair started at
``g_way[2].u_data.u_macro/wd_in[114]`` (-37.4 ps), a write data pin of way
2's data macro. Run clean-5 was stopped.

Run clean-6 keeps the straps at 0.3 um and adds a strap pair of each net
at every row end east of a data or check macro whose next strap lies over
2 um away (``PDN_ROW_END_REACH``, commit 6b522d1). Its power stage put two
pairs, at x = 18.98 and 19.17 um beside way 0's data macro and at 93.82
and 94.02 um beside way 2's, the row end of the worst cell, and left the
rest of the grid and the count of pdngen's warnings (109, all PDN-0110 at
the macros' M4 bars) as before.

4 The top on the derated views
==============================

A probe (``make -f mk/flow.mk LEVEL=rpc_top groute`` at eight threads,
commit 1a3dc11, in a clone of its own) took run clean-2's databases on from the top's clock tree
to global route, on clean-2's bank with the derated views. Its figures
against run top-9i's at the same stages, on the views before the
derates, are given in the following table (the flow's own reports, func,
SS).

=============================================  ==============  ==============
Figure                                         Run top-9i      Probe
=============================================  ==============  ==============
Cells after the tree's repair                  33,101          33,029
Hold buffers of that repair                    2,616           2,514
Global route, after its repairs                -110.3 ps       -106.4 ps
TNS, same report                               -911.5 ps       -1,906.9 ps
Cells after global route                       33,788          33,870
=============================================  ==============  ==============

The worst path at global route is a port path in both runs
(``m_axi_arvalid`` and ``u_bank3/scan_in[1]``), which the eco stage takes
on. The TNS doubled, since the derated views show the paths into the
banks as flat timing does. The probe's 33,870 cells leave 130 under the
ceiling of 34,000 before the detailed route and the eco stage, which
added 184 cells in run top-9l.

5 Run clean-6
=============

Run clean-6's bank repeats run clean-1's figures up to the tree's repair
and parts at global route, where the two strap pairs take M5 tracks. The
flow's own reports (func, SS) are given in the following table.

=============================================  ==============  ==============  ==============
Figure                                         Run clean-1     Runs clean-4,   Run clean-6
                                                               clean-5
=============================================  ==============  ==============  ==============
Setup after the tree's repair                  -10.1 ps        -16.9 ps        -10.1 ps
Setup after global route                       -1.3 ps         -17.5 ps        -5.8 ps
TNS after global route                         -1.3 ps         -61.3 ps        -5.8 ps
=============================================  ==============  ==============  ==============

At 23:41 the bank's detailed route had ended its first optimization
iteration with 1,493 violations, where the run was stopped with the rest
of the work. Its stages up to global route are kept in its build folder
by their stamps, and ``make signoff`` in the same clone takes it on from
the detailed route. Not yet run on the current commit: the bank's eco,
views and release-bar sign-off run, the whole top, the own checks, flat
timing, the top's release-bar sign-off run and the hand-off.

6 The Placement's Mirroring Step (probe h_dpl)
==============================================

Runs bank-10 and bank-10r mirrored 8,349 cells in the placement stage and
run clean-1 mirrored 8,351 on an equal global placement database, so the
placement stage was run again on run clean-6's global placement database
in a scratch clone of commit 10f8306 (probe h_dpl, ``make -f mk/flow.mk
LEVEL=rpc_bank FLOW_THREADS=4 place``), each time with its output removed.
The variable ``PAD_PROBE`` only lengthens the process environment; no
script reads it.

==================================================  =========  ==============
Run of the stage                                    Mirrored   Database
==================================================  =========  ==============
Three runs, environment of make unchanged           8,351      equal, a5d8db8e
``flow/asap7.mk`` of commit da37c25 (18 lines       8,350      937e3d4f
fewer settings exported)
``PAD_PROBE`` of 200 characters                     8,351      90a31e8c
``PAD_PROBE`` of 400 characters                     8,351      a5d8db8e
==================================================  =========  ==============

A copy of ``flow/place.tcl`` that writes the database after
``repair_design``, after ``repair_timing`` and after
``detailed_placement`` was run with ``PAD_PROBE`` of 1 and of 201
characters. The three intermediate databases of the two runs are equal
byte for byte, and the stage's outputs differ (0c2d4105 and 6e5f9992).
The part is therefore ``optimize_mirroring``, the only command between
the last equal database and the output besides ``check_placement``. Its
result depends on the process's memory layout, which the environment's
length shifts, and not only on its inputs and thread count: at the same
environment it repeats exactly. A scratch session that read the placed
database and ran only ``detailed_placement`` and ``optimize_mirroring``
gave the same result under five environment lengths, so the order that
changes comes from the objects that the stage made before, not from the
database as read. OpenROAD's pull request 10573 ("dpl: make
optimize_mirroring deterministic") names the same step; whether the
installed build (26Q2) carries it was not read.

A rebuild therefore repeats a layout byte for byte only in the same
clone with the same environment, as in runs bank-10 and bank-10r; a
clone at another path, or a change to the exported settings of
``flow/asap7.mk``, may mirror other cells and part from there, as run
clean-1 did. No flow change was made while run clean-6 builds: leaving
the step out, or ordering its input, changes every stamp from the
placement stage on at both levels.

7 Run clean-7: the Bank Signed Off
==================================

Run clean-7 is ``make signoff`` in run clean-6's clone after ``git pull``
to commit 10f8306, whose flow equals commit 6b522d1's (later commits
changed records and documents). Make kept the bank's stages up to global
route by their stamps and began at the detailed route (23:58). The
detailed route ended at 01:07 with no violation and no antenna
violation, four threads, beside probe runs of eight threads. The eco
stage read +0.2 ps of setup and +8.0 ps of hold at SS in its own report,
and the bank reached GDS at 01:11 and its three views at 01:13 (1,436
constraints as tables over six input transitions, all of them derated).
The top's flow and the bank's sign-off run then started side by side.

The bank's sign-off run (``signoff run signoff/rpc_bank.toml --release
-j 6``, ``build/signoff/rpc_bank`` of the clone) ended at 01:22::

    SIGNOFF PASS rpc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``record`` check compared 20 figures with ``runs/signoff.csv`` and
passed. The main figures against run bank-10's are given in the following
table (sign-off's own figures).

=============================================  ==============  ==============
Figure                                         Run bank-10     Run clean-7
=============================================  ==============  ==============
Verdict                                        PASS            PASS, release
                                                               bars
Setup WNS, func, SS                            +2.3 ps         +0.5 ps
Hold WNS, FF                                   +7.8 ps         +8.0 ps
Drop, VDD_BANK                                 0.78%           0.60%
Drop, VSS                                      0.69%           0.63%
Worst signal slew, SS                          0.260 ns        0.250 ns
Clock-pin slew, TT                             not read        26.3 ps
Port register skew, SS                         36.9 ps         34.0 ps
Clock insertion, mean SS                       198.1 ps        197.9 ps
Power at the workload                          44.8 mW         44.8 mW
Placed cells                                   28,870          28,893
Utilization                                    60.0%           60.0%
Wire length                                    272,593 um      272,595 um
Router and DRC violations                      0, 0            0, 0
=============================================  ==============  ==============

The worst setup path runs from the input ``slot_grant`` to
``g_encode[2].u_encode.data[19]/D`` (+0.47 ps), a port path whose budget
is the specification's. The worst drop on both rails now lies at the
clock buffer ``clkbuf_2_2_0_clk_regs`` at (67.3, 120.2) um, in the upper
logic field, and no longer at the row end beside data macro 2, where the
two strap pairs took it from 0.81% (run clean-2) to under 0.6%. The drop
maps are ``runs/clean7_bank_ir_vdd_bank.png`` and
``runs/clean7_bank_ir_vss.png`` (blue no drop to red 0.8%), and the
layout ``runs/clean7_bank_final.png``.

The bank's setup slack of +0.5 ps is thinner than run bank-10's +2.3 ps.
It is a sign-off pass, and the top reads the bank through its views.

8 The Top of Run clean-7, and the Cell Ceiling
==============================================

The top of run clean-7 started at 01:13 at twelve threads and reached
global route at 02:16. On the derated views of the new bank it read much
better at global route than probe top-10p on run clean-2's bank, but it
held 26 cells over the top's ceiling of 34,000 before its detailed route
and its eco stage, which added 184 cells in run top-9l. The flow's own
reports (func, SS, and hold at FF) are given in the following table.

=============================================  ==============  ==============
Figure                                         Probe top-10p   Run clean-7
=============================================  ==============  ==============
After the tree's repair, setup / hold          -275.4 / +13.5  -284.1 / +13.1
Global route, setup                            -106.4 ps       -56.8 ps
Global route, TNS                              -1,906.9 ps     -612.1 ps
Global route, hold                             +14.7 ps        +8.1 ps
Cells at global route                          33,870          34,026
=============================================  ==============  ==============

Of run clean-7's 34,026 cells, 2,705 are hold cells after the tree's
repair (2,527 in the functional session, 178 on the shift SDC) and 81
more came at global route. A session on its tree database read the hold
slack of every register data input before repair (probe h_rep, a Tcl
session with the flow's own setup, four threads): 1,122 scan
inputs and 1,368 other data inputs read under the repair margin of 15 ps,
but only 133 and 1,120 under 0 ps. The SDC's hold uncertainty of 8 ps is
in every check already, and the eco stage repairs hold again on the
routed extraction with its own margin of 10 ps, so a margin of 15 ps
before routing put delay cells on inputs that the eco stage judges again
on routed wires; how many of them routing would have left above 10 ps
was not measured. The repair stage of the same tree database at a margin of
8 ps (probe h_rep, four threads) inserted 2,217 functional and 150 shift
hold cells against 2,527 and 178, 338 fewer, at the same setup
(-284.1 ps) and with +5.0 ps of hold on its estimate. The repair and
global-route stages now take 8 ps (commit fd54dcd), and run clean-7 was
stopped 22 minutes into its detailed route so that run clean-8 takes the
top from its repair stage.

Two other measures were tried on the probe's copy and rejected. Removing
every buffer before the placement step's repair (``remove_buffers``)
gave 12,137 new buffers and -1,306.1 ps against 674 and -279.7 ps on the
same global placement database. The signal wire estimate of the kit
(32.3 ohm/um) matches the global route: its guides put nets of 50 to
150 um on layers of 31.7 ohm/um on average, and only the 1,398 nets over
150 um on 23.6 ohm/um, too few to change the placement's repeaters much.

Probe top-10p was taken on at eight threads (nice 10) on its global
route database, to see how the eco stage meets the derated views. Its
detailed route took 1 h 13 min and ended with no violation. The eco
stage's functional round read:

=============================================  ==================  ==========
Eco step (probe top-10p, extraction)           Setup / TNS (ps)    Hold (ps)
=============================================  ==================  ==========
Routed, before the round                       -60.8 / -2,051.5    +6.7
After 117 useful-skew clock buffers            -54.0 / -1,475.3    +6.7
After 121 slew split buffers                   -52.9 / -1,064.6    -2.4
After sizing                                   -12.4 / -97.6       -2.4
After hold repair                              -12.4 / -97.6       +9.6
=============================================  ==================  ==========

Its shift-mode step read -5.7 ps of hold before its repair. The probe
was stopped at 02:18 in the eco's detailed route, which had stopped on a
pin without access (DRT-1231) and was routing again without that net's
wires, to free its eight threads; its threshold and margin steps were not
reached.

9 Run clean-8
=============

Run clean-8 is ``make signoff`` in the same clone after ``git pull`` to
commit fd54dcd, started at 02:31. Make kept the bank and its views, ran
the bank's sign-off run again under the release bars (``SIGNOFF PASS``,
29 checks, 02:45), and took the top on from its repair stage at twelve
threads. The repair stage at twelve threads gave the probe's figures at
four: 32,920 cells after the functional session and 33,070 after the
150 hold cells of the shift session, setup -284.1 ps, hold +5.0 ps. The
flow's own reports at global route are given in the following table.

=============================================  ==============  ==============
Figure                                         Run clean-7     Run clean-8
=============================================  ==============  ==============
Hold margin of repair and global route         15 ps           8 ps
Cells after the tree's repair                  33,415          33,070
Global route, setup                            -56.8 ps        -57.3 ps
Global route, TNS                              -612.1 ps       -1,000.8 ps
Global route, hold                             +8.1 ps         +8.0 ps
Hold cells put in at global route              81              64
Cells at global route                          34,026          33,628
=============================================  ==============  ==============

The global route left 372 cells under the ceiling for the detailed route
and the eco stage. The TNS is 389 ps worse; the cause was not traced.
The detailed route began at 03:07.

The session's stop at about 03:40 ended run clean-8 in its detailed route.

10 Run clean-9: Every Stage Again on a New Machine
==================================================

The next session began on a new machine whose ``/var/cache`` was empty,
so no stage of runs clean-1 to clean-8 was left. Run clean-9 is ``make
signoff`` in the same clone path (``/work/rel_b``), with ``build`` a link
to a new, empty folder under ``/var/cache``. It began at 03:30:54 at
commit 5c6e5ca and was stopped by hand at 03:32 in the bank's floorplan
stage, after the bank's synthesis, to take commit 929745f, which runs the
top's sign-off run at ten jobs instead of six (Ancud-RPC Flow,
section 9); make kept the bank's synthesis by its stamp, and the run
stands for commit 929745f from 03:32:26. The top's synthesis was run by
hand at 03:31 beside the bank's stages (``make -f mk/flow.mk
LEVEL=rpc_top FLOW_THREADS=12 synth``, 1 min), since it reads no view of
the bank, and make keeps it by its stamp. The continuous-integration
steps ran once on the new machine beside the bank (clean clone of commit
5c6e5ca, empty HOME, ``bash .ci/run``): 10 passed, 0 failed, 31 min.

The bank's placement stage mirrored 8,351 cells, as runs clean-1 and
clean-6 did, and the flow's own reports repeat run clean-6's figures:
-10.1 ps after the tree's repair, -5.8 ps and TNS -5.8 ps after global
route (func, SS). The detailed route began at 04:09.

The new machine is slower (Intel Xeon at 2.0 GHz, 15 cores). The bank's
detailed route at four threads took 3 h 12 min (04:09 to 07:27), against
1 h 9 min for the same stage of run clean-7; its first iteration alone
took 44 min. It ended with no violation and no antenna violation, after
10,337, 1,493, 1,176, 21, 16, 4, 4 and 0 violations at its eight
iterations (1,493 after the iteration numbered 1, as in run clean-6).

To see whether the route repeats at another thread count, a scratch
clone of commit 929745f took a copy of run clean-9's stages up to global
route and ran the route stage alone at eight threads,
nice 10, from 05:34 beside the run (``make -f mk/flow.mk LEVEL=rpc_bank
FLOW_THREADS=8 route``; probe h_drt). Make kept every copied stage by its
stamp and ran only the route. It took 1 h 48 min, gave the same count of
violations after each iteration, and wrote a database equal byte for byte
to run clean-9's (MD5 f209c8c9...). The route's time at four threads
includes the hour and a half that both ran side by side.

``make signoff`` now routes the bank at eight threads
(``SIGNOFF_BANK_ROUTE_THREADS``) and runs the bank's other stages at four
as before. Only the route stage was compared across thread counts. No stamp hashes the thread count, so run clean-9
keeps its route.

The bank's eco stage read +0.2 ps of setup and +8.0 ps of hold at SS in
its own report, as in run clean-7. The bank reached GDS at 07:36 and its
three views at 07:42 (1,436 constraints as tables over six input
transitions, all of them derated). Its release-bar sign-off run
(``signoff run signoff/rpc_bank.toml --release -j 6``,
``build/signoff/rpc_bank`` of the clone) ran from 07:42 to 08:00 beside
the top's flow at twelve threads::

    PASS  ir           2 of 2 items passed, 1082 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rpc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures of section 7's table equal run clean-7's (the worst signal
slew was not read): setup +0.471 ps (``slot_grant`` to
``g_encode[2].u_encode.data[19]/D``), hold +8.0 ps at FF, drop 0.597% on
VDD_BANK and 0.628% on VSS at ``clkbuf_2_2_0_clk_regs``, clock-pin slew
26.3 ps at TT, port register skew 34.0 ps, mean insertion 197.9 ps at SS,
power 44.813 mW, 28,893 placed cells, utilization 60.0%, wire length
272,595 um, no router or drc violation; 20,656 timed
endpoints. The drop maps that ``scripts/ir_map.py`` makes from this run's
voltage files (red at 0.8%) and the layout picture of its final database
(``flow/picture.py``, 600 pixels wide) are equal byte for byte to run
clean-7's committed pictures (section 7). The bank of the clean build
thus repeats on a new machine at the same clone path; the databases of
the two runs were not compared, as run clean-7's are gone.

The top's flow began at 07:42 at twelve threads and reached its clock
tree at 08:21. Its repair stage (08:21 to 08:30) gave run clean-8's
figures: 2,217 hold cells and 32,920 cells after the functional session,
150 more hold cells in the shift session (shift hold -78.9 ps before,
+8.1 ps after), 33,070 cells, setup -284.1 ps, TNS -3,728.2 ps, hold
+5.0 ps (the flow's own report, func, SS). Global route began at 08:30.
The session's stop ends the run there; ``make signoff`` in the same clone
takes it on from its stamps. CI's steps on the new machine at commit
3cd8dba: 10 passed, 0 failed, 30 min 28 s beside the top's flow.

11 Run clean-10: the Bank Once More, and the Top of the Mended Ring
===================================================================

The next session began on another new machine (AMD EPYC, 15 cores), again
with an empty ``/var/cache``. Run clean-10 is a clone of main at the same
path (``/work/rel_b``), ``build`` a link to a new, empty folder. The bank's
half of ``make signoff`` ran first at commit 14a4639 (``make
signoff-bank-run``: the checkout test, the bank to global route and its
views at four threads, its route at eight, and its release-bar sign-off
run), from 19:33 to 21:10.

The bank repeats run clean-9 exactly. Its placement mirrored 8,351
cells, its global route read -5.8 ps, its routed database is equal byte
for byte to run clean-9's (MD5 f209c8c9...), and its eco stage read
+0.2 ps of setup and +8.0 ps of hold. The detailed route took 52 min at
eight threads (19:58 to 20:50; 3 h 12 min at four on the last machine). The
sign-off run (``signoff run signoff/rpc_bank.toml --release -j 6``) took
10 min 27 s::

    PASS  mutants      2 of 2 items passed, 627 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rpc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal runs clean-7 and clean-9: setup +0.471 ps at SS, hold
+8.0 ps at FF, drop 0.628% on the worse rail, clock-pin slew 26.3 ps,
port skew 34.0 ps, 44.813 mW, 28,893 placed cells, wire 272,595 um. The
layout picture of its final database (``flow/picture.py``, 600 pixels)
is equal byte for byte to ``runs/clean7_bank_final.png``.

The top takes the RTL whose ring command registers keep a start or an arm
written during a transfer (commit 02af351; Ancud-RPC Specification,
section 13). The clone was pulled to commit eb1c362 at 20:29, while the
bank was routing, since no stage of the bank reads that RTL; the top's
synthesis ran then and its flow at 21:00, once the bank's views were
written (``make -f mk/flow.mk LEVEL=rpc_top FLOW_THREADS=12 gds``, the
command of ``make signoff``'s step ``top_gds``). The flow's own reports
(func, SS) are given in the following table with run clean-8's, whose
RTL had the old registers.

=========================  =====================  =====================
Stage                      clean-8 (fd54dcd)      clean-10 (eb1c362)
=========================  =====================  =====================
Synthesized cells          not read               17,952
Mirrored at placement      not read               12,967
Tree repair: cells         33,070                 33,003
Tree repair: setup, TNS    -284.1 ps, -3,728.2    -285.6 ps, -4,671.2
Tree repair: hold          +5.0 ps                +6.0 ps
Global route: cells        33,628                 33,439
Global route: setup, TNS   -57.3 ps, -1,000.8     -111.5 ps, -4,750.8
Global route: hold         +8.0 ps                +8.1 ps
Overflow                   0                      0
=========================  =====================  =====================

The global route ends 54 ps worse than run clean-8's, with
``m_axi_arvalid`` its worst endpoint. A timing session on the global
route database with placement parasitics (outside the flow) puts the
worst paths on ``u_bank3/req_valid`` (-161.0 ps), the AXI master's read
pick registers (-113.9 ps) and ``miss_ready`` (-100.9 ps), and gives
``m_axi_arvalid`` +99.1 ps, so the two estimates disagree on that port.
The picture of the global route database (``runs/clean10_top_grt.png``)
shows the top's logic in the spine with a dense group west of its middle,
between banks 1 and 5. The detailed route ran from 22:03 to 23:22 and ended with no violation
and no antenna violation.

The eco stage (one round) read the routed extraction at -59.7 ps, TNS
-3,907.9 ps, with 28 pins over the slew limit (func, SS), and its steps
gave the following.

================================  ========  ==========  ==========
Step                              Setup     TNS         Slew pins
================================  ========  ==========  ==========
Routed extraction                 -59.7 ps  -3,907.9    28
Useful skew (112 buffers)         -50.8 ps  -3,168.9    28
Slew split (120 buffers)          -50.8 ps  -3,041.3    5
Sizing                            -47.1 ps  -1,858.5    7
Hold repair (func)                -47.1 ps  -1,858.5    7
================================  ========  ==========  ==========

The worst endpoints before the round are the crossbar's select copies of
column 2 (``g_column[2].u_column.select[4]_copy2`` first), then those of
columns 1 and 3, the ports' ``held`` and ``ready_q`` registers and the
arbiter's pick registers, the same classes as in the closure of runs top-9
(Runs top-9: Closure of the Top). The shift session read hold -23.7 ps
before its repair. The eco's detailed route stopped on DRT-1231 at
``u_sequencer.bank_good/SE`` and started again at 00:11 without that
net's wires, as the stage provides. A round that leaves -47 ps cannot give
a layout that meets timing, so this top is not signed off; the margin,
fill, final and GDS stages and the sign-off run were not reached in the
session.

The floorplan and scan target check (``check-floorplan-top-final``) was
run on a copy of this run's global route database (facts written by
``make -f mk/flow.mk LEVEL=rpc_top facts``, commit 931e949): 0 failed,
spine 79.68 um, six channels of 10.0 um, strips of 24.6 and 45.4 um, every
flop on a chain but the six of the three reset synchronizers. It has not
yet run on a routed top.


12 Run clean-10's Eco, and Run clean-11
=======================================

Run clean-10's top went on after that session's stop. Its eco route ended
at 00:59 with no violation, and its margin, fill, final and GDS stages by
01:14. The eco's own reports (func, SS) then read:

=====================================  ========  ==========  ========
Step                                   Setup     TNS         Hold
=====================================  ========  ==========  ========
Round before its route (above)         -47.1 ps  -1,858.5    -6.3 ps
Routed round, new extraction           -118.1    -9,988.1    +7.8 ps
Threshold swaps (76 cells)             -111.9    -9,798.8    +7.8 ps
=====================================  ========  ==========  ========

A timing session on its last database and extraction (outside the flow,
``5_2_margin.odb``, func, SS) gives the cause. The worst path runs from
the port ``sh0_req_addr[6]`` to ``g_column[2].u_column.select[1]_copy3``
(-118.1 ps), and its first cell is ``hold44805``, an HB4 of 129.9 ps at
SS between the port and the port's own repeater. The shift step had put
it there, and an HB4 behind ``sh1_req_addr[6]`` too (-96.5 ps through
it). That step repairs hold on the shift SDC with the scan enable free, and
sees no functional constraint. Of its 88 delay cells, 86 sit behind input
ports, where the shift SDC's input delay counts from the scan clock's mean
arrival. The functional setup through them reads -118.1 and -96.5 ps at
the two HB4 and +8.5 ps or more at the others. On the database that the
shift step took in, shift-mode hold read -0.2 ps with the scan enable held
at 1 and -14.6 ps with it free (the session read the SDC before the
extraction; the step itself read -23.7 ps).

The functional paths that miss are those of runs top-9: the request
ports' bank bits (``tr1_req_addr[8]`` first) into the crossbar's select
copies, the ports' ``held`` and ``ready_q`` registers and the arbiter's
pick registers. On the routed database before the round (routed
extraction), the worst of them miss by 59.7 ps with 130 to 417 ps of setup
at their outputs and 62 to 89 ps of hold at their inputs. The eco's useful
skew had clocked each of them one fine buffer (about 17 ps) later. The
select registers that are not copies keep 6 to 35 ps of setup at their
outputs and get no buffer.

Commit 64ca7c8 changes the eco stage, after these readings
(Ancud-RPC Flow, the eco section):

- The functional step writes every net whose driver has under 150 ps of
  functional setup, and the loads of those nets under the same figure.
  The shift step holds those nets through its hold repair and then puts
  the smallest delay cell on each endpoint that still misses, unless the
  endpoint is on the list.
- Useful skew gives a register one fine buffer for each 17 ps that it
  misses by, up to four, as long as its outputs keep 60 ps of setup and
  its input 30 ps of hold before the last buffer; 200 buffers in all, as
  before.
- The pin of the DRT-1231 stop is cleared before the first route.

Probe eco-c10 ran the new functional and shift steps on run clean-10's
routed database and extraction, outside make, at eight threads. The
functional step put 200 skew buffers on 92 registers, 120 split buffers
and 96 hold cells, and read -38.7 ps (TNS -665.7 ps) after its repair,
against -47.1 ps (TNS -1,858.5 ps) in the run. It listed 19,907 nets.
The shift step read -23.7 ps of hold before its repair and +7.0 ps after
it, with 86 delay cells, none on a listed net (``sh0_req_addr[6]`` and
``sh1_req_addr[6]`` got none; ``u_port0.bank_q[6]`` got one at its own
data input), and no miss was left for the endpoint step. Its database held
33,948 cells, 52 under the top's ceiling of 34,000, which leaves no room
for a second round.

Run clean-11 is ``make signoff`` in run clean-10's clone after ``git
pull`` to commit 64ca7c8, started at 02:54. Make ran the top's scan and
stitch stages again (the scan exclusion of commit 3e1f80a), which left
their databases as they were, so the top's flow began again at its eco
stage on run clean-10's routed database; the bank's release-bar sign-off
run went side by side. The eco route ran at twelve threads beside that
run and a dry run of CI, in one attempt (1 h 9 min, no violation). The
eco's own reports (func, SS; hold at FF):

=====================================  ========  ==========  ========
Step                                   Setup     TNS         Hold
=====================================  ========  ==========  ========
Routed extraction before the round     -59.7 ps  -3,907.9    -6.9 ps
Useful skew (200 buffers)              -50.8     -1,849.2    -8.5
Slew split (120 buffers)               -50.8     -1,721.6    -8.5
Sizing, hold repair                    -38.7     -665.7      -6.3
Shift step (86 cells), shift mode      not read  not read    +7.0
Routed round, new extraction           -43.7     -1,149.6    +3.6
Threshold swaps (52 cells)             -43.7     -1,095.9    +3.6
=====================================  ========  ==========  ========

The shift step read shift-mode hold at -23.7 ps before its repair and
+7.0 ps after it, and the routed round +3.6 ps in shift mode. Against run clean-10 the
routed round is 74.4 ps better (-43.7 against -118.1 ps), and 15.9 ps
better than the routed database before any round, but the top still
misses setup. A timing session on the eco's database and routed
extraction (outside the flow, SDC read before the extraction) reads
-35.0 ps and TNS -527.7 ps with 50 endpoints under zero: the select
registers that are not copies (``g_column[2].u_column.select[5]`` first,
whose outputs keep 6 to 35 ps of setup), the copies of bank 4's select
bit 0 in column 3, ``slot_grant_replay[7]``, and the enables of the
request ports' clock gates (``clk_gate_21/ENA``, -15.7 ps), all from the
request ports' bank bits or valid. These registers sit between a request
port, whose budget leaves 518 ps of the cycle, and the crossbar or the
arbiter beyond them, so that no skew helps them. 
``make signoff`` then ran to its end (log outside the repository). Its
flat timing failed (func SS setup -38.2 ps, ``tr1_req_addr[8]`` to
``g_column[2].u_column.select[5]/D``; insertion 603.9 ps over 595 and skew
105.1 ps over 100 at ``g_column[2].u_column.select[2]_copy2/CLK``; shift FF
hold -0.8 ps at ``ring_out_addr[7]``). The top's sign-off run ended::

    SIGNOFF FAIL rpc_top (not signed off): 26 passed; failed: slack, clocks, electrical, record

with setup -41.6 ps at SS (73 of 9,367 endpoints), port-register skew
68.4 ps at SS against 47.2 ps (32 of 2,355 port registers, the worst the
select copy with four skew buffers, clocked at 603.9 ps against a mean of
535.5 ps) and three pins over the slew limit at two split buffers
(``eco_split_1844656/A``, 403.8 ps). The bank's sign-off run in the same
``make signoff`` passed (29 checks). The chains of up to four skew buffers
(commit 64ca7c8) break the specification's port skew limit, so
``ECO_SKEW_STEPS`` must come back to one, or be bounded by that limit, in
the next run.


13 Run clean-12
===============

The session began on another new machine with an empty ``/var/cache``.
Run clean-12 is a clone of main at commit 47ad5be (``/work/rel_c``),
``build`` a link to a new, empty folder. The bank's half of ``make
signoff`` ran first (``make signoff-bank-run``), from 15:00 to 16:35, and
repeats runs clean-9 and clean-10: its eco stage read +0.2 ps of setup and
+8.0 ps of hold, and its release-bar sign-off run passed::

    SIGNOFF PASS rpc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +0.471 ps at SS, hold +8.0 ps at FF, drop 0.628%, port skew
34.0 ps, 44.813 mW and 28,893 placed cells, each equal to run clean-10's.

Probe placements. While the bank routed, its global route database gave
views for a probe of the top (``flow/abstract.tcl`` on that database with
placement parasitics, outside make), and two clones of the top ran its
flow to detailed placement on them: one with the select registers cloned
as before, one with ``CLONE_KEEP`` (the register keeps its eight loads of
least setup slack, its copies take all the others). A timing session on
each placed database (placement parasitics, clocks ideal, func, SS) read,
for the 32 select registers that are not copies:

==================================  ===========  ===========
Select registers, not copies        As before    CLONE_KEEP
==================================  ===========  ===========
Worst setup at the data input plus   -6.0 ps      +20.9 ps
setup at the output
Mean of that sum                     +78.7 ps     +86.0 ps
Worst setup at the output            -38.7 ps     -21.9 ps
Mean setup at the output             +35.2 ps     +44.6 ps
Copies                               72           96
==================================  ===========  ===========

Both placements read -227.8 ps worst (an AXI port, which the two
estimates of this design read apart). Commit 97623fe takes ``CLONE_KEEP``
= 8, bounds the eco's useful skew by the clocks check's port window and
the insertion delay, and loads the nets that the slew split makes with an
estimate of their wire before their drivers are sized again (Ancud-RPC
Flow, sections on placement and the eco). A dry run of CI (``bash
.ci/run`` in a clean clone with an empty HOME) on that commit gave 10
passed, 0 failed.

The clone was pulled to commit 97623fe at 16:22, while the bank wrote its
views; no stage of the bank reads the changed files, and the bank's
stamps stayed as they were. The top's flow started at 16:25 (``make -f
mk/flow.mk LEVEL=rpc_top FLOW_THREADS=12 gds``). The flow's own reports
(func, SS):

=========================  =====================  =====================
Stage                      clean-10 (eb1c362)     clean-12 (97623fe)
=========================  =====================  =====================
Copies of select registers  72                    96
Detailed placement          not read              -35.7 ps, TNS -59.2
Tree: mean latency, skew    not read              552.0 ps, 22.8 ps
Tree repair: setup, TNS    -285.6 ps, -4,671.2    -285.6 ps, -4,596.7
Tree repair: hold          +6.0 ps                +6.0 ps
Global route: setup, TNS   -111.5 ps, -4,750.8    -82.7 ps, -844.6
Global route: hold         +8.1 ps                +8.0 ps
Overflow                   0                      0
=========================  =====================  =====================

The global route ends 28.8 ps better than run clean-10's, and its TNS is a
fifth of it. The detailed route ran from 17:33 to 18:49 (1 h 16 min) and
ended with no violation. The eco's functional and shift steps (func, SS on
the routed extraction; hold at FF), against run clean-11's round on run
clean-10's routed database:

=====================================  ===================  ===================
Step                                   clean-11             clean-12
=====================================  ===================  ===================
Routed extraction before the round     -59.7 ps, -3,907.9   -43.4 ps, -991.8
Useful skew                            200 buffers, -50.8   102 buffers, -43.4
Slew split                             120 buffers, -50.8   89 buffers, -43.4
Split nets' drivers sized again        (no such step)       -43.4, 2 slew pins
Sizing                                 -38.7 ps, -665.7     -14.5 ps, -56.2
Hold repair (func)                     -38.7, hold -6.3     -14.5, -78.0, -2.4
Shift step, shift mode hold            -23.7 to +7.0 ps     -24.4 to +4.0 ps
=====================================  ===================  ===================

The skew step read the mean clock arrival at 532.7 ps (SS), so the port
registers could go to 568.7 ps and the others to 584.0 ps. It clocked 87
registers later, 72 by one buffer and 15 by two; none reached either
bound before the step's other limits (outputs' setup, input hold, four
buffers). The slew pins are counted against the limit less the eco's 10%
margin (288 ps): the split step left 8, sizing their drivers again on the
new wire loads left 2. The shift step guarded 19,615 nets and put in no
delay cell at an endpoint. The database after the shift step held 33,747
cells (taps and fill left out), 253 under the top's ceiling of 34,000, and
33,401 at the global route.

The eco's detailed route started at 18:53. Its first attempt stopped on
DRT-1231 at ``u_ring_regs.inject_kind_q[2]/D``, a pin that no step had
touched, after about an hour, and the stage started it again without that
net's wires, as it provides. Commit e87d343 clears that net before the
first attempt (``ECO_CLEAR_PINS_FIRST``). The second attempt was still
running when the session's records were written, so the routed round, the
threshold swaps, margin, fill, final and GDS stages, the own checks, flat
timing and the top's sign-off run have no reading for this run. The
picture of the routed database before the eco is
``runs/clean12_top_route.png`` (``flow/picture.py``, 600 pixels).

