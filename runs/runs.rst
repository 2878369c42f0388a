.. ===========================================================================
.. runs.rst  Table of flow runs of the decoder macro
.. ===========================================================================

Runs
====

Each run is named in the documents by its number. Slack and TNS are at SS in
func mode, from estimated parasitics with ideal clocks after detailed
placement, and from global-route parasitics with built clock trees at
global route. Hold is the worst in func mode over both corners. Cells are the
placed standard cells without tap cells and macros.

==== ========== ======= ========= ============ ========= ========== ======== ========= ======= ====================================
Run  Date       Commit  LANES     Stage        WNS (ps)  TNS (ps)   Hold     Overflow  DRC     Cells, area
==== ========== ======= ========= ============ ========= ========== ======== ========= ======= ====================================
r01  2026-12-24 2f5fc11 128       placement    -119.5    not kept   --       --        --      60,260, 46%
r02  2026-12-24 fa6fa93 128 / 64  placement    -117.7    -1,930.6   --       --        --      59,815 / 54,997, 47% / --
r03  2026-12-24 1aaac24 64        placement    -277.0    -10,206.8  --       --        --      63,390, 46%
r04  2026-12-24 0de5499 64        placement    -127.2    -2,796.4   --       --        --      57,253, 46%
r05  2026-12-24 d7cc582 64        placement    -50.4     -360.8     --       --        --      56,971, 46%
r06  2026-12-24 1fdc820 64        placement    +0.2      0.0        --       --        --      56,950, 46%
r07  2026-12-25 9304b3c 64        global route -129.9    -1,956.0   +4.9 FF  0         see r07 64,997, 49%
r08  2026-12-25 ae1f4c8 64        global route -139.6    -174.7     -3.8 FF  0         --      68,524, 49%
r09  2026-12-25 59cd0cd 64        global route +0.5      0.0        +6.1 FF  0         --      67,848, 49%
r09  2026-12-25 402fbc5 64        sign-off     -13.2     -43.7      -20.7 FF 0         1,349   67,848, 49%
r10  2026-12-25 e8e82fa 64        global route +1.5      0.0        -2.7 FF  0         1,411   67,430, 49%
r11  2026-12-25 d2a6fb5 64        global route +1.0      0.0        +6.6 FF  0         0       67,030, 49%
r11  2026-12-25 402fbc5 64        sign-off     -5.3      -13.7      -0.1 FF  0         0       68,121, 49%
r12  2026-12-25 88538b5 64        global route +4.3      0.0        +9.2 FF  0         0       59,117, 51%
r12  2026-12-25 90c7aab 64        sign-off     +35.1     0.0        -0.25 FF 0         0       60,407, 51%
r13  2026-12-25 6bbd010 64        global route +2.7      0.0        +9.1 FF  0         0       57,320, 51%
r13  2026-12-26 6bbd010 64        sign-off     +5.9      0.0        +6.3 FF  0         0       57,901, 51%
r14  2026-12-26 abef843 64        global route +0.5      0.0        +7.4 FF  0         0       56,870, 51%
r15  2026-12-26 fde190a 64        global route +1.9      0.0        +9.7 FF  0         0       58,079, 51%
r15  2026-12-26 fde190a 64        sign-off     +30.7     0.0        +3.1 FF  0         see r15 58,443, 51%
r16  2026-12-26 9e8a29b 64        global route +5.2      0.0        +9.7 FF  0         0       57,661, 51%
r16  2026-12-26 9e8a29b 64        sign-off     +19.6     0.0        +1.5 FF  0         0       57,788, 51%
r17  2026-12-26 a70fc94 64        global route +0.4      0.0        +10.0 FF 0         0       58,388, 50%
r17t 2026-12-26 a70fc94 64        route        --        --         --       0         0       58,388, 50%
r17f 2026-12-27 a0c726d 64        sign-off     +9.2      0.0        +10.5 FF 0         0       58,730, 50%
r18  2026-12-27 a0c726d 64        tree stage   --        --         --       --        --      58,263, 50%
r19  2026-12-27 167cdef 64        global route +1.4      0.0        +10.0 FF 0         0       58,749, 50%
r19  2026-12-27 167cdef 64        sign-off     +8.2      0.0        +7.3 FF  0         0       59,285, 51%
r19t 2026-12-27 167cdef 64        route        --        --         --       0         0       58,749, 50%
t19a 2026-12-27 3b4f727 64        global route +0.2      0.0        +10.0 FF 0         --      56,152, --
r20  2026-12-27 cb27115 64        global route +0.1      0.0        +10.1 FF 0         0       55,138, 49%
r20  2026-12-27 cb27115 64        sign-off     +3.4      0.0        +7.9 FF  0         0       55,287, 49%
r21  2026-12-27 699d29f 64        global route +0.1      0.0        +10.1 FF 0         0       55,138, 49%
r21  2026-12-27 699d29f 64        sign-off     +3.4      0.0        +7.9 FF  0         0       55,287, 49%
t21  2026-12-27 60cbcf0 64        global route +0.2      0.0        +10.1 FF 0         --      54,907, --
r22  2026-12-27 348f17e 64        ECO sign-off +0.4      0.0        +7.9 FF  0         0       55,424, 49%
r23  2026-12-28 f111248 64        ECO sign-off +0.4      0.0        +7.9 FF  0         0       55,424, 49%
==== ========== ======= ========= ============ ========= ========== ======== ========= ======= ====================================

