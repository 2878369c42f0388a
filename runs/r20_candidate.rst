.. ===========================================================================
.. r20_candidate.rst  Release candidate of the shallower clock tree
.. ===========================================================================

r20 Release Candidate of the Shallower Clock Tree
=================================================

Started on 2026-12-27 at 10:14 as ``make signoff NUM_THREADS=10`` in a
clean clone of cb27115 with an empty build folder, an empty HOME and a bare
environment (``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``
only), with the make and its children on cores 0 to 9. No stage was run outside
make in its folder. Once the GDS stage had passed, ``signoff run
signoff/bfd.toml --record`` ran on the same build folder from the same
clone, with the lock in place, on cores 10 to 14, and its
``runs/signoff.csv`` is the record that the release run is held to.

Two earlier starts of the make were stopped in their global placement: one
of 3b4f727, once t19e showed that its wire repair left the copies of
``u_ingress/_1898_`` without room for hold, and one of 15960e2, once t19g
showed the scan order by clock net (record t19, Tree Stage Trials for a
Shallower Clock Tree).

1 Stages
--------

The make ran from 10:14:32 to 13:07:16 (2 h 53 min) and exited with the
sign-off run's failure of the record check alone (section 2). The table
below gives each stage.

============ ======== ==========================================================
Stage        Time (s) Result
============ ======== ==========================================================
synthesis    93       52,954 cells, the same netlist as r19's
floorplan    27       die 178.038 x 142.830 um; ``clk`` at x 89.00 um
gpl          408      branch gates beside ``clk``
place        165      HPWL 321,449.9 um; scan-enable tree worst slew 115.4 ps
                      on the estimate
cts          725      39 leaf gates split into 189 copies, 70 copies lifted;
                      5 chain ends and the chain starts moved, one buffer
                      ahead of the decode gate, 11 port clock delay buffers;
                      chains ordered by clock net (hops between clock nets
                      3,729 to 560); setup -6.3 ps SS, hold +9.5 ps FF;
                      2,317 hold buffers; 55,087 cells
grt          582      0 overflow, 443,136 um; setup +0.1 ps SS, hold +10.1 ps
                      FF after one repair round; 55,138 cells
route        2,599    9,581 / 536 / 214 / 1 / 0 violations
eco          3,671    round 0: setup -3.1 ps, hold -3.1 ps, no slew over 288 ps;
                      round 1: hold buffers added, every signal net routed
                      again from its guides: 9,630 / 544 / 208 / 0
                      violations; extracted again: setup +2.8 ps, hold
                      +7.9 ps, no miss left
final        424      55,287 cells
gds          22
views        208      LEF and netlist; Liberty at SS (79 s) and FF
============ ======== ==========================================================

The sign-off run, the own checks and the views with their read-back then
ran side by side. The own checks passed (ready paths, unit cells, scan
shift of 8 chains, four-state on the RTL and the netlist, cell share, idle
ratio, port slack, and the floorplan check with the tree stage's root
cells), and the read-back passed at SS and FF at both balance points. The
sign-off run passed 28 checks and failed the record check alone: against
the commit's record, which holds r19's figures, the cell area (6,720.9
against 7,051.2 um2) and the wire (355,060 against 365,790 um) moved by
more than 2%. The ``--record`` run had not yet written its record when the
make's sign-off run read it. The ``--record`` run itself, from 12:40 to
13:22, read SIGNOFF PASS with 28 checks passed, the record check not
applicable, and the same figures; its ``runs/signoff.csv`` is committed
with this record.

.. image:: ../doc/images/bfd_final_r20.png

The picture shows r20's GDS on M3 to M7, drawn by ``flow/gds_image.py``
in the GDS stage. ``doc/images/bfd_ir_r20.png`` is its static drop, drawn
by ``scripts/ir_map.py`` from the sign-off run's drop files.

2 Figures
---------

The table below gives r20's figures against r19's (Release 1.1). Timing,
slews, port-register skew, IR drop and power are the sign-off run's; the
clock arrival is the views' arrival file; hold buffers, tree buffers and
clock gates are counted in the databases; the branch arrivals are the
final stage's report on the final parasitics.

===================================== ====================== ======================
Item                                  r19                    r20
===================================== ====================== ======================
Setup SS / TT / FF, func (ps)         +8.2 / +93.7 / +137.9  +3.4 / +97.0 / +137.4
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
Branch means at FF, final (ps)        275.7 / 295.3 / 287.3  172.9 / 189.9 / 182.1
                                      / 287.1 / 102.4        / 168.3 / 75.0
