.. ===========================================================================
.. bank_place_2.rst : bank placement with one staging line, scan enable tree
.. ===========================================================================

=====================================
Run bank-2: The Scan Enable Left Open
=====================================

1 What ran
==========

``make bank-place`` on the bank RTL with ``STAGING_LINES`` = 1: 21,300 cells
and 2,951 um2 from synthesis, a die of 151.8 x 132.3 um at 53%.

2 Cause
=======

Setup closed to -4.5 ps, but the electrical report of the placed bank showed
the scan enable unbuffered:

::

    Pin                                    Limit    Slew   Slack
    u_held.wdata_q[0][22]/SE              320.00 43092.69 -42772.69 (VIOLATED)
    wb_data[2]/SE                         320.00 42156.20 -41836.20 (VIOLATED)
    scan_en                               320.00 42144.55 -41824.55 (VIOLATED)

The flow read the functional SDC, which holds ``scan_en`` at 0 by case
analysis. Repair leaves a constant net alone and port buffering skips an
input under case analysis, so one pin drove all 4,451 scan enables and the
test enables of the clock gates.

3 Fix
=====

The flow now times both modes in one session: after reading the functional
SDC, each stage frees the test pins (``flow/test_pins.tcl``), so that
``scan_en`` gets a port buffer and a repaired tree, and shift paths stay timed
for hold repair later. The placed timing report and the sign-off modes still
hold the pins by case analysis.

4 Figures
=========

The figures before and after the fix, at SS with ideal clocks, are given in
the following table. Run bank-3 also took a later RTL of the bank (21,034
cells).

==========================  ==============  ==============
Item                        Run bank-2      Run bank-3
==========================  ==============  ==============
Slew at the scan enables    43.1 ns         within 320 ps
Slew and load violations    over 4,400      none
Placed cells (no taps)      23,294          23,360
Utilization after repair    56%             57%
SLVT share                  10.1%           9.6%
WNS                         -4.5 ps         -11.4 ps
TNS                         -45.7 ps        -251.6 ps
==========================  ==============  ==============

The worst path of run bank-3 starts at the way select of stage E, whose
buffer tree to the 160 select bits takes 167 ps before the first mux:

::

     79.5   79.5 ^ e_way_q[2]/QN (SDFHx1_ASAP7_75t_L)
     ...    inverter and four buffers, fanout 16 and 18
     33.1  246.9 v place6349/Y (BUFx4f_ASAP7_75t_SL)
     73.8  320.8 v _22954_/Y (AO222x2_ASAP7_75t_R)
     ...    syndrome, six levels, then the correction
     39.5  897.8 ^ _23208_/Y (AO21x1_ASAP7_75t_R)
                             -11.4   slack (VIOLATED)

The placed bank of run bank-3 is shown below: macros in blue, cells in grey
by density, the spine edge at the top.

.. image:: bank_place.png

5 Not checked
=============

Hold, clock trees, routing and congestion were not run. The scan enable tree
is not yet balanced against the shift clock.