At sign-off, slack and hold are from signoff's extracted timing and DRC is
the router's count as signoff reads it. The DRC figure of r10 is the
router's count after iteration 2 of a route stopped in iteration 3, and
r11's that of its finished route. For r15 the sign-off read 0, while
the router's own report of its ECO route held 945 violations, 20 of them
shorts (r15 Closing Run: One Uninterrupted make signoff).

The records, in this folder, are titled by run: r01 First Placement at 128
Lanes, r02 Cell Counts at 128 and 64 Lanes, r03 First Placement at 64 Lanes,
r04 Placement with the Pipelined Loading Syndrome, r05 Placement with the
Gated Input Register, r06 Placement with Placed Timing Met, r07 First Pass
through Clock Trees and Routing, r08 Loading Rotation over Three Cycles and
r09 Loading Rows above and below the Banks, r10 Global Route with More Room
on M2 and M3, r11 Next-State Gates of the Loading Syndrome in their Rows
and r12 Closing Run with Flat Synthesis, the New Grid and a Balanced Tree.
The trials that set up r12 are in t12 Trials of the Clock Tree, Grid and
Route before r12, and t13 Second ECO Round on r12's Final Database tries the
next step on r12's misses. r13 Second Closing Run: Gated Reset Registers,
ECO Rounds, Full Parasitics follows the trials in t14 Trials before r13,
and r13 Release 1.0: Release Sign-off, Views and Read-back makes the
release from it. r14 Attempt at One Uninterrupted Closing Run stopped in
its ECO stage and found that synthesis did not repeat. r15 Closing Run:
One Uninterrupted make signoff ran to its verdict, with an ECO route that
ended with violations, and r13 Clock Reference: Mean Arrival, Driving Cell
and Reference Register explains two of Release 1.0's figures. r16 Closing
Run: SIGNOFF PASS from One Uninterrupted make signoff closes the design
and renews the record. t15 Repeat Trials: Each Stage Twice on the Same
Database finds the two steps that did not repeat. t17 Hold Buffers of the
Tree Stage by Endpoint Class counts the tree stage's hold buffers of r13,
r15 and r16 by what they feed and tries the memory clock pins higher in
the tree.
r17 Release Candidate: Output Registers and a Repeatable Flow is the make
that failed on its scan-enable net names, with r17f, its database checked
outside the flow with the names fixed, and r17t, its twin through detailed route.
r18 ran a0c726d from a clean clone through the tree stage and was
stopped. t18 Port Registers Near the Mean Clock Arrival tries the tree
stage's port-register steps on r17's placement, and r19 Release 1.1 is the
make of 167cdef that makes the release, with r19t, its twin through
detailed route. t19 Tree Stage Trials for a Shallower Clock Tree tries
the split leaf gates, the restricted trees and the lifts on r19's netlist
with the new floorplan; its flow was committed as 3b4f727 and 15960e2,
and the scan order by clock net as cb27115. r20 Release Candidate of the
Shallower Clock Tree is the make of cb27115 whose record the release is
held to, and r21 Release 1.2 is the make of 699d29f that makes the release,
with every stage's database the same as r20's. t21 Trial of a Stronger Cell for
the Largest Gate Copies tries ICGx5 on the largest leaf-gate copies on
r21's placement, through global route. r22 ECO Candidate is the first make
of the iteration-limit ECO on r21's database to its sign-off, with its two
trials; it wrote the ECO's record. r23 Release 1.3 is the make of f111248
from an empty folder that makes the release: Release 1.2's database equal
to r21's, then the ECO, with every figure equal to r22's.
The testbench runs are in f01 Testbench, Bench Check and Mutants, f03
Function Checks after the Loading Split and f04 Mutant Survivors, and the
project's scripts in f02 Scan Shift, Four-State and Cell Share Scripts.
