.. ===========================================================================
.. r21_release.rst  Release 1.2: one make from a clean clone
.. ===========================================================================

r21 Release 1.2
===============

Started on 2026-12-27 at 13:52 as ``make signoff NUM_THREADS=10`` in a
clean clone of 699d29f with an empty build folder, an empty HOME and a bare
environment (``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``
only), with the make and its children on cores 0 to 9. No stage was run
outside make in its folder, and nothing else ran in the clone while the
make ran. Once the make had ended, ``signoff run signoff/bfd.toml
--release`` ran on its build folder from the same clone, with the lock in
place, on cores 0 to 9.

699d29f holds the flow of cb27115, whose candidate run r20 wrote the record
that ``runs/signoff.csv`` holds (record r20, Release Candidate of the
Shallower Clock Tree); the commits between them add records and README
lines only.

1 Stages
--------

The make ran from 13:52:14 to 16:37:52 (2 h 46 min) and exited 0.
The table below gives each stage; every result is the same as r20's
(section 3).

============ ======== ==========================================================
Stage        Time (s) Result
============ ======== ==========================================================
synthesis    58       52,954 cells, the same netlist as r20's
floorplan    18       die 178.038 x 142.830 um; ``clk`` at x 89.00 um
gpl          308
place        103
cts          580      39 leaf gates split into 189 copies; 2,317 hold buffers
grt          517      0 overflow
route        2,452
eco          3,826    one round; no miss left
final        397      55,287 cells
gds          22
views        185      LEF and netlist; Liberty at SS (65 s) and FF (67 s)
============ ======== ==========================================================

The sign-off run, the own checks and the views with their read-back then
ran side by side. The sign-off run read SIGNOFF PASS
with 29 checks passed; its record check passed all 21 items against the
committed ``runs/signoff.csv``, which r20's ``--record`` run wrote. The own
checks passed (ready paths, unit cells, scan shift of 8 chains, four-state
on the RTL and the netlist, cell share, idle ratio 0.0757, port slack, and
the floorplan check with the tree stage's root cells 1.6 to 3.4 um from
their pins), and the read-back passed at SS and FF at both balance points.
Every figure and item of the sign-off run, of the own checks and of the
read-back equals r20's.

.. image:: ../doc/images/bfd_final_r20.png

The GDS stage of r21 drew the same picture as r20's, byte for byte, so the
committed file of r20 stands for both: r21's GDS on M3 to M7, drawn by
``flow/gds_image.py``. ``doc/images/bfd_ir_r20.png``, r20's static drop, is also the
map that ``scripts/ir_map.py`` drew from the drop files of r21's sign-off
run, byte for byte.

2 Sign-off
----------

The make ended at 16:37:52. ``signoff run signoff/bfd.toml --release -D
build=build/bfd`` then ran on its build folder from the same clone, with
the lock in place, from 16:38:18 to 17:00:14, on cores 0 to 9. It ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bfd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures and items equal those of the make's sign-off run, but for the
lock's items, the checks' run times and the paths of its own folder.
Release 1.2 is this database, from 699d29f.

The table below gives the sign-off figures of r21 beside r19's (Release
1.1). Timing, slews, port-register skew, IR drop and power are the make's
sign-off run's; the clock arrival is the views' arrival file; hold
buffers, tree buffers and clock gates are counted in the databases; the
branch arrivals are the final stage's report on the final parasitics.

===================================== ====================== ======================
Item                                  r19 (Release 1.1)      r21 (Release 1.2)
===================================== ====================== ======================
Setup SS / TT / FF, func (ps)         +8.2 / +93.7 / +137.9  +3.4 / +97.0 / +137.4
Output setup SS / TT / FF (ps)        +64.8 / +146.0 /       +111.3 / +176.2 /
                                      +190.7                 +210.9
Hold SS / TT / FF (ps)                +27.0 / +18.5 / +7.3   +29.5 / +18.5 / +7.9
Setup, shift SS / TT / FF (ps)        +722.6 / +776.0 /      +725.5 / +779.7 /
                                      +805.0                 +807.7
TNS, every mode and corner            0                      0
Mean ``clk`` arrival, views (SS / FF) 462.2 / 280.2 ps       282.7 / 170.9 ps
Branch means at SS, final (ps)        root 461.3, decode     root 285.0, decode
                                      488.7, handoff 480.0,  317.9, handoff 299.7,
                                      ingress 475.8, AHB     ingress 282.8, AHB
                                      174.0                  129.1
Branch spreads at SS (ps)             86.5 / 29.9 / 71.1 /   88.4 / 35.6 / 90.6 /
                                      70.4 / 23.0            143.3 / 63.3
Tree buffers                          930                    370
Delay-chain / balance buffers         84 / 27                0 / 8
Clock gates                           42                     231
Hold buffers, tree stage / final      5,505 / 6,179          2,317 / 2,502
Port-register skew SS / TT / FF (ps)  36.6 / 26.0 / 20.0     31.5 / 25.9 / 23.0
Clock slew at TT (limit 60 ps)        25.1 ps                58.7 ps
Worst slew at SS                      309.3 ps (limit 320)   275.2 ps (limit 288)
Scan-enable tree at SS                117.6 ps               113.6 ps
Routing, opens / shorts / rules       0 / 0 / 0 of 60,123    0 / 0 / 0 of 56,125
                                      nets                   nets
