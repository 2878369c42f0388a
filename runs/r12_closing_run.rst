.. ===========================================================================
.. r12_closing_run.rst  Closing run: flat synthesis, new grid, balanced tree
.. ===========================================================================

r12 Closing Run with Flat Synthesis, the New Grid and a Balanced Tree
=====================================================================

Run on 2026-12-25 as one ``make signoff NUM_THREADS=8`` in a clean clone
with an empty build folder. Synthesis through detailed routing ran the
scripts of 88538b5. While the detailed route ran, the clone was moved to
90c7aab, which adds the memory clock buffers to the ECO stage and one
setting that only that stage reads (t12 gives the trial behind it). No
earlier stage reads what changed, so ``make`` at 90c7aab repeats the run.
No stage was run outside make. The sign-off run was taken again from the
repository with ``--record`` (``runs/signoff.csv``), and
``make views`` and ``scripts/read_views.tcl`` followed.

1 What changed since r11
------------------------

- Synthesis flattens before mapping and maps each unit as one module.
- The handoff unit and the ingress input register keep the port inputs off
  clock-gate enables.
- The grid of section 13.3 of the specification (M5 and the M8/M9 mesh at
  10.8 um, M5 at 2.16 um over the working memories).
- The tree: branch gates of ICGx4 on the clock port, long clock wires
  buffered again, branch balance, and memory clock buffers in the ECO.
- ECO hold margin 6 ps. Every scan chain ends on a reset flop.

2 Cells and area by unit
------------------------

The table below gives standard cells before and after flat synthesis, from
``scripts/unit_cells.tcl``: r11's synthesized netlist and placed database
against r12's. Tree, repair and tie cells are counted apart. The RTL of
r12 also holds the handoff change, which moves that unit alone.

============== ========= ========= ========= ========= ========= =========
Unit           r11 synth r12 synth r11 place r12 place r11 final r12 final
============== ========= ========= ========= ========= ========= =========
u_syndrome     24,600    21,459    21,757    20,323    21,763    20,808
u_ingress      20,377    16,537    17,787    15,650    18,126    16,706
u_popcount     5,612     1,312     5,468     1,304     5,491     1,304
u_engines      5,434     3,084     5,151     2,983     5,881     3,629
u_counters     2,722     2,626     2,537     2,554     2,654     2,948
u_handoff      2,524     2,624     2,299     2,205     2,759     2,521
u_ahb_regs     2,119     2,314     1,784     1,927     1,784     1,927
u_sequencer    754       1,155     665       1,098     741       1,158
u_trend        597       593       579       571       582       571
tree           --        --        --        --        735       724
repair         --        --        1,094     1,277     6,024     6,626
tie            1         1         8         269       777       269
others         26        169       170       279       804       1,216
Total cells    64,766    51,874    59,299    50,440    68,121    60,407
Area (um2)     7,586     5,910     7,558     6,254     8,300     7,106
============== ========= ========= ========= ========= ========= =========

The die follows from the synthesized area (section 10.1 of the
specification): 177.012 x 142.020 um, 25,139 um2, against r11's
189.810 x 152.280 um. Utilization at sign-off is 51.3%.

3 Stages
--------

============ ======== ==========================================================
Stage        Time (s) Result
============ ======== ==========================================================
synthesis    79       51,874 cells, 25 unit scopes, 4 cells without a scope
floorplan    21       groups ingress 1,150, loading rows 7,184 and 7,060 cells
gpl          273
place        119      50,440 cells, 48%
cts          676      see below; 7,452 hold buffers; setup -6.9 ps SS
grt          888      0 overflow, 438,723 um; setup +4.3 ps SS, hold +9.2 ps FF
route        3,173    10,328 / 671 / 348 / 7 / 4 / 4 / 0 violations, peak 19.6 GB
eco          3,516    11 memory clock buffers, 1,279 hold buffers, 3,746 nets
                      routed again: 3,079 / 397 / 377 / 29 / 2 / 2 / 0
