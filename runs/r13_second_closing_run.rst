.. ===========================================================================
.. r13_second_closing_run.rst  Second closing run
.. ===========================================================================

r13 Second Closing Run: Gated Reset Registers, ECO Rounds, Full Parasitics
===========================================================================

Run on 2026-12-25 and 26 as ``make signoff NUM_THREADS=10`` in a clean
clone in a scratch folder with an empty build folder,
an empty HOME and a bare environment. The trials behind its changes are in
t14 Trials before r13. The make was started four times, each time on a
later commit, and each time ran again only the stages whose inputs had
changed:

============ ======= ==========================================================
Start        Commit  Ended
============ ======= ==========================================================
19:22        1bc2745 tree stage: timer crash (SIGSEGV in worst_slack_scene) at
                     its last timing report
20:29        eb20168 ECO: a slew violator's name not found in the database
                     (escaped bit index); stopped by the stage's own check
22:15        30c3220 stopped after a few seconds: a comment edit to
                     flow/cts.tcl after the tree stage had run made make run
                     it again, and the killed run had deleted ``4_cts.odb``
22:16        6bbd010 (flow/cts.tcl as the tree stage ran it) the tree stage
                     again, then global route, detailed route and on
============ ======= ==========================================================

The tree stage of the fourth start gave the same figures as the second's
(timing, 2,756 hold buffers, 57,168 cells), but its database was not the
same byte for byte, so make ran global and detailed route again, and they
too gave the same figures. Synthesis, floorplan and placement ran once,
from 1bc2745. No stage was run outside make.

1 What changed since r12
------------------------

- Synthesis gates registers whose synchronous reset overrides their enable:
  926 flops on the ungated clocks in r12's netlist, 141 in r13's; 42 clock
  gates (r12: 16); 50,110 synthesized cells (r12: 51,874).
- The tree stage buffers the memory clock pins, moves a chain end lying
  more than 10 ps from the mean arrival to the chain's reset flop nearest
  the mean, and runs repair in a second session.
- Repair bounds fan-out at 32.
- The ECO stage repairs in up to two rounds on re-extracted parasitics,
  repairs slew from the extracted misses, and leaves the tie cells alone.
- The flow reads its SPEF with '|' as the divider (t14: 12,486 drivers
  unannotated the old way, 775 now), and its extraction gives the vias the
  kit's resistances.

2 Stages
--------

============ ======== ==========================================================
Stage        Time (s) Result
============ ======== ==========================================================
synthesis    77       50,110 cells
floorplan    21       die 175.662 x 140.940 um, 5,713 um2 of cells
gpl          623      (shared the machine with trials)
place        132
cts          668      11 memory clock buffers, 3 chain ends moved, 2,756 hold
                      buffers; setup -18.5 ps SS, hold +5.4 ps FF; 57,168 cells
grt          691      0 overflow, 436,524 um; setup +2.7 ps SS, hold +9.1 ps FF;
                      57,320 cells
route        3,355    9,982 / 637 / 277 / 2 / 0 violations (2,944 s on the
                      first pass, same counts)
eco          7,274    two rounds, see below
============ ======== ==========================================================

The tree stage balanced the branches to mean arrivals at SS of 501.8
(root), 512.2 (ingress, 4 buffers), 503.5 (decode, 9) and 495.7 ps
(handoff, 8). It moved the ends of chain 2 (18.8 to 0.1 ps from the mean),
chain 6 (12.3 to 2.2 ps) and chain 7 (11.0 to 1.6 ps), by its estimates.

ECO, on parasitics extracted from the routed database:

- round 0: setup -18.7 ps (``fb_data[103]``), hold -13.8 ps over both
  modes, one net over the slew limit (``fanout5409``, a scan_en fan-out
  buffer, BUFx2 to BUFx4);
- round 1: setup repaired by resizing 2 cells, 146 hold buffers, 3,002
  nets routed again (2,655 / 547 / 520 / ... / 7 / 4 / 4 / 0 violations);
  extracted again: setup +4.1 ps, hold +0.6 ps, no slew miss;
- round 2, since hold stayed under the 1 ps mark: 16 hold buffers (58
  endpoints within the 6 ps margin), 327 nets routed again
  (777 / 25 / ... / 7 / 4 / 4 / 0 violations); extracted again: setup
  +4.4 ps, hold +2.7 ps over both modes, no slew miss, and the loop ended.

