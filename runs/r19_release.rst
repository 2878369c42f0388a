.. ===========================================================================
.. r19_release.rst  Release 1.1: one make from a clean clone
.. ===========================================================================

r19 Release 1.1
===============

Started on 2026-12-27 at 03:50 as ``make signoff NUM_THREADS=10`` in a
clean clone of 167cdef with an empty build folder, an empty HOME and a bare
environment (``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``
only), with the make and its children on cores 0 to 9. No stage was run outside
make in its folder. Once the GDS stage had passed, ``signoff run
signoff/bfd.toml --record`` and then ``--release`` ran on the same build
folder from the same clone, with the lock in place.

167cdef holds one change against a0c726d, whose make (r18) had been
stopped in its tree stage: the tree stage keeps the registers on port
paths near the mean clock arrival (the record "t18 Port Registers Near the Mean Clock Arrival").
Every other change since r16 went through r17 (the record "r17 Release Candidate: Output Registers and a Repeatable Flow").

1 Stages
--------

The make ran from 03:50:37 to 07:41:08 (3 h 50 min) and exited 0. The
table below gives each stage.

============ ======== ==========================================================
Stage        Time (s) Result
============ ======== ==========================================================
synthesis    84       52,954 cells, the same netlist as r17's
floorplan    20       die 178.038 x 142.830 um
gpl          485      314 output registers fixed at their pins
place        114      HPWL 318,841.4 um; scan-enable tree of 289 leaves,
                      37 and 5 branch buffers, worst slew 110.2 ps on the
                      estimate
cts          925      5 chain starts moved, one buffer ahead of the decode
                      gate, 4 port clock delay buffers (section 3); 5,505
                      hold buffers; 58,605 cells
grt          752      0 overflow, 455,115 um; setup +1.4 ps SS, hold +10.0 ps
                      FF after two repair rounds; 58,749 cells
route        3,570    9,413 / 570 / 222 / 6 / 0 violations
eco          5,285    round 0: setup -16.0 ps, hold -4.5 ps, no slew miss;
                      round 1: one cell sized up and hold buffers added,
                      every signal net routed again from its guides (56,598
                      nets): 9,766 / 881 / 682 / 0 violations; extracted
                      again: setup +8.3 ps, hold +7.3 ps, no miss left
final        428      59,285 cells
gds          23
views        315      LEF and netlist; Liberty at SS (90 s) and FF (122 s)
============ ======== ==========================================================

The sign-off run, the own checks and the views with their read-back then
ran side by side. The sign-off read SIGNOFF PASS, the own checks passed
(ready paths, unit cells, scan shift of 8 chains, four-state on the RTL and
the netlist, cell share, idle ratio 0.1234, port slack) and the read-back
passed at SS and FF at both balance points. The make's sign-off run passed
its record check only because the ``--record`` run, started from the same
clone once the GDS stage had passed, had written ``runs/signoff.csv`` in
that clone by then (07:35); against the file of the commit, whose figures
come from r16, the check would have failed, as r17f's did. The figures
that the record run wrote are the ones committed with this record.

2 Sign-off
----------

``signoff run signoff/bfd.toml --record`` (07:05 to 07:35) and then
``--release`` (from 07:35) ran on the make's build folder in the same
clone, the release run with the lock in place. The record run wrote 19
figures to ``runs/signoff.csv`` (committed here). The release run ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bfd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures and items equal those of the make's sign-off run, but for the
lock's items and the paths of its own folder. Release 1.1 is this
database, from 167cdef.

The table below gives the sign-off figures beside r17f's.

============================= ============================ ============================
Figure                        r17f                         r19
============================= ============================ ============================
Setup func SS / TT / FF       +9.2 / +83.5 / +122.7 ps     +8.2 / +93.7 / +137.9 ps
Output setup SS / TT / FF     +71.6 / +148.7 / +193.1 ps   +64.8 / +146.0 / +190.7 ps
Hold func SS / TT / FF        +26.5 / +16.8 / +10.5 ps     +27.0 / +18.5 / +7.3 ps
Setup shift SS / TT / FF      +713.2 ps or more            +722.6 / +776.0 / +805.0 ps
Setup and hold TNS            0 in every mode and corner   0 in every mode and corner
Port-register skew SS/TT/FF   45.7 / 33.5 / 26.7 ps        36.6 / 26.0 / 20.0 ps, 0 of 467
                              (4 of 467 over at SS)        over (limit 44.45)
