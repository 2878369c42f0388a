.. ===========================================================================
.. r11_syndrome_gates_in_rows.rst  Next-state gates of the loading syndrome in their rows
.. ===========================================================================

r11 Next-State Gates of the Loading Syndrome in their Rows
==========================================================

Run on 2026-12-25 at commit d2a6fb5, from the synthesized netlist of r09
(``make grt BUILD=build/r11 NUM_THREADS=8``, then the detailed route outside
make with 10 threads). The
floorplan groups change as below, and the global route keeps the layer
adjustments of r10.

1 Cause
-------

The detailed-route markers of r09 and r10 were read by location after
iterations 1 and 2. Of the 2,604 markers left after iteration 2 of r09,
2,349 lay in a 30 by 20 um area east of the upper channel bank's top corner
(x 50 to 80 um, y 110 to 130 um), on the nets of the initial-syndrome unit.
That area held 638 cells of the ingress group: AO22, OR4 and AND3 gates of
the loading syndrome's next state, with select nets of 51 to 167 pins
packed into 11 by 5 um::

    net3004 pins 167 driver place3004 BUFx6f 69.3 117.5 | sinks x 56.7-67.8 y 115.0-119.6
    net3378 pins 164 driver place3378 BUFx5  69.3 119.9 | sinks x 56.7-67.8 y 115.3-119.6

The floorplan gives a gate the row group of its neighbours when exactly one
row group is among them. The load and accumulate selects reach every bit
of all four rows, so every next-state gate saw both row groups and stayed in
the ingress group, against the region's east edge.

2 Fix
-----

Nets of more than 32 pins are left out when the floorplan looks for a
gate's row. The groups became:

=============== ======== ========
Group           r09      r11
=============== ======== ========
ingress         2,309    1,553
loading_north   7,174    7,942
loading_south   7,954    7,942
=============== ======== ========

3 Clock trees and global route
------------------------------

After the tree, setup at SS in func mode read +3.5 ps and hold at FF
+6.5 ps, with 6,727 hold buffers (r09: 3,808). Global routing left no
overflow with 505 mm of wire (r09: 536 mm), and one round of repair met
setup:

====== ====== ========= ======== ============== =============
Mode   Corner Setup ps  Hold ps  Setup TNS ps   Hold TNS ps
====== ====== ========= ======== ============== =============
func   SS     +1.0      +17.8    0.0            0.0
func   FF     +136.7    +6.6     0.0            0.0
shift  SS     +712.8    +24.5    0.0            0.0
shift  FF     +805.8    +6.5     0.0            0.0
====== ====== ========= ======== ============== =============

Standard cells numbered 67,030 at 49% utilization. Stage times with 8
threads: floorplan 85 s, global placement 448 s, placement 132 s, clock
trees 505 s, global route 996 s.

4 Detailed route
----------------

The first detailed route (8 threads) was ended by the kernel's
out-of-memory killer in iteration 1 (22 GB resident), while an ECO trial and
the sign-off run of r09 shared the machine's 48 GB, and was started again
with 10 threads.

The second route met the rules after four iterations, with no hot spot
left: the 426 markers after iteration 1 were spread over the die, the
densest 10 um square holding 24.

========= ========== ==========
Iteration Violations Wall time
========= ========== ==========
0         8,385      19 min
1         426        18 min
2         168        4 min
3         0          2 min
========= ========== ==========

The stage took 3,000 s in all, 42 minutes of it in the router, with a peak
of 22.2 GB. For comparison, r09 had 14,277, 2,764, 2,604, 1,544 and 1,344
violations after iterations 0 to 4, and about half an hour an iteration
from the fourth on.

The routed database read, after extraction (both corners loaded):

