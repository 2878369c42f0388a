.. ===========================================================================
.. r15_closing_run.rst  Closing run from one uninterrupted make signoff
.. ===========================================================================

r15 Closing Run: One Uninterrupted make signoff
===============================================

Started on 2026-12-26 at 08:13 as ``make signoff NUM_THREADS=10`` in a
clean clone of fde190a in a scratch folder with an
empty build folder, an empty HOME and a bare environment (``PATH``,
``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` only). Nothing was started
again and no stage was run outside make. fde190a holds three flow changes that
no full run had been through: the sorted synthesis (fcd97bc), the SPEF
name fix in the ECO, extraction and final stages (fc0d0bf), and the ECO's
handling of a route that stops on a pin without an access point (9719461,
5fa3216). From 08:27 the make and its children ran on cores 0 to 9, while
other work used the other five.

1 Stages
--------

============ ======== ==========================================================
Stage        Time (s) Result
============ ======== ==========================================================
synthesis    59       50,092 cells, the netlist of the three sorted syntheses
floorplan    16       die 175.338 x 140.670 um, 5,672.8 um2 of cells
gpl          193
place        121
cts          801      11 memory clock buffers; 2 chain ends moved (chain 1,
                      12.0 to 1.3 ps from the mean, chain 4, 12.1 to 0.6 ps);
                      4,507 hold buffers (r13: 2,756); setup +3.6 ps SS, hold
                      +4.9 ps FF (r13: -18.5 and +5.4); 57,810 cells
grt          821      0 overflow, 444,902 um; setup +1.9 ps SS, hold +9.7 ps FF
                      (r13: +2.7 and +9.1); 58,079 cells
route        2,786    9,297 / 561 / 281 / 0 violations
eco          9,208    round 0: setup +29.1 ps, hold -9.2 ps; round 1: 166 hold
                      buffers, 948 nets routed again, two access-point stops,
                      then every net routed again from its guides: ended at
                      945 violations (section 2)
final        407      58,443 cells; flow timing setup +29.4 ps SS, hold +3.1 ps
                      FF
gds          23
============ ======== ==========================================================

The tree stage balanced the branches to mean arrivals at SS of 515.4
(root), 513.2 (ingress, 5 buffers), 523.2 (decode, 10) and 511.1 ps
(handoff, 9), by its estimates.

The make ran from 08:13 to 12:39 (264 min) and ended on the sign-off
verdict (section 3). r15 has one final database from one uninterrupted
make, but it is not closed: its ECO route ended with violations that no
stage rejected.

2 ECO
-----

Round 0, on parasitics extracted from the routed database: setup +29.1 ps
and hold -9.2 ps over both modes (303 endpoints), no net over the slew
limit, no memory clock pin without a buffer. Round 1 inserted 166 hold
buffers and freed the 948 nets whose pins changed or moved. Its detailed
route then went as follows:

========= =====================================================================
Attempt   Course
========= =====================================================================
1         1,385 and 473 violations, then DRT-1231 at the start of the second
          pass on three scan inputs (``u_counters/snapshot_held[36]/SI``,
          ``u_sequencer/iteration_c[4]/SI``, ``u_sequencer/copy_count[1]/SI``);
          their nets were freed
2         1,860 and 944 violations, then DRT-1231 on
          ``u_ingress/u_init_syndrome/syndrome[437]/SE``; every non-supply
          net lost its wires, 58,325 of them, clock nets included
3         10,820 / 1,477 / 1,245 / 947 violations, then 945 in every pass from
          the fifth to the 64th, the last that the flow allows (47 min)
========= =====================================================================

The route returned without an error and the design had no unrouted net,
so the stage extracted again (setup +29.4 ps, hold +3.1 ps, no slew miss),
found no miss and ended. Neither the route stage nor the ECO stage read
the count in the router's report, which for the ECO stood at 945:

=============== ===== ===== ===== =====
Type            M1    M2    M3    All
=============== ===== ===== ===== =====
Metal spacing   378   536   2     916
Short           0     20    0     20
End of line     0     9     0     9
=============== ===== ===== ===== =====

810 of them lie against the VDD or VSS rails, 716 of those at BUFx12
buffers of the clock tree, on clock nets that carry the tree's
double-spacing rule (173 nets have a non-default rule). The 20 shorts are
10 pairs between signal nets in the initial-syndrome region (for example
``load_syndrome[403]`` against a net of the ECO's hold buffers). These
figures come from the router's report (``reports/eco_drc.rpt``), read
with a few lines of Python against an instance list of the final
database; whether the shorts exist as drawn metal in the GDS was not
checked.

The clean route of the route stage (0 violations) held the same clock
nets with the same rule, so the violations came from routing every net
again. Two changes follow, neither yet through a run: c2b2715 stops the
route and ECO stages when the router ends with violations (tried on r15's
report: it fails with 945; on r13's, empty: it passes; a missing report
fails), and cb6ff4f keeps the clock nets' wires when the fallback routes
the signal nets again (tried on r15's ECO database: 58,326 signal nets
freed, 950 clock nets kept). A trial of that fallback on r15's routed
database is in section 5.

3 Sign-off
----------

``make signoff`` ran the sign-off command beside the own checks:
``SIGNOFF FAIL bfd (not signed off): 27 passed; failed: record; not
applicable: lock, frozen, antenna, rebuilt, levels, faults`` (the lock
compare reads not applicable in a clone, which holds no lock). The
record check failed on two of 21 figures against r13's record: setup
slack 30.7 ps against 5.9 ps (within 17.8 ps allowed) and wire length
363,118 against 355,688 um (within 7,110 allowed). Every other check
passed, among them routing (rules 0 violations, 0 shorts, 0 opens),
DRC (the deck on 54 of the die's 270 windows, 0 markers outside the 15
rules that stock blocks break, 13,033 inside them) and the LVS trace. The
sign-off's routing note says that nets with a non-default rule were held
to the LEF's spacing, not to that rule's; the router's 916 spacing
violations are then mostly a breach of the project's own clock rule, but
its 20 shorts are not explained by that, and the sign-off did not report
them.

``runs/signoff.csv`` was not renewed from r15: a run of ``signoff run
--record`` was started and stopped when the router's count was found.
The record stays r13's.

The table below gives the worst slack of each kind from the sign-off run.

===== ====== ========= ======== ============= ===========
Mode  Corner Setup     Hold     Output setup  Output hold
===== ====== ========= ======== ============= ===========
func  SS     +33.5 ps  +20.7 ps +30.7 ps      +110.5 ps
func  TT     +136.3 ps +11.2 ps +125.9 ps     +74.3 ps
func  FF     +188.3 ps +3.1 ps  +174.7 ps     +51.7 ps
shift SS     +704.3 ps +20.7 ps +5,347.4 ps   +110.5 ps
shift TT     +762.8 ps +11.2 ps +5,535.2 ps   +74.3 ps
shift FF     +795.7 ps +3.1 ps  +5,640.3 ps   +51.7 ps
===== ====== ========= ======== ============= ===========

The worst setup at SS runs from ``u_ingress/beat_valid`` to
``u_ingress/u_rom/shift[9]``, the worst output setup from
``u_handoff/fb_read`` to ``fb_data[85]``; the worst hold at FF from
``u_ingress/u_init_syndrome/syndrome[196]`` to
``u_syndrome/syndrome_q[196]``.

Other figures of the run:

- Clocks: core port registers within 29.5 ps of the mean arrival at SS
  (461.8 ps), 21.7 ps at TT and 17.7 ps at FF, 0 of 439 over the 44.45 ps
  limit; fabric port registers within 13.6 ps; clock slew at most 38.1 ps
  at TT; clock skew 92.5 ps.
- Insertion at SS by branch, from the final stage's report (mean / min /
  max ps): root 452.2 / 433.6 / 478.4, decode 478.3 / 462.6 / 527.8,
  handoff 464.9 / 454.4 / 526.3, ingress 448.0 / 395.5 / 476.4, fabric
  176.8 / 163.2 / 185.9.
- Electrical: no pin over; worst slew 308.5 ps at SS on the test enable of
  ``u_gate_handoff/u_icg`` (limit 320); worst capacitance 14.2 fF of 23.04.
- IR: 2.12% on VDD (14.8 mV, at a balance buffer of ``u_gate_decode``) and
  2.61% on VSS (18.3 mV, at a memory clock buffer of ``u_his0``).
- Power 73.8 mW on the workload at TT.
- Bench 16 of 16, ``codeword_cycles`` 379.31, flip latency 4 cycles,
  coverage 99.87% of lines and 99.50% of branches, mutants 27 of 30 and
  17 of 20. Goals: die area 24,665 um2 (at most 29,000).
- Cells 58,443 at sign-off, 6,820.6 um2, utilization 51.1%; die 175.338 x
  140.670 um, core 173.178 x 138.510 um; 363,118 um of wire; 50,085
  synthesized cells by the sign-off's count.

4 Own checks
------------

On r15's final netlist and database: no clock-gate enable reached from
``host_ready``, ``fb_ready`` or ``hr_valid``; scan shift passes on 8
chains (792, 792, 792, 793, 792, 792, 793 and 393 flops); four-state
passes on the RTL and the netlist with 15 outputs; SLVT 56 of 58,443
cells (0.10%); idle ratio 0.1234 (1.803 mW against 14.611 mW; limit 0.15).

The layout picture (``doc/images/bfd_final_r15.png``, drawn by
``flow/gds_image.py`` in the GDS stage) and the drop map
(``doc/images/bfd_ir_r15.png``, drawn by ``scripts/ir_map.py`` from the
sign-off run's drop files) are kept with this record; the README keeps
r13's, since r15 is not closed.

5 Views, read-back and trials on r15
------------------------------------

These ran on r15's final database although it is not closed, to see how
its figures move against r13's; none of them is a hand-off.

- ``make views integration NUM_THREADS=4`` in r15's clone (no earlier
  stage ran again), 7 min: mean arrival 437.6 ps at SS and 266.0 ps at FF
  for ``clk`` (r13: 424.3 and 258.1), 160.5 and 96.1 ps for ``hclk``.
  The read-back meets every port group at SS and FF at both balance
  points; the closest is ``fb_data[85]`` at SS, 3.1 ps at the mean
  arrival and 3.8 ps at the Liberty midpoint (r13: -7.7 and 4.4 ps).
- ``runs/probes/clock_reference.tcl`` on r15's database (r13 Clock
  Reference): counted from the mean arrival itself, the host outputs have
  +8.3 ps (``host_data[43]``) and the fallback outputs -1.4 ps
  (``fb_data[85]``) at SS (r13: -5.8 and -12.5 ps).
- A trial of cb6ff4f's fallback on r15's clean routed database
  (``5_2_route.odb``, before the ECO): every signal net's wires removed,
  57,962 of them, the 950 clock nets kept, then ``detailed_route`` from the
  guides with 8 threads, started at 12:43. Its first pass ended at 9,791
  violations (the route stage's at 9,297) and its second, at 13:50, at 854
  (the route stage's at 561; r15's ECO fallback, with the clock nets
  freed, at 1,477 before it stood at 945). The trial had not ended when
  the work was landed, and it ends with the session, so whether this
  fallback converges is not known.
