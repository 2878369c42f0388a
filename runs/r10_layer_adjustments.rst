.. ===========================================================================
.. r10_layer_adjustments.rst  Global route with more room on M2 and M3
.. ===========================================================================

r10 Global Route with More Room on M2 and M3
============================================

Run on 2026-12-25 from the clock-tree database of r09 (``make grt
BUILD=build/r10 NUM_THREADS=6``, then ``make route`` with 7 threads). The
only change is in the global route: the layer adjustments were 0.25 on
every layer, and are now 0.55 on M2, 0.40 on M3, 0.25 on M4 and 0.15 on M5
to M7, so that longer wires leave the pin layers.

1 Cause
-------

In r09 the global route put 36% of the M2 and 33% of the M3 resources to
use, against 2% on M7, and each detailed-route iteration from the fourth on
took about half an hour, mostly on one worker at a time.

2 Result
--------

The global route left no overflow and moved demand upward, with about the
same wire length. The table below compares the demand of the final global
route on each layer.

====== ================ ================
Layer  r09 demand       r10 demand
====== ================ ================
M2     223,090 (36.3%)  152,703 (44.8%)
M3     275,088 (32.9%)  233,129 (36.6%)
M4     109,588 (17.2%)  167,722 (26.4%)
M5     86,916 (12.7%)   126,080 (16.5%)
M6     49,236 (9.3%)    58,611 (9.6%)
M7     8,403 (1.6%)     13,441 (2.2%)
Wire   536 mm           538 mm
====== ================ ================

The percentages are of each run's derated resources, so M2's rises while
its demand falls by 31%. After the repair round, setup at SS in func mode
read +1.5 ps and hold at FF -2.7 ps (TNS -5.3 ps, at the scan input of
``syndrome[132]``), and shift mode met both.

The router's count fell faster than in r09:

========= ==================== ====================
Iteration r09 violations       r10 violations
========= ==================== ====================
0         14,277               10,236
1         2,764                1,753
2         2,604                1,411
========= ==================== ====================

After iteration 1, 1,183 of the 1,753 markers lay in the same 20 um square
as in r09, east of the upper channel bank's top corner (x 50 to 70 um,
y 110 to 120 um). The layer adjustments help everywhere, but do not remove
that spot, whose cause is the placement (r11). The run was stopped
in iteration 3 to give its cores to r11, and wrote no routed database.
