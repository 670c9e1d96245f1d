.. ===========================================================================
.. bank_route.rst : the bank from placement to GDS
.. ===========================================================================

======================================
Runs bank-6 and bank-7: Routed Bank
======================================

1 What ran
==========

``make bank-gds bank-abstract``: scan stitching on the placed bank, the clock
tree of run bank-5, repair on the tree (setup at SS, hold at FF, both corners
with the fakeram views), global route with repair on its parasitics,
detailed route, fill, final views with OpenRCX parasitics, the KLayout
stream and the Liberty views at ss, tt and ff. Run bank-6 took the bank RTL
of run bank-3's successor (21,727 cells from synthesis); run bank-7 the RTL
with injection kinds 4 to 7 (21,702 cells, 112 clock gates). A sign-off run
was made on each.

2 Run bank-6: four faults of the first pass
===========================================

Global route had no overflow, and detailed route came down from 9,799
markers to 2 by its seventh iteration and kept them to the last:

::

    violation type: Metal Spacing
        srcs: inst:g_way\[1\].u_check.u_macro net:g_way\[0\].u_check.read_data\[0\]
        bbox = (34.3440, 44.1600) - (34.3680, 44.2080) on Layer M4

The stacked check macros abutted. Pin ``rd_out[0]`` of the upper one lies
48 nm above its edge, and M4 wants 72 nm from the lower macro's blockage,
which counts as wide metal, so no route into that pin is legal. The macro
script now stands the upper check macro on the next 2.16 um grid step, a gap
of 1.2 um, which the halos fill.

The fill stage stopped on ``[ERROR DPL-0050] No fillers found for SLVTN``:
the placer matches each filler's implant to its neighbours, and only LVT
fillers were listed. The kit's fillers of all three flavours are now given.

Sign-off then found 376 nets without parasitics, all of them output ports:

::

    fail SS: 376 of 29559 loaded nets have no or partial parasitics (unrouted or
    open?): miss_set[0], miss_set[1], miss_set[2], miss_set[3], miss_set[4] and 371 more
    error run: the parasitics do not fit the layout (pin rsp_id[3]:10 not found)

Synthesis names a register after the wire it drives, and an output register
drives its port, so the register ``miss_set\[0\]`` and the port
``miss_set[0]`` had the same name. OpenSTA then read the port's node in the
SPEF as the register's and left the port load unannotated; renaming those
registers in a copy of the database cleared all 376. Synthesis now puts
``_reg`` before the index of every register that takes a port's name
(``miss_set_reg[0]``).

Setup missed by 5.3 ps after extraction with no repair margin. Repair now
aims 15 ps past zero for setup and hold.

3 Run bank-7: the slot grant path
=================================

Detailed route ended with no marker after eight iterations. Setup, which was
within 7.4 ps after repair on the tree, read -15.2 ps on the global route's
parasitics after repair and -39.5 ps after extraction. Sign-off counts 119
endpoints that miss. Of the 111 in the flow's own extracted timing, 110 are
reached from the input ``slot_grant``:

::

    400.0  604.8 v input external delay
      8.3  613.1 v slot_grant (in)
     20.1  633.2 v input7157/Y (BUFx12f_ASAP7_75t_SL)
     ...   fourteen cells of select logic, buffered to 17 and 50 loads
     25.1  869.1 v place5132/Y (BUFx24_ASAP7_75t_SL)
     68.6  937.7 v place5131/Y (BUFx12f_ASAP7_75t_SL)
     ...
     32.3 1087.1 ^ _30347_/Y (AOI22x1_ASAP7_75t_SL)
                  g_encode[0].u_encode.data[20]/D (td_wdata_q)
    -39.5   slack (VIOLATED)

``slot_grant`` arrives 400 ps after the mean clock arrival, as the port
budget allows, and in the same cycle the bank decides between a port
request, a replay and its own work and selects the source of the 128-bit
``td_wdata_q`` and of the pending-mark and hint registers (``u_lines.hint_q``,
``u_lines.mark_q``). That is 20 cells after the input, so the 5% derate on
both clock paths (35 ps between the late reference register and the early
capture register) and the extracted wires of the 50-load select net leave
no slack. Repair cannot split the select further. The RTL has to form the
select from state registered in the previous cycle, leaving ``slot_grant``
one gate from the registers. The remaining endpoint is the enable of a clock
gate, reached from a data macro's read data at -2.6 ps.

Hold needed 4,293 buffers, 3,520 of them on the scan paths between
neighbouring flops of a chain, where the clock skew of up to 52 ps exceeds the
flops' clock to output time at FF.

4 Figures
=========

The figures of both runs are given in the following table, at SS for setup
and FF for hold, from the extracted parasitics.

==============================  ==============  ==============
Item                            bank-6          bank-7
==============================  ==============  ==============
Cells (no fillers or taps)      28,451          28,997
Utilization                     59.3%           59.1%
SLVT share                      15.3%           17.1%
Hold buffers                    3,453           4,293
Global route overflow           0               0
Router markers                  2               0
Wire length                     266,745 um      264,384 um
Setup WNS                       -5.3 ps         -39.5 ps
Setup TNS                       -32.4 ps        -577.7 ps
Hold WNS                        +0.8 ps         +8.4 ps
Mean insertion from the pin     not measured    172.5 ps
Register skew                   not measured    51.8 ps
==============================  ==============  ==============

The routed tree of run bank-7 reaches the registers at 172.5 ps on the mean
from the clock pin at SS (202.9 ps at the latest), 134.9 ps at TT and
115.6 ps at FF. No register or macro clock pin is over 60 ps at any corner.
The global route used at most 32.5% of a layer (M3). The routed bank is shown
below, with its clock buffers and gates in orange.

.. image:: bank_route.png

5 Not checked
=============

All timing here rests on the typical-only fakeram views, derated by 10%, and
is an estimate on the macro paths. The results of the sign-off run are in
``signoff/pending``.
