.. ===========================================================================
.. r08_three_cycle_loading.rst  Loading rotation over three cycles
.. ===========================================================================

r08 Loading Rotation over Three Cycles
======================================

Run on 2026-12-25 from commit ae1f4c8 (``make grt NUM_THREADS=5``), with
the loading rotation split over three cycles (levels 0 and 1, 2 to 4, and 5
and 6 with the sum) and a buffer tree for ``scan_en``. The floorplan is that
of r07, with one west region for the whole ingress unit.

1 Placement and clock trees
---------------------------

Port buffering and electrical repair now see ``scan_en`` and ``scan_mode``,
whose case analysis is released for that step alone::

    [INFO RSZ-0027] Inserted 191 BUFx2_ASAP7_75t_L input buffers.
    [INFO RSZ-0038] Inserted 121 buffers in 1 nets.

After the tree, func mode read -3.7 ps of setup at SS and +7.7 ps of hold
at FF. Hold repair in func mode inserted 6,914 buffers (2,491 in r07): the
shorter loading stages run between leaf clock gates whose trees differ by
up to 90 ps, and the bank write pins need about 50 ps of hold.

2 Global route
--------------

Global routing left no overflow (25.9% of the resources used, 693 mm of
wire). Repair on the routed parasitics started from -215.3 ps at SS on the
first partial register (``low_q[254]``) and reached -9.9 ps, and each
round then lost most of it to legalizing and routing again:

===== ===================================
Round Setup at SS after routing again (ps)
===== ===================================
1     -139.7
2     -201.3
3     -139.6
===== ===================================

The stage report, both corners loaded:

====== ====== ========= ======== ============== =============
Mode   Corner Setup ps  Hold ps  Setup TNS ps   Hold TNS ps
====== ====== ========= ======== ============== =============
func   SS     -139.6    +10.5    -174.7         0.0
func   FF     +135.4    -3.8     0.0            -3.8
shift  SS     +741.2    +29.9    0.0            0.0
shift  FF     +814.8    +3.8     0.0            0.0
====== ====== ========= ======== ============== =============

The worst path starts at ``mid_q[242]``, whose flop drives 29.9 fF (386.7
ps slew), and its inverter drives 43.0 fF across the region to a level-5
mux of row 1, 128 ps of wire alone. Nets of 30 to 40 fF are 150 um or more
of wire, inside a region 67.5 um wide. The picture of r06 and the cell
counts show why: the rotators, their registers and the repair buffers are
piled into the 20 um channel between the banks and the 14 um strip east of
them, and cells of one row end up on both sides of ``u_ch1``. Splitting the
logic over more cycles does not help while the rows are placed that way,
and repeated repair only moves the cells around.

The stage took 4,262 s and stopped after writing its database, because its
script was edited while it ran (OpenROAD reads a script as it goes). Stage
scripts are left alone while a stage runs.

3 Detailed route
----------------

Detailed routing of this database runs as a trial pass, bounded at five
iterations (``ROUTE_END_ITERATION=5``, 8 threads), to take the flow
through the final stage, the GDS and a full sign-off run while the
floorplan fix is tried in r09.
