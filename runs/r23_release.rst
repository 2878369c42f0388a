.. ===========================================================================
.. r23_release.rst  Release 1.3: one make of the ECO from a clean clone
.. ===========================================================================

r23 Release 1.3
===============

Started on 2026-12-28 at 06:07:33 as ``make signoff-eco NUM_THREADS=10`` in
a clean clone of f111248 with an empty build folder, an empty HOME and a
bare environment (``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``
only), with the make and its children on cores 0 to 9. The make built
Release 1.2's database at 10 threads, the count of r21, and the ECO's
stages at ``ECO_THREADS=8``, the count of r22. No stage ran outside make in
the clone, and nothing else ran in it while the make ran. The machine was
a new one: no build folder of an earlier run was on it. Once the make had
ended, ``signoff run signoff/bfd_eco.toml --release -D build=build/bfd -D
eco=build/bfd_eco`` ran on its build folder from the same clone, with the
lock in place, on cores 0 to 9.

f111248 holds the ECO flow of 0039c4e, whose candidate run r22 wrote the
ECO's rows of ``runs/signoff.csv`` (record r22, ECO Candidate), with two
changes to the Makefile only: the ECO's stages take their own pinned thread
count, and the final stage's netlist and SPEF have a rule, so that a make
from an empty folder reaches the ECO's cone and leaf stages.

1 Stages
--------

The make ran from 06:07:33 to 09:42:19 (3 h 35 min) and exited 0. The table
below gives each stage.

=================== ======== ===================================================
Stage               Time (s) Result
=================== ======== ===================================================
synth               46       Release 1.2's netlist
floorplan           15       database and DEF equal to r20's and r21's
gpl                 197      equal
place               67       equal
cts                 477      4_0_tree and 4_cts equal
grt                 383      equal
route               1,387    equal
eco                 2,828    equal
final               413      equal
ECO synth           53       53,137 cells, as in r22
leaves              40       TT leaf slews of Release 1.2's database
eco_function        1,385    21 new flops, 200 cone cells, 98 dead cells
                             removed, 11 endpoint pins rewired with one
                             start buffer kept, 413 nets routed again
eco_repair          3,424    round 0 -96.3 ps setup, -5.6 ps hold (14 hold
                             buffers); round 1 -5.1 / +7.9 ps; round 2
                             +0.4 / +7.9 ps, no miss left
ECO final           349      fill, extraction, netlist, SPEF
ECO gds, views      224      GDS 25 s, LEF 131 s, Liberty SS 38 s, FF 30 s
sign-off            about    own checks, read-back and ``signoff run``
                    1,500    side by side (the rest of the make's time)
=================== ======== ===================================================

"Equal" means that ``scripts/stage_checksums.sh`` gave the sha256 recorded
for r20 (record r20, section 3) for both the DEF written from the stage's
database and the database itself. Release 1.2's database was rebuilt byte
for byte on a new machine from committed files, and the ECO then started
from r21's ``6_final.odb``. The stages ran faster than on the machine of
r21 and r22 (detailed route 1,387 s against 2,452 s).

Every count and slack of the ECO's stages equals r22's log. r22's
databases were not on this machine, so the ECO's files could not be
compared byte for byte with r22's; the sums of r23's are below, for the
next run to compare against.

::

    5_3_eco_function def 62b373ee0bb3780a...  odb b456eac767ce6e64...
    5_3_eco          def ca3eb543195538f1...  odb 6f97bfa66b3c5d80...
    6_final          def 93e4ebc70662ee2a...  odb f019b6bffd1306a7...
    6_final.v        1a7e21fbd7373787...
    bfd_top.lef      c4e6dddb840ebf65...  (r21's)

2 Sign-off
----------

The make's sign-off run read:

::

    PASS  frozen       10 of 10 items passed, 257 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bfd-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own checks: PASS (build/bfd_eco/logs/own_checks.log)
    views and read-back: PASS (build/bfd_eco/logs/integration.log)

Each of the 21 figures of the record check equals the value that r22
recorded. The ``--release`` run, from 09:44:36 to 10:05:09, read SIGNOFF
PASS with the release bars: 30 checks passed, the lock (0 of 13 locked
files missing or changed, 0 pending rows) and the record among them, and
antenna, rebuilt, levels and faults not applicable.

The table below gives the figures of the release run against r22's.

============================== ==================== ====================
Figure                         r22                  r23 (Release 1.3)
============================== ==================== ====================
Setup SS / TT / FF             +0.4 / +96.8 /       +0.4 / +96.8 /
                               +137.5 ps            +137.5 ps
Hold SS / TT / FF              +29.5 / +18.5 /      +29.5 / +18.5 /
                               +7.9 ps              +7.9 ps
Port-register skew SS, core    31.3 ps              31.3 ps
Clock slew at TT               58.7 ps              58.7 ps
Worst slew at SS               275.2 ps             275.2 ps
Hold buffers                   2,516                2,516
Port slack from the mean, SS   ``hr_ready`` +62.6   ``hr_ready`` +62.6
                               ps, host +71.0 ps    ps, host +71.0 ps
IR drop VDD / VSS              1.69% / 2.85%        1.69% / 2.85%
Power; idle ratio              73.36 mW; 0.0759     73.36 mW; 0.0759
Cells at sign-off; cell area   55,424; 6,738.9 um2  55,424; 6,738.9 um2
Frozen                         98 removed, before   0 changes beyond the
                               the ``except`` list  listed 98; 235 added
Nets rerouted                  624 of 56,262        624 of 56,262
Coverage; mutants              99.87 / 99.77%;      99.87 / 99.77%;
                               27/30, 17/20         27/30, 17/20
============================== ==================== ====================

The worst setup path at SS is r22's, from ``u_popcount/half_sum_q[6]`` to
the stage-D kill register ``u_syndrome/g_commit[6].commit_kill``, and the
least hold at FF is Release 1.2's, from ``u_ingress/beat_data[31]`` to the
scan input of ``u_ingress/beat_data[29]``. The hold buffers were counted
by ``scripts/hold_buffers.tcl`` on r23's final database. The own checks
gave r22's figures: scan chains of 836, 837, 837, 837, 847, 838, 837 and
403 flops, SLVT 183 of 55,424 cells, idle ratio 0.0759, and every port
group at 44 ps or more from the mean arrival (``hr_ready`` +62.6 ps,
host +71.0 ps). The read-back in the four-instance top passed at SS and FF
at both balance points. The layout picture of the GDS stage and the drop
map that ``scripts/ir_map.py`` draws from this run's drop files are the
same files as r22's, byte for byte.

3 Not run
---------

Release 1.2's views and read-back, which ``make signoff-eco`` does not
build. A second make of f111248, so the repeatability of the ECO's stages
rests on their figures against r22's, not on equal databases.
