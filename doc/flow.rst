.. ===========================================================================
.. flow.rst : stages, databases and make targets of the implementation flow
.. ===========================================================================

=================
Ancud-RPC Flow
=================

1 Stages
========

Both levels run the same stages, with settings in ``flow/rpc_bank.mk`` and
``flow/rpc_top.mk`` grouped by stage, and the kit's files in
``flow/asap7.mk``. Each stage reads the database of the stage before it and
saves its own under ``build/LEVEL/``. The stages are listed in the following
table.

=========  ======================  ========================  =============================
Target     Script                  Database                  Work
=========  ======================  ========================  =============================
synth      ``synth.tcl``           ``1_synth.v``             Yosys with ``read_slang``,
                                                             clock gates, flops and logic
floorplan  ``floorplan.tcl``       ``2_1_floorplan.odb``     die, rows, tracks, tie cells
macros     ``LEVEL_macros.py``     ``2_2_macros.odb``        macros by master and name
pins       ``pins.py``             ``2_3_pins.odb``          ports by interface and edge
power      ``LEVEL_power.tcl``     ``2_4_power.odb``         taps and the supply grids
scan       ``scan.py``             ``2_5_scan.odb``          scan twins, test enables
global     ``global.tcl``          ``3_1_global.odb``        timing-driven global placement
place      ``place.tcl``,          ``3_2_place.odb``         port buffers, repair, detailed
           ``report.tcl``                                    placement, timing report
abstract   ``abstract.tcl``        ``abstract/``             LEF, and Liberty at ss, ff
                                                             and tt, one corner a session
=========  ======================  ========================  =============================

The make targets are ``bank-STAGE`` and ``top-STAGE`` (for example
``bank-place``), from the repository's root either through ``make`` or as
``make -f mk/flow.mk``. The top's floorplan builds the bank's abstract first.
``bank-report`` and ``top-report`` time a placed database again,
``bank-picture`` draws it, and ``bank-bumps`` prints the bump feed points for
the sign-off configuration.

A stage runs again only when the hash of its inputs changes: the database
before it, its scripts, the SDC and the settings of its stage. Dates play no
part, so a touched file or a fresh checkout repeats nothing.

2 Synthesis
===========

Yosys reads the RTL with ``read_slang`` and the fakeram macros as black boxes
from the kit's Liberty. Flops with a common enable, four or more of them, get
an ICG from ``clockgate``. Flops are renamed after their registers before
mapping. DFFHQx4 is barred, because it has no scan twin, so every flop maps to
DFFHQN or DFFLQN. The top reads ``rpc_bank`` as a black box with the RTL's
ports. ``reports/synth_cells.txt`` records the cell count by kind and flavour.

3 Scan
======

ASAP7's ``scan_replace`` crashes, so ``scan.py`` replaces every DFFHQN and
DFFLQN by SDFH or SDFL of the same drive, joins each scan enable and each
clock gate's test enable to ``scan_en``, and loops each scan input back to
its own flop until the chains are stitched after placement. Flops with an
asynchronous reset have no twin and keep their place in no chain: at the top
these are the four flops of the two reset synchronizers.

The functional SDC holds ``scan_en`` and ``test_mode`` by case analysis. The
flow's own sessions free them (``test_pins.tcl``), so that repair buffers the
scan enable's tree and shift paths stay timed. The timing report and sign-off
hold them again.

4 Checks
========

``ci-flow`` runs the bank through global placement and then ``checks.tcl`` in
each mode. It fails on an unconstrained endpoint, a constraint that matches
nothing (an OpenSTA "not found" warning), an unconnected supply pin, a supply
grid that is not continuous, or a macro that is not fixed, lies outside the
core or overlaps another.

``check-floorplan`` holds the placed bank and the flow's settings to the
floorplan and scan targets with ``scripts/check_floorplan.py``, on facts that
``facts.py`` writes. ``check-floorplan-fault`` runs the same script on
``tests/cases/floorplan_bad.json``, a bank with known faults, and passes only
if every fault fails the check. ``ci-early-bank`` and ``ci-early-top`` run
sign-off's early checks on the globally placed bank and on the top's
netlist.

In shift mode, OpenSTA passes no clock edge through an ICG whose test enable
is held at 1, although the gate is open. ``checks.tcl`` therefore holds only
the flops' scan enables in that mode, so the registers behind the gates are
checked as they run.
