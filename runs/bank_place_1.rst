.. ===========================================================================
.. bank_place_1.rst : first bank placement, outline against cell area
.. ===========================================================================

=====================================
Run bank-1: Outline Against Cell Area
=====================================

1 What ran
==========

``make bank-synth`` on the first bank RTL, with ``STAGING_LINES`` = 2, while
the floorplan setting was a fixed die of 150.3 x 129.6 um. After the fix below,
``make bank-place`` took the same netlist through floorplan, macros, pins,
grid, scan replacement, global placement, repair and detailed placement.

2 Cause
=======

Synthesis gave more cell area than the plan's outline holds at 53%:

::

    cells             25021
    flops              4968
    clock gates         179
    Chip area for module '\rpc_bank': 3401.236980

The plan leaves about 2,600 um2 for cells in a core of about 148 x 127 um.
With 3,401 um2 the bank would have started at (3,401 + 7,374) / 18,883 = 57%.
A trial synthesis with ``-G STAGING_LINES=1`` gave 21,443 cells and 2,966 um2,
the count nearest the 21,000 estimate.

3 Fix
=====

The floorplan stage now sizes the core from the synthesized netlist, at 53%
and 1.15:1, and the top takes its outline from the bank's (Ancud-RPC
Floorplan and Clock, sections 1.1 and 2.1). The placement below ran on that
floorplan, a die of 155.1 x 135.2 um. The RTL has since been set to one
staging line.

4 Figures
=========

The placed figures at SS, with ideal clocks, are given in the following table.

==========================  ==============
Item                        Run bank-1
==========================  ==============
Die                         155.1 x 135.2
Starting utilization        53.1%
Placed cells (no taps)      27,694
SLVT share                  10.4%
WNS                         -27.0 ps
TNS                         -3,797.5 ps
==========================  ==============

The worst path runs from a check macro through the way select, the syndrome
and the correction count into ``sts_corr[2]``, stage E:

::

    239.8  239.8 v g_way[2].u_check.u_macro/rd_out[7] (fakeram7_256x32)
     87.3  327.1 v _29255_/Y (AO222x2_ASAP7_75t_R)
     ...   six XOR and XNOR levels of the syndrome
     55.0  655.2 v _29375_/Y (XNOR2x2_ASAP7_75t_SL)
     ...   decode and count, five cells
     37.6  913.2 ^ _44517_/Y (AND3x1_ASAP7_75t_R)
                             -27.0   slack (VIOLATED)

5 Not checked
=============

Hold, clock trees, routing and congestion were not run. This run also left
the scan enable net unbuffered, which run bank-2 found.
