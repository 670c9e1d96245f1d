.. ===========================================================================
.. bank_repro.rst : the signed-off bank rebuilt from a clean checkout
.. ===========================================================================

=====================================================
Run bank-10r: The Signed-Off Bank from a Clean Clone
=====================================================

1 What ran
==========

The bank of run bank-10 was rebuilt from a clean clone of commit da37c25.
Its ``build`` folder started empty, so every stage ran from synthesis and
none was held. The commands below were run in this order, each at four
threads:

::

    make bank-gds FLOW_THREADS=4
    make bank-abstract FLOW_THREADS=4
    signoff run signoff/rpc_bank.toml -j 4 --out build/signoff/bank_repro

Both make runs ended without an error, and the sign-off run ended in
``SIGNOFF PASS`` with every check passing, mutants included. Each stage's
stamp, output and log were then compared with those of run bank-10 in the
main checkout's ``build/rpc_bank``, and the sign-off report with that of
``build/signoff/bank.10``.

2 Run times
===========

The wall-clock time of each stage is given in the following table, from the
time stamps of make's output. The machine was shared with other flow runs
at the time. The detailed route peaked at 12,971 MB.

===================================  ==============
Stage                                Time
===================================  ==============
Synthesis                            39 s
Floorplan                            13 s
Macros, pins, power grid and scan    4 s
Global placement                     1 min 52 s
Detailed placement and its report    2 min 3 s
Scan stitching                       5 s
Clock tree and its three reports     1 min 38 s
Repair                               3 min 30 s
Global route and its repair          9 min 8 s
Detailed route                       75 min 35 s
Eco                                  3 min 27 s
Fill                                 3 s
Final views and clock reports        1 min 53 s
GDS                                  7 s
Abstract, three corners              1 min 5 s
Whole flow to GDS                    1 h 40 min 19 s
Sign-off run                         18 min 33 s
===================================  ==============

3 Comparison with run bank-10
=============================

The stamps of every stage up to global route are equal to those of run
bank-10, and so is every output up to repair, byte for byte. The outputs
are compared in the following table.

=======================================  =========  ===============================
Stage or file                            Stamp      Output
=======================================  =========  ===============================
Synthesis to repair (eleven stages)      equal      equal
Global route                             equal      guides equal, database not
Detailed route, eco, fill and final      differ     databases not equal
``6_final.def``                                     equal
``6_final.v``                                       equal, no line differs
``6_final.spef``                                    equal apart from its date
``6_final.gds``                                     equal apart from time stamps
Abstract LEF and Liberty (SS, TT, FF)               equal
Scan chain record, eco swap list                    equal
Final clock and timing reports                      equal
=======================================  =========  ===============================

The sign-off figures of the two runs are given in the following table. Of
the report's 98 figures, 97 are equal, and the one that differs is the
wall time of the RTL simulation (0.394 s and 0.403 s). The text of every
check item is equal apart from the paths of the output folders. Run
bank-10 wrote its figures into ``runs/signoff.csv``, and this run's
``record`` check compared 18 figures against them and passed.

================================  ==============  ==============
Figure                            Run bank-10     Run bank-10r
================================  ==============  ==============
Verdict                           SIGNOFF PASS    SIGNOFF PASS
Setup WNS at SS                   +2.3 ps         +2.3 ps
Hold WNS at FF                    +7.8 ps         +7.8 ps
Worst slew at SS                  0.260 ns        0.260 ns
Drop, VDD_BANK                    0.78%           0.78%
Drop, VSS                         0.69%           0.69%
DRC violations                    0               0
Router violations                 0               0
Port register skew at SS          36.9 ps         36.9 ps
Register skew at SS               61.7 ps         61.7 ps
Clock insertion, mean SS          198.1 ps        198.1 ps
Power at the workload             44.8 mW         44.8 mW
Synthesized cells                 20,821          20,821
Placed cells                      28,870          28,870
Instances in the final DEF        263,797         263,797
Utilization                       60.0%           60.0%
Wire length                       272,593 um      272,593 um
SLVT cells                        18.7%           18.7%
Mutants caught, all and control   90.0%, 95.0%    90.0%, 95.0%
Line and branch coverage          100.0%, 99.1%   100.0%, 99.1%
================================  ==============  ==============

The final DEF's instances include the fill cells. The SLVT share is that of
the final netlist (5,411 of 28,870 cells), counted with
``scripts/netlist_cells.py``.

4 What differed and why
=======================

The databases are not equal byte for byte from global route on, although
the design in them is. The global route database of this run is 28 bytes
shorter than run bank-10's. Its first difference is the length of a list
of object numbers (1,453 in run bank-10, 1,452 here), which by its form
belongs to the pin access records that ``pin_access`` stores. Instances
with their masters and placement, nets, route guides and the preferred
access point of every instance pin were compared and are equal, and the
global route log is equal line for line apart from its run times. The
stage was run once more on the same repair database in a scratch folder of
the clone. Its database differed from both others again (first at byte
797,310), while its log and guides were again equal. Pin access on four
threads therefore stores its records differently from run to run, and no
later result of this run depended on them. The detailed route log is equal to
run bank-10's apart from run times and memory, and the final DEF is equal
byte for byte.

Every stamp hashes the database that its stage reads, so the stamps from
detailed route on differ from run bank-10's. A global route that runs again
therefore makes make redo the detailed route (75 minutes), even when
nothing else has changed. The hashes of ``6_final.odb`` and ``6_final.gds``
in the sign-off report also differ from run bank-10's, so a rebuilt bank is
matched by its DEF, netlist and parasitics instead. No flow change was
made. The difference costs time and changed no result here, and a stamp
over another form of the database would change every stamp of both levels
and rebuild them.

The shared clock tree script gained its ``CTS_ROOT_NETS`` branch after run
bank-10's route had begun, and its clock tree database was made again with
that script afterwards. The clock tree database of this run is equal to it
byte for byte, and so is the stamp of the repair stage, which hashes that
database and has not changed in run bank-10's folder since before its
route. The committed script therefore gives the signed-off bank.

5 Not run
=========

The project's own final checks (scan shift, the four-state power cycle,
MBIST and flat timing) were not run on the rebuilt bank. The sign-off run
was not recorded. Only four threads were used, so whether the result
depends on the thread count is not known.