DRC, kit deck; LVS                    258 rules, pass; pass  258 rules, pass; pass
IR drop VDD / VSS                     2.51% / 2.85%          1.69% / 2.85%
Power, workload at TT                 74.20 mW               73.35 mW
Clock / registers / logic / memories  4.80 / 5.03 / 5.17 /   4.19 / 5.01 / 4.96 /
(mW)                                  59.19                  59.19
Idle ratio                            0.1234                 0.0757
Cells, final / cell area              59,285 / 7,051.2 um2   55,287 / 6,720.9 um2
SLVT share                            144 (0.24%)            178 (0.32%)
Wire, sign-off                        365,790 um             355,060 um
Utilization                           51%                    49%
``codeword_cycles``; flip latency     379.31; 4 cycles       379.31; 4 cycles
Coverage; mutants                     99.87 / 99.53%;        99.87 / 99.53%;
                                      27/30, 17/20           27/30, 17/20
===================================== ====================== ======================

The port slack counted from the mean arrival at SS (own check) read
hard-read +146.4, ``hr_ready`` +115.7, host +71.1, fallback +84.5, AHB
+1,365.4 and scan +164.7 ps. The read-back in the four-instance top had
its least setup at 75.0 ps (``hr_ready``, SS, midpoint) and its least hold
at 10.7 ps (``hr_data[12]``, FF, midpoint); with the top at the mean, at
104.0 ps (``host_ready``, SS) and 25.6 ps (``host_data[56]``, FF). The
hold buffers of the final database by class (``scripts/hold_buffers.tcl``,
on r20's database, which r21's equals) are: same branch 416, memory inputs
634, port inputs 896, two branches 534, gate enables and output ports 22;
371 of them feed a scan input.

3 Repeatability
---------------

``scripts/stage_checksums.sh`` on r21's build folder gave the same sha256
as on r20's for the DEF written from each stage's database and for the
database itself, from the floorplan to the final stage (the sums are in
record r20, section 3). The synthesized netlist, the final DEF and netlist,
the Liberty views, the arrival files, the LEF and the SDCs are the same
bytes. The GDS differs only in the date fields of its library and
structure headers: with those 117 records' dates set to zero, both files
have the sha256 ``28697d7e40a0...``. The SPEF files differ only in their
``*DATE`` line.

So the ECO, the final stage, the GDS and the views repeated for the first
time, and the pin access of global and detailed route numbered its classes
the same way in both runs. r19 and r19t had differed in that numbering
(record r19, Release 1.1, section 5); its cause, the order in which the
pin access's threads finish, is still there, so another run can differ
in it.

4 Clock Slew at TT
------------------

``runs/probes/leaf_clock_slew.tcl`` read the clock slew at TT at every
register clock pin on r20's final database and the TT parasitics of r20's
``--record`` run; r21's final database is the same. It found the sign-off's
58.7 ps at ``u_ingress/u_init_syndrome/low_q[276]``, and::

    register clock pins over 40 ps at TT: 411
    register clock pins over 45 ps at TT: 71
    register clock pins over 50 ps at TT: 40
    register clock pins over 55 ps at TT: 9
      58.7 ps  u_ingress/u_init_syndrome/_6764__leaf_12      ICGx4_ASAP7_75t_L     24 loads
      54.0 ps  u_ingress/u_init_syndrome/_6767_              ICGx4_ASAP7_75t_L     23 loads
      50.2 ps  u_handoff/_8723__leaf_7                       ICGx4_ASAP7_75t_L     22 loads
      46.6 ps  u_ingress/u_init_syndrome/_6765_              ICGx4_ASAP7_75t_L     23 loads
      45.0 ps  u_ingress/u_init_syndrome/_6764__leaf_24      ICGx4_ASAP7_75t_L     24 loads

Of the drivers, the 123 ICGx4 copies reach 37.1 ps on average at their
slowest pin, the 52 ICGx3 copies 31.1 ps and the 51 ICGx2 copies 17.0 ps;
no register behind a buffer reads over 37.2 ps. The worst copy's net, read from
the final DEF and SPEF, carries 51.7 um of wire (M2 7.2, M3 24.5, M4
20.0 um) and 8.2 fF, where ``_6764__leaf_4``, another copy of 24
registers, carries 28.8 um and 4.5 fF and reads 40.3 ps. The copies are
sized by their register count alone (up to 8, 16 and 24 for ICGx2, x3 and
x4), so a copy whose registers lie spread along a row and whose net routes
long on M3 and M4 comes close to the limit. Sizing copies by their
estimated wire as well, or a smaller register count for ICGx4, would be
the next step; no flow change was made after r20, since it would need a
new candidate.

5 Not Run or Open
-----------------

* The clock slew at TT is within 1.3 ps of its limit (section 4).
* The ingress branch spreads over 143.3 ps at SS, and the port-input class
  of hold buffers (896 of 2,502) is still the largest (record r20,
  section 4).
* The Liberty midpoint of ``clk`` lies 44.0 ps (SS) and 25.9 ps (FF)
  before the mean arrival (r19: 8.9 and 6.9 ps); the read-back passes at
  both balance points.
* The six mutant survivors of the sign-off's mutant check are the six
  kinds of record f04 (the ``add_valid`` reset, the decode gate's test
  enable, the read terms of ``dec0_read_enable`` and ``ch1_ce``,
  ``~copy_pass`` in ``alone_idle`` and the reset of ``accept_settle``),
  under other draw numbers, since the RTL's line numbers moved.