Clock slew TT                 25.2 ps                      25.1 ps, 0 of 6,253 pins over
Worst slew SS (limit 320)     297.4 ps,                    309.3 ps, ``output5597/A``
                              ``u_ingress/u_init_syndrome`` (the port buffer of
                              ``/g_row[0]/place4476/A``    ``scan_out[0]``)
Scan-enable tree, worst slew  120.4 ps                     117.6 ps (340 nets)
Routing                       0 / 0 / 0 of 59,568 nets     0 / 0 / 0 of 60,123 nets
DRC, kit deck                 258 rules, pass              258 rules, pass
IR drop VDD / VSS             2.38 / 2.85%                 2.51% (17.6 mV) / 2.85% (20.0 mV)
Power (workload, TT)          74.11 mW                     74.20 mW
Idle ratio                    0.1213                       0.1234
Cells, cell area              58,730, 7,009.8 um2          59,285, 7,051.2 um2
SLVT share                    136 cells, 0.23%             144 cells, 0.24%
Die, core, utilization        25,429 um2, 24,741 um2, 50%  25,429 um2, 24,741 um2, 51%
``codeword_cycles``           379.31                       379.31
Flip latency                  4 cycles                     4 cycles
Coverage, mutants             99.87 / 99.53%, 27/30, 17/20 99.87 / 99.53%, 27/30, 17/20
============================= ============================ ============================

The worst setup path at SS is now ``fb_ready`` into
``u_handoff/fb_data_out_n[14]``; hold at FF, 7.3 ps, is
``u_ingress/u_init_syndrome/syndrome[435]`` into
``u_syndrome/syndrome_q[435]``. The VDD drop peaks at the buffer that the
tree stage put ahead of the decode gate, beside the clock pin, and the VSS
drop at a memory clock buffer of ``u_dec1``. The drop figures rest on the
memories' typical-only models and are estimates.

3 Port Registers and the Clock Tree
-----------------------------------

The tree stage's report (``cts_port_registers.txt``) read, on its own
estimate:

.. code-block:: text

    before: 467 core_clk port registers from -53.1 to 43.9 ps of the mean arrival
    scan chain starts moved: 5
    after 1 centring buffer(s): 467 core_clk port registers from -61.5 to 35.5 ps of the mean arrival
    port_clock_delay_1 ahead of u_ingress/beat_valid$_DFF_P_, u_ingress/beat_last$_DFF_P_
    port_clock_delay_2 ahead of u_ingress/discarding$_DFF_P_, u_ingress/ready$_DFF_P_
    port_clock_delay_3 ahead of u_ingress/accepted$_DFF_P_
    port_clock_delay_4 ahead of u_core_reset/reset_port$_DFF_P_
    after delay step 1: 467 core_clk port registers from -35.2 to 35.5 ps of the mean arrival

On the routed database with the ECO's extraction, before its repair, the
port registers lay from -30 to +40 ps of the mean at SS, and sign-off read
the latest, ``u_handoff/fb_data_out_n[27]``, 36.6 ps after the mean.

The table below gives the clock branches at SS on the final parasitics,
from the final stage's report, beside r17's.

========================= ======= ================== ==================
Branch                    Pins    r17 mean, spread   r19 mean, spread
========================= ======= ================== ==================
root (ungated)            959     461.1, 87.6 ps     461.3, 86.5 ps
``u_gate_decode/u_icg``   2,084   467.2, 30.2 ps     488.7, 29.9 ps
``u_gate_handoff/u_icg``  899     482.0, 70.3 ps     480.0, 71.1 ps
``u_gate_ingress/u_icg``  1,925   478.1, 69.9 ps     475.8, 70.4 ps
``ahb_clk`` root          393     174.6, 22.7 ps     174.0, 23.0 ps
========================= ======= ================== ==================

The decode branch now arrives 21.5 ps later, which moved the mean of
``core_clk`` from 472.1 to 478.7 ps. At FF the branches lie from 275.7
to 295.3 ps.

``scripts/hold_buffers.tcl`` counted the hold buffers of the tree stage's
database and of the final one.

============================= ======== ======== ========
Class                         r17 cts  r19 cts  r19 final
============================= ======== ======== ========
register, same branch         2,083    2,068    2,413
memory input                  1,398    1,442    1,453
port input                    1,083    1,313    1,341
register, two branches        588      663      953
gate enable and output port   11       19       19
total                         5,163    5,505    6,179
============================= ======== ======== ========