The ECO stage took 7,274 s with 10 threads, most of it in the two rounds'
detailed routes, each of which passed twice over the whole design.

3 Sign-off
----------

``make signoff`` ran the sign-off command beside the own checks. Its
verdict was ``SIGNOFF FAIL``: 24 checks passed, 6 did not apply, and 4
failed. Three of these (slack, clocks, electrical) failed only on the rows
that r12 had left in ``signoff/pending``, each with "nothing fails under
the pending row ... remove the row"; every other item of the three passed.
The fourth, ``record``, compared the figures with r12's in
``runs/signoff.csv``: cell area 6,813.7 against 7,105.8 um2, power 73.707
against 75.8 mW, setup slack 5.9 against 35.1 ps, synthesized cells 50,103
against 51,874. The rows were removed (5d39ce9), and ``signoff run
--only slack,clocks,electrical`` on the same build folder then passed
slack and electrical. The run with ``--record`` follows in section 5.

The table below gives the worst slack of each kind from the sign-off run.

===== ====== ========= ======== ============= ===========
Mode  Corner Setup     Hold     Output setup  Output hold
===== ====== ========= ======== ============= ===========
func  SS     +5.9 ps   +21.2 ps +17.9 ps      +122.4 ps
func  TT     +137.0 ps +10.9 ps +126.0 ps     +84.4 ps
func  FF     +184.7 ps +6.3 ps  +186.1 ps     +60.2 ps
shift SS     +673.2 ps +21.2 ps +5,366.9 ps   +122.4 ps
shift TT     +742.6 ps +10.9 ps +5,542.1 ps   +84.4 ps
shift FF     +780.9 ps +6.3 ps  +5,642.8 ps   +60.2 ps
===== ====== ========= ======== ============= ===========

The worst setup path at SS runs from the port ``hr_valid`` to
``u_ingress/discarding``; the worst hold from ``u_counters/active_config[45]``
to the scan input of ``staged_config[47]``.

Other figures of the run:

- Clocks: port registers within 24.0 ps of the mean arrival at SS (449.3
  ps), 17.2 ps at TT and 13.1 ps at FF, none of 438 over the 44.45 ps
  limit; fabric clock within 13.3 ps; clock slew at most 44.1 ps at TT.
- Electrical: no pin over; worst slew 304 ps at SS on the test enable of
  ``u_gate_handoff/u_icg``; worst capacitance 16.3 fF of 23.04.
- IR: 2.34% on VDD (16.4 mV, at ``u_gate_ingress/u_icg``) and 2.76% on VSS
  (19.4 mV, at a memory clock buffer of ``u_his0``).
- DRC: pass, 258 rules run; routing and the LVS trace pass.
- Power 73.7 mW on the workload at TT, 100% of pins annotated.
- Bench 16 of 16, ``codeword_cycles`` 379.31, flip latency 4 cycles,
  coverage 99.87% of lines and 99.50% of branches, mutants 27 of 30 and
  17 of 20. Goals: die area 24,758 um2 (at most 29,000).
- Cells 57,901 at sign-off, 6,813.7 um2, utilization 50.9%; 355,688 um of
  wire.

4 Own checks
------------

On r13's final netlist and database: no clock-gate enable is reached from
``host_ready``, ``fb_ready`` or ``hr_valid``; scan shift passes on 8 chains
(792, 792, 792, 793, 792, 792, 793 and 393 flops); four-state passes on the
RTL and the netlist with 15 outputs; SLVT 50 of 57,901 cells (0.09%).
The idle ratio passes at 0.1184 (limit 0.15): 1.719 mW of standard-cell
power in the idle window against 14.513 mW on the workload (r12: 2.796
against 16.597 mW, 0.1685). ``make signoff`` reported the own checks as
passed and failed as a whole on its sign-off run's verdict.

5 Sign-off with the record renewed
----------------------------------

``signoff run signoff/bfd.toml --record`` from the repository at 5d39ce9's
configuration (``signoff/pending`` empty) on r13's build folder:
``SIGNOFF PASS bfd: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record``. It wrote 19 figures to ``runs/signoff.csv``. The
``--release`` run, ``make views`` and ``make integration`` on r13 followed
on 2026-12-26, in r13 Release 1.0: Release Sign-off, Views and Read-back.
