.. ===========================================================================
.. bank_grid_9.rst : the bank rebuilt on the committed flow
.. ===========================================================================

==================================
Run bank-9: Tag Grid and Eco Flop
==================================

1 What ran
==========

``make FLOW_THREADS=8 bank-gds`` from synthesis on a clean clone of commit
a6ce3f3, which adds to run bank-8 the tag grid kept to the macro outline
(commit 30d9ff3), the eco stage's SLVT capture flop (commit e55f9c7) and the
bank assertions armed by the first reset. The views in
``build/rpc_bank/abstract`` were not rewritten, so the top still reads those
of run bank-8. The whole sign-off run was made with
``-D build=build/bank9/rpc_bank`` and the bank's ``[power]`` table of commit
91f8c85, which adds the SRAMs' workload power.

2 Results
=========

The drop now meets the bank's share on both rails, and setup got worse. The
figures of the two runs are given in the following table.

==========================  ===============  ===============
Figure                      Run bank-8       Run bank-9
==========================  ===============  ===============
Synthesized cells           20,873           20,821
Placed cells                28,909           29,113
Utilization                 59.9%            60.1%
Setup at SS                 -1.2 ps          -22.1 ps
Hold                        +6.7 ps          +6.8 ps
Clock insertion, mean SS    200.5 ps         198.4 ps
Register skew               51.9 ps          64.1 ps
Drop, VDD_BANK              0.62%            0.75%
Drop, VSS                   1.19%            0.67%
Power                       42.1 mW          44.4 mW
Router markers, DRC         0, 0             0, 0
==========================  ===============  ===============

The higher power is the SRAMs' workload power, which bank-8 left out. The two
endpoints that miss setup are clock gate enables behind the data macros'
read data and the SEC-DED syndrome (``g_way[0].u_data.u_macro/rd_out[25]``
to ``_36054_/ENA``), with 91 ps in one buffer of a long wire. The eco stage's
own reading was also -22.1 ps. ``electrical`` failed on 4 pins over the
0.32 ns slew limit at SS (worst ``u_lines.mark_q[35][2]/SI``, 0.370 ns),
which bank-8 did not have. The ``record`` check failed because the recorded
figures are those of bank-8. Every other check passed, with ``mutants`` open
as before.

::

    drop/VDD_BANK 0.74614 % (at most 0.8), 5.22 mV at clkbuf_leaf_26_clk (94.338, 73.17)
    drop/VSS 0.66543 % (at most 0.8), 4.66 mV at clkbuf_leaf_26_clk (94.338, 72.9)
    setup/func/SS: -0.022126 ns (at least 0), g_way[0].u_data.u_macro/rd_out[25] to _36054_/ENA

The maps are ``bank9_ir_vdd_bank.png`` and ``bank9_ir_vss.png`` (from
``scripts/ir_map.py``, red at 0.8%).

3 Not done
==========

The run was not recorded, and the slack and slew misses were not repaired.
No picture of the layout was taken.
