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
and the run was stopped by hand in iteration 8 after 11,688 s, to land
the work within the session, so no routed database was written. The
final stage, the GDS, the views and the sign-off run of this pass remain
to be done, from ``build/r09/5_1_grt.odb`` with no bound on the router.