final        515      setup +31.5 ps SS, hold -0.3 ps FF (flow's view)
gds          31
views        406      LEF, netlist, SPEF, SDC, then Liberty at SS and FF
============ ======== ==========================================================

The tree stage put the branch gates on the clock port and then balanced
the branches. Mean arrivals at SS before the balance were ingress 425.5,
root 501.3, decode 291.9 and handoff 297.5 ps. Ingress took 3 buffers, and
decode and handoff 9 each, to 498.1, 502.8 and 506.2 ps. The table below
gives each branch from the final stage's own report
(``final_clock_branches.txt``), on extracted parasitics.

====== ================= ===== ========= ======== ======== =========
Corner Branch            Pins  Mean (ps) Min (ps) Max (ps) Skew (ps)
====== ================= ===== ========= ======== ======== =========
SS     core, root        959   450.4     420.6    504.9    84.3
SS     core, decode      2,084 452.7     436.1    496.7    60.6
SS     core, handoff     587   457.5     435.5    489.1    53.5
SS     core, ingress     1,925 424.3     378.8    461.8    83.0
SS     fabric            393   140.6     134.3    145.6    11.3
FF     core, root        959   269.9     253.5    302.9    49.4
FF     core, decode      2,084 272.5     260.5    298.9    38.5
FF     core, handoff     587   272.9     259.4    294.0    34.6
FF     core, ingress     1,925 253.4     225.4    273.7    48.3
FF     fabric            393   83.5      78.2     89.1     10.9
====== ================= ===== ========= ======== ======== =========

4 Sign-off
----------

``signoff run signoff/bfd.toml`` on the final database: 24 checks passed,
4 failed (structure, slack, clocks, electrical), 6 not applicable. The
structure failure was eight status bits that flat synthesis now drives
from constants (bits 31:29 reserved, bit 9 of a field that counts to 3);
they are listed under ``[[allow]]``, and structure then passed alone. The
other three are in ``signoff/pending``. Run again with ``--only
structure,slack,clocks,electrical`` under those rows, structure passed and
the other three read open.

The table below gives timing from the sign-off run.

===== ====== ========= ========= ========= =========
Mode  Corner Setup WNS Setup TNS Hold WNS  Hold TNS
===== ====== ========= ========= ========= =========
func  SS     +35.1 ps  0         +19.7 ps  0
func  TT     +125.3 ps 0         +7.6 ps   0
func  FF     +164.2 ps 0         -0.25 ps  -0.25 ps
shift SS     +658.3 ps 0         +19.7 ps  0
shift TT     +728.3 ps 0         +7.6 ps   0
shift FF     +766.5 ps 0         -0.25 ps  -0.25 ps
===== ====== ========= ========= ========= =========

Other figures of the run:

- Clocks: mean arrival of the port registers 444.8 ps at SS; 2 of 440
  port registers beyond 44.45 ps from it (62.3 ps, the last flop of scan
  chain 1); clock slew at most 21.2 ps (r11: 105.5 ps at TT, 19 pins).
- Electrical: 38 pins at up to 339.7 ps of slew at SS (limit 320), all on
  one select net of the loading rotator of row 0.
- IR: 2.81% on VDD and 2.82% on VSS (19.7 mV), worst at the branch gates
  and balance buffers beside the clock pin (``doc/images/bfd_ir_r12.png``).
  r11 read 5.98% and 5.90%.
- DRC: 0 markers judged in the deck's 54 sampled windows; 12,509 markers
  in rules that stock blocks break too. r11 had 32 of M6.W.2.
- Routing, LVS trace, gatesim, equiv, rtl, crossings, grid, macros,
  placement, parasitics, corners, sdc, constrained, exceptions: pass.
- Power 75.8 mW on the workload (59.2 mW of it in the memories' figures).
- Bench 16 of 16, ``codeword_cycles`` 379.31, flip latency 4 cycles,
  coverage 99.87% of lines and 99.50% of branches, mutants 27 of 30 and
  17 of 20. Goals: die area 25,139 um2 (at most 29,000).
- Own checks on the final netlist: ready paths pass, scan shift passes on
  8 chains (792 to 793 flops, 393 on the fabric clock), four-state passes
  with 15 outputs, SLVT 32 of 60,407 cells (0.05%).

5 Read-back of the views
------------------------

``scripts/read_views.tcl`` read the LEF and each corner's Liberty in a
four-instance top. No port group has negative slack. The worst setup is
+8.4 ps on ``fb_data`` at SS and the worst hold +7.1 ps on ``scan_out`` at
FF. The clock pin's insertion, midway between the Liberty's minimum and
maximum rise, is 421.5 ps at SS and 254.6 ps at FF.

6 What failed or was not run
----------------------------

- Hold at FF on one memory address pin (-0.25 ps) and the slew of one
  rotator select net: the ECO stage repairs on parasitics extracted before
  its own changes are routed, and runs once. A second round on the
  extracted result was not run.
- Two port registers beyond the skew limit: the scan-chain end of chain 1
  is chosen for its reset and sits at the early edge of the ingress
  branch.
- The tree stage still hangs memory clock pins on shared leaves; the ECO
  stage mends it. Moving that into the tree stage would change r12's tree,
  so it waits for the next run.
- The idle ratio fails: 0.1685 against 0.15 (2.796 mW idle, 16.597 mW on
  the workload, standard cells only; r11 0.1295). Per instance, the idle
  window spends 1.209 mW in the ungated tree, 0.973 mW in other flops,
  0.181 mW in the input register ``beat_data`` (it now loads on the
  ``hr_ready`` register, so its gate no longer shuts in idle) and
  0.161 mW in the 21 balance buffers ahead of the branch gates. The
  workload fell by 1.1 mW with the smaller netlist.
- ``make signoff`` stopped at the idle ratio, the last of its own checks,
  so its own sign-off run did not start. The sign-off run of section 4 was
  started from the repository outside make on the same build folder, with
  ``--record``; it read the committed configuration apart from the
  ``[[allow]]`` entry added after it.
- ``signoff run signoff/bfd.toml --release`` on the same build folder, with
  the configuration of 7758251: ``SIGNOFF FAIL``, 26 checks pass, slack,
  clocks and electrical fail.