====== ====== ========= ======== ============== =============
Mode   Corner Setup ps  Hold ps  Setup TNS ps   Hold TNS ps
====== ====== ========= ======== ============== =============
func   SS     -13.2     -4.3     -172.6         -17.1
func   FF     +130.5    -25.5    0.0            -1,577.8
shift  SS     +730.4    +20.0    0.0            0.0
shift  FF     +811.1    +4.1     0.0            0.0
====== ====== ========= ======== ============== =============

5 ECO
-----

The ECO stage (``flow/eco.tcl`` of 402fbc5 with extraction in its own
session, run outside make with 8 threads) gave each constant input its own tie
cell (518 TIELO and 259 TIEHI), buffered two nets over the slew limit,
resized one cell and swapped one threshold for setup, inserted 318 hold
buffers over both modes, and routed the 2,137 nets that changed again. The
router counted 1,035, 279, 265, 2 and 0 violations after iterations 0 to
4, in 37 minutes with a peak of 28.8 GB. The stage took 3,712 s and left
68,121 standard cells.

6 Final stages and sign-off
---------------------------

Fill, the final database, extraction and the GDS followed outside make with the
scripts of 402fbc5 (final 525 s, GDS 29 s). The final stage's own timing
read setup -7.1 ps at SS (TNS -34.6 ps) and hold +1.5 ps at FF.
``signoff run signoff/bfd.toml -D build=build/r11 --record`` then ran in
full in 19 minutes. Its verdict was SIGNOFF FAIL only because the rows of
r09 for routing, LVS and electrical had nothing failing under them; with
those rows removed the open items are:

============ ==============================================================
Check        Result
============ ==============================================================
slack        setup -5.3 ps at SS in func mode, 7 endpoints (TNS -13.7 ps),
             all from the port ``fb_ready`` to the enable of the handoff
             unit's clock gate; hold -0.1 ps at FF on one endpoint
             (``hr_data[60]`` to ``u_ingress/beat_data[60]``)
clocks       147 of 483 port registers up to 88 ps from the mean arrival at
             SS (limit 44.45 ps); 19 clock pins up to 105.5 ps of slew at
             TT (limit 60)
drc          32 markers of M6.W.2 at the grid's via stacks (fixed in the
             grid for the next run), nothing else in the 61 windows
ir           5.98% on VDD, 5.90% on VSS (limit 3%)
============ ==============================================================

With the pending rows of 0f523ce, the seven checks above were run again
(``--only slack,clocks,drc,ir,routing,lvs,electrical``, 21 minutes):
routing, LVS and electrical passed and the other four were open, none
failing. Routing, LVS (signoff's trace), electrical, gatesim, equiv, rtl,
structure, crossings and every other check passed. The slack by mode and
corner, from the same run:

====== ====== ========= ========
Mode   Corner Setup ps  Hold ps
====== ====== ========= ========
func   SS     -5.3      +8.5
func   TT     +81.6     +2.7
func   FF     +127.2    -0.1
shift  SS     +682.0    +8.5
shift  TT     +747.7    +2.7
shift  FF     +783.2    -0.1
====== ====== ========= ========

Power on the workload was 76.9 mW at TT (59.2 mW of it in the memories'
Liberty figures), with 401 mm of wire and 606,801 vias. The project's
scripts passed on the final netlist: scan shift through all eight chains
(636 s), four-state on the RTL and the netlist, the cell share (52 SLVT
cells of 68,121, 0.08%) and the idle ratio: 2.294 mW of standard-cell power
in the idle window against 17.718 mW on the workload, 12.9% against a limit
of 15%. The views stage wrote its views in 248, 79 and 69 s.

The setup miss is the edge that r09's global route already showed: the
port budget of ``fb_ready`` counts from the mean clock arrival, while the
handoff unit's gate takes its clock about 170 ps earlier, from the root
side of the branch gate.

.. image:: ../doc/images/bfd_final_r11.png

The picture shows the GDS of r11 on M3 to M7, with the banks at the west,
the working memories at the band's corners and the handoff buffer at the
east edge.
