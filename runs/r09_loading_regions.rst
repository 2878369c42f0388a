.. ===========================================================================
.. r09_loading_regions.rst  Loading rows above and below the banks
.. ===========================================================================

r09 Loading Rows above and below the Banks
==========================================

Run on 2026-12-25 from commit 59cd0cd (``make grt BUILD=build/r09
NUM_THREADS=6``). The RTL is that of r08. The floorplan now follows the
plan's west group: the input register, bank fan-out, read mux and clock
gates of the ingress unit keep the bank rows, and the initial-syndrome rows
0 and 1 have a region above the banks and rows 2 and 3 one below.

1 Floorplan and placement
-------------------------

The regions were filled by rotator instance, by register bit, and then by
connection for the sum and enable gates::

      group ingress          2309 cells
      group loading_north    7174 cells
      group loading_south    7954 cells

The picture shows the rows in the two strips, the channel between the banks
holding only the input register and the write fan-out, and the decode band
unchanged.

.. image:: ../doc/images/bfd_place_r09.png

After detailed placement, setup at SS in func mode read -1.7 ps (estimated
parasitics, ideal clocks) with 63,398 instances (taps and macros
included) and 46% utilization.

2 Clock trees
-------------

After the tree, setup at SS in func mode read -4.8 ps and hold +5.3 ps at
FF. Hold repair in func mode inserted 3,808 buffers (6,914 in r08).

3 Global route
--------------

Global routing left no overflow, with 19.6% of the resources used and
536 mm of wire (r08: 25.9% and 693 mm). Repair on the routed parasitics
started from -42.2 ps at the handoff unit's clock gate enable (from
``fb_ready``), with no ingress path among the worst, and the rounds of
repair and routing again converged:

===== ====================================
Round Setup at SS after routing again (ps)
===== ====================================
1     -1.2
2     -0.5
3     +0.5
===== ====================================

The stage report, both corners loaded:

====== ====== ========= ======== ============== =============
Mode   Corner Setup ps  Hold ps  Setup TNS ps   Hold TNS ps
====== ====== ========= ======== ============== =============
func   SS     +0.5      +10.6    0.0            0.0
func   FF     +124.6    +6.1     0.0            0.0
shift  SS     +688.7    +33.1    0.0            0.0
shift  FF     +789.0    +10.3    0.0            0.0
====== ====== ========= ======== ============== =============

Standard cells numbered 67,848 (taps and fill excluded) at 49%
utilization. Stage times with 6 threads: floorplan 164 s, global placement
359 s, placement 134 s, clock trees 530 s, global route 1,763 s.

4 Detailed route
----------------

Detailed routing ran with 14 threads (``ROUTE_END_ITERATION=8 make route
BUILD=build/r09 NUM_THREADS=14``). The router's count fell quickly at
first and then slowly, and from the fourth iteration on most of each
iteration's time went to one worker at a time (about 45 minutes of CPU in
30 minutes of wall time):

========= ========== ==========
Iteration Violations Wall time
========= ========== ==========
0         14,277     16 min
1         2,764      21 min
2         2,604      9 min
3         1,544      27 min
4         1,344      29 min
5         1,229      31 min
6         1,103      about 25 min
7         982        about 24 min
========= ========== ==========

In r07 the same router had 33,088 and 18,007 after the first two
iterations. After iteration 5 the markers were spread over M2 to M5
(eolKeepOut 174/144/186/71, shorts 107/123/62/18 on M2/M3/M4/M5). The
peak memory was 25.4 GB. A bound of eight ends after iteration 8, not 7,
and the run was stopped in iteration 8 after 11,688 s, to land
the work within the session, so no routed database was written. The
final stage, the GDS, the views and the sign-off run of this pass remain
to be done, from ``build/r09/5_1_grt.odb`` with no bound on the router.

5 Bounded detailed route and first full pass
--------------------------------------------

The detailed route was run again from the same global route with 8
threads and a bound of four (``ROUTE_END_ITERATION=4 make route
BUILD=build/r09 NUM_THREADS=8``), which repeated the counts above and
stopped after iteration 4 with 1,344 violations, in 6,979 s. The later
stages ran outside make with the scripts of 402fbc5, since the floorplan script
had changed after this run was built: ``flow/eco.tcl`` with
``ECO_REPAIR=0`` (the route passes through unrepaired, because a repair
would start the router on its violations), ``flow/final.tcl`` and
``flow/gds.tcl``. The stage times were 783 s, 738 s and 32 s.

A first GDS lost 115,299 router patches, because the ECO stage extracted
parasitics in its own session before saving, and the deck found 23,345
V1.M2.EN.2 end-cap markers in its windows. With extraction in a session of
its own the patches stay (115,299 RECT statements in the final DEF) and the
rule is clean.

``signoff run signoff/bfd.toml -D build=build/r09 --record`` then ran in
full (about 25 minutes). Its verdict was SIGNOFF FAIL, since twelve pending
rows written before the run had nothing failing under them. The open items:

============ ==============================================================
Check        Result
============ ==============================================================
slack        setup -13.2 ps at SS in func mode (4 endpoints, TNS -43.7 ps),
             hold -9.8/-15.9/-20.7 ps at SS/TT/FF (4/39/141 endpoints, TNS
             -17.0/-258.1/-934.5 ps), the same in shift mode
electrical   1,011 pins over the 320 ps slew limit at SS, 1,015 at FF,
             nearly all on one tie cell's net to 512 rotator inputs (2.4 ns)
clocks       148 of 483 port registers up to 85 ps from the mean arrival at
             SS (limit 44.45 ps), worst ``u_ingress/beat_data``; 14 clock
             pins of ``u_popcount`` at 120.8 ps slew at TT (limit 60)
routing      1,349 violations, all east of the upper bank's top corner
lvs          49 shorts in the same area
drc          168 markers in the deck's 61 sampled windows: 135 of M4 to
             M6 and V4 to V6 spacing in the same area, and 33 of M6.W.2
             (M6 wider than 640 nm) at the grid's M5 to M8 via stacks
ir           5.97% on VDD, 5.91% on VSS (limit 3%), worst at the working
             memories ``u_his0`` and ``u_dec1``
============ ==============================================================

Everything else passed: bench, coverage (99.87% of lines, 99.49% of
branches), mutants (27 of 30, 17 of 20), gatesim, equiv, rtl, structure,
crossings, placement, macros, grid, antenna, power, corners, parasitics,
sdc, constrained, exceptions and goals. Power on the workload was 77.2 mW
at TT, 59.2 mW of it in the memories' Liberty figures.

The project's scripts on the final netlist: the scan shift simulation
passed on all eight chains once the cell models gave flop outputs a 10 ps
delay (chain 5 had lost a bit behind the clock tree in a zero-delay run);
the four-state check passed on the RTL and the netlist; the cell share
read 64 SLVT cells of 67,848 (0.09%) and 48.9% utilization. ``make views``
wrote LEF, Liberty at SS and FF, netlist, SPEF, SDC per mode and GDS in
311, 93 and 81 s.

The idle ratio script stopped at first with "figure power_mw is missing",
since the power check reports each figure as a record with its value; with
that read (26fd500) it gave, from the two power runs on this netlist:

========= ========== =========== ===========
Run       Total mW   Memories mW Cells mW
========= ========== =========== ===========
idle      30.198     27.902      2.295
workload  77.223     59.207      18.016
========= ========== =========== ===========

The idle window (608.82 to 2,386.82 ns of the idle run) draws 12.7% of the
workload's standard-cell power, against a limit of 15%.