In the tree stage the port inputs took 230 more than in r17, 1,201 of
them into the root, and the register pairs across branches 75 more, with
the decode branch's later clock. From the tree stage to the final database
the hold buffers grew by 674 and the cells by 680. The ECO's log printed
70 hold buffers for its round while its database holds 536 cells more
than the routed one, so that log undercounts, as r13's and r15's did.

4 Ports
-------

``scripts/port_slack.tcl`` counts every port budget from the mean clock
arrival at SS (floor 44 ps). The read-back loads the views in the
four-instance top at SS and FF, with the top's registers at the views'
mean arrival and at the Liberty midpoint. The table below gives the worst
setup of each group, in ps.

============================== ========== ============ ============ ============
Port group                     Macro,     Read-back    Read-back    Read-back
                               from mean  SS, mean     SS, midpoint FF, least
============================== ========== ============ ============ ============
hard-read inputs               +98.7      +144.4       +153.3       +305.4
``hr_ready``                   +145.3     +145.6       +136.7       +273.8
host outputs, ``host_ready``   +116.7     +153.4       +144.5       +268.0
fallback outputs, ``fb_ready`` +77.4      +81.2        +72.3        +212.0
AHB                            +1,360.6   +1,362.4     +1,363.8     +1,648.8
scan                           +116.6     +119.5       +110.6       +256.9
============================== ========== ============ ============ ============

The least hold in the read-back is +22.3 ps at FF with the top at the mean
(``fb_status[19]``) and +26.9 ps at the midpoint (``ahb_hwdata[15]``).
The worst fallback path in the macro is ``fb_valid``, whose register
drives its port through an inverter. In the views the midpoint of the
Liberty clock tree paths of ``clk`` lies 8.9 ps (SS) and 6.9 ps (FF)
before the mean arrival.

5 Repeatability
---------------

r19t made the same make from another clean clone of 167cdef, with its own
empty build folder and 10 threads on cores 10 to 14, through global route,
and then ``make route`` in the same clone (6,288 s for the route on five
cores). ``scripts/stage_checksums.sh`` gave these sums (first 12 hex
digits).

============ ============ ============ ============ ============
Stage        DEF r19      DEF r19t     odb r19      odb r19t
============ ============ ============ ============ ============
2_floorplan  ea7a5735a8ba same         777eda8fb755 same
3_1_gpl      5acb151ecf4a same         8291f15b7d64 same
3_2_place    3bb53969595d same         86d72ad75f00 same
4_0_tree     9f1f374ce29f same         76cfdc71f4d4 same
4_cts        3645cb72734f same         b49404f5e0eb same
5_1_grt      18c3285181ce same         7f7c8a53fe9e b204e4296b31
5_2_route    0caf666dccd9 same         5123c31f87b2 7b9a9eace208
============ ============ ============ ============ ============

The synthesized netlists were equal too. Every DEF is the same through
detailed route, and every database through the tree stage. The two
databases after global route differ in 467 bytes and after detailed route
in 704. A dump of both, on one thread, of every net's route guides and of
every instance pin's preferred access points (layer and place) found them
equal, in order, after either stage. What differs is the numbering: after
global route, five instances of ``AO21x1_ASAP7_75t_SL`` in ``u_handoff``
(``_5791_``, ``_6350_``, ``_6740_``, ``_6805_`` and ``_7084_``) belong to
other pin-access classes of that cell in each run, and after detailed
route the access points of their ``Y`` pins carry other ids. The same
check on r17 and r17t found the same kind of difference on
``_6935_`` and ``_7132_``. The pin access that global route runs
(``pin_access``) and the detailed router number the classes and access
points in the order in which their threads finish. On one thread the
step would take about 31 minutes (r17's global route log: 30 min 49 s of
CPU, 3 min 7 s elapsed on 10 threads), so it was left on 10 threads. The
ECO and later stages of r19t were not run.

6 Not Run or Open
-----------------

* The worst slew of the design, 309.3 ps at SS on the input of the
  ``scan_out[0]`` port buffer, which the end flop of chain 0 drives over a
  long wire, lies within 10% of the 320 ps limit. The scan-enable tree
  itself reads 117.6 ps.
* The make's sign-off record check read the record that the ``--record``
  run had written into the same clone (section 1).
* Hold at FF is 7.3 ps, above the 5 ps that a block keeps for the chip top.
* The clock pin still lies under the south memory pair's west macro, and
  ``u_gate_ingress/u_icg`` sits 79.8 um from it. Not changed.
* The database after global route and after detailed route repeats in
  content but not in its numbering of pin-access classes (section 5).