Tree buffers                          930                    370
Delay-chain / balance buffers         84 / 27                0 / 8
Clock gates                           42                     231
Hold buffers, tree stage / final      5,505 / 6,179          2,317 / 2,502
Port-register skew SS / TT / FF (ps)  36.6 / 26.0 / 20.0     31.5 / 25.9 / 23.0
Clock slew at TT (limit 60 ps)        25.1 ps                58.7 ps
Worst slew at SS (limit 288 ps since  309.3 ps               275.2 ps
r20, 320 ps before)                   (``output5597/A``)     (``u_engines/_4092_/A2``)
Scan-enable tree at SS                117.6 ps               113.6 ps
IR drop VDD / VSS                     2.51% / 2.85%          1.69% / 2.85%
Power, workload at TT                 74.20 mW               73.35 mW
Clock / registers / logic / memories  4.80 / 5.03 / 5.17 /   4.19 / 5.01 / 4.96 /
(mW)                                  59.19                  59.19
Idle ratio                            0.1234                 0.0757
Cells, final / cell area              59,285 / 7,051.2 um2   55,287 / 6,720.9 um2
SLVT share                            144 (0.24%)            178 (0.32%)
Wire, sign-off                        365,790 um             355,060 um
Utilization                           51%                    49%
===================================== ====================== ======================

The hold buffers of the final database by class, from
``scripts/hold_buffers.tcl``, are given in the table below.

============================ ======== ========
Class                        r19      r20
============================ ======== ========
register, same branch        2,413    416
memory input                 1,453    634
port input                   1,341    896
register, two branches       953      534
gate enable, output port     19       22
total                        6,179    2,502
of which to a scan input     3,143    371
============================ ======== ========

The port slack counted from the mean arrival at SS (own check) read
hard-read +146.4, ``hr_ready`` +115.7, host +71.1, fallback +84.5, AHB
+1,365.4 and scan +164.7 ps. The read-back in the four-instance top had
its least setup at 75.0 ps (``hr_ready``, SS, midpoint) and its least hold
at 10.7 ps (``hr_data[12]``, FF, midpoint). Router and deck DRC found
nothing (258 rules), LVS passed, and the bench gave 379.31 cycles per
codeword and a flip latency of 4 cycles.

3 Stage checksums
-----------------

``scripts/stage_checksums.sh`` on r20's build folder gave the sha256 of a
DEF written from each stage's database and of the database itself, for
comparison with the release run:

    2_floorplan  def 60314544a556a292219b2ff7e708364086d3080333d2c3b5d29e0033454f7e72  odb 6dd2c49fb6661affa445ebd63d93c066052d24c231db2061c3266fad46a6a825
    3_1_gpl      def 1e2f0875c37d3e9e4175f592d37bb689854177146740e36d25291b6fbd9d2032  odb 0f41e5fd4ac881ad4d842ec1b44f42668822fce3f4e676169f690ba846cb8a7e
    3_2_place    def 69631bf33fc745b51bb898bbd9d12b19e3f79c957b403fea059f3eab23e0a506  odb 4750b074aea3d65d31bdd553dc48b79860f9eed99a00b7d3bf8fa8e645e1169b
    4_0_tree     def f0ca5cdf865ed13bcec3706fd2a80ba526583c22cf45b2efe952a4f9be62cbf8  odb a6e5950f424b25904efefc76d00175f3544957249618c6c8641a6820ed39090d
    4_cts        def 08d7d8bb7c457a37d6faebe502c3acafa395eb50fb925fc91da1d803580eaff9  odb bd735964a4224e153050f1b063b1944891fee14c19ca7d0ddbb6814b47be6514
    5_1_grt      def 22638c41937df4c2eaad3b64a0463af55a82e45712fba89ee9cabb5f55e59d6f  odb 625463be61968eabcee57ab4fa6abf478d2c480991c93527bffeaaaa73e631a0
    5_2_route    def 9f95762edd266a71f348d42b7e6e30862a7821bf0c3fbe2ce311d362cc9abb47  odb 8a2a8bac0043c5883d1b29476b55727fb4e7d0378c15b193b1f5f1a00c915ac7
    5_3_eco      def 6257139b43fd9fa9a005bf294c8aed1d111766f8b3ea09a9bc945525a5cc4eda  odb b6159e6d3e1c753ee3db86facfaaad57c7f96ebaaa6a1e8807d4ecceb348b76f
    6_final      def 0a2d851104c6decfcc10c202ea5df3fd8e56960099f08ef13d9fa6849383c235  odb ee4c4443f04f9689f598f50c00b4d1e0c785b8ba57c19c5a17c273f8a4b238e3

4 What is left
--------------

- The clock slew at TT reads 58.7 ps on the clock pin of
  ``u_ingress/u_init_syndrome/low_q[276]``, within 1.3 ps of the limit. It
  is a register of a leaf-gate copy of up to 24 registers within 30 um,
  which a single ICGx4 drives; r19's leaf buffers read 25.1 ps at most.
- The ingress branch spreads over 143.3 ps at SS. Its registers behind
  copies come a copy delay after the few that sit on leaves of their own.
- The port-input class of hold buffers (896) is still the largest. It ends
  at ``u_ingress/beat_data``, whose copies at the west edge come last of
  the ungated root (``u_ingress/beat_data[106]`` is the latest port
  register at every corner).
- The ECO and the later stages have not been run twice on one input, and
  the release run will be the first repeat.

