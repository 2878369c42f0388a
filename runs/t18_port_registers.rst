.. ===========================================================================
.. t18_port_registers.rst  Port registers near the mean clock arrival
.. ===========================================================================

t18 Port Registers Near the Mean Clock Arrival
==============================================

Run on 2026-12-27 outside make in a scratch build folder: the tree stage of
167cdef's flow (with an early limit of 45 ps, where the commit has 40 ps)
on a copy of r18's placed database, which was made from a0c726d and equals
r17's placement in every figure that the stage prints. 10 threads, 1,005 s.
The final database of r17f and the tree-stage database of r17 were read
with a probe that lists the registers on port paths (below) and their
clock arrival at SS.

1 What sign-off found
---------------------

Sign-off of r17f read the port-register skew at SS as 45.7 ps against
44.45 ps, 4 of 467 registers over. The probe, which takes the data pins
(D, SI) reached from a data input through logic and the registers that
reach an output through logic, found the same 467 registers on core_clk.
On r17f's final parasitics at SS, from the mean of 472.1 ps:

============================================ ======== ====================
Register                                     Offset   Port path
============================================ ======== ====================
``u_core_reset/reset_stage3``                -45.7    ``scan_in[5]``, the chain's first flop
``u_core_reset/reset_port``                  -45.3    an output
``u_ingress/accepted``                       -44.5    ``hr_valid``
``u_ingress/beat_valid``                     -44.5    ``hr_valid``
``u_ingress/beat_last``                      -44.0    ``hr_last``
63 host and fallback output registers        +40 to +43.8  their ports
128 ``u_ingress/beat_data``                  +30 to +40    ``hr_data``
============================================ ======== ====================

The port registers spread 89.5 ps, more than the window of twice 44.45 ps,
so no shift of the mean alone could place them. The early five sit on the
ungated root by the clock pin. On the tree stage's own estimate (r17's
``4_0_tree`` state in t18, before the new steps) they lay from -53.1 to
+43.9 ps of the mean.

2 The steps
-----------

After the scan chain ends, ``flow/cts.tcl`` (Port registers) now

- moves a chain's first flop like its last: a chain whose first flop lies
  more than 10 ps from the mean starts instead on the flop nearest the mean
  among those on a branch that already holds port registers;
- gives the one branch without port registers, the decode branch, a
  buffer ahead of its gate while the latest port register lies more than
  30 ps after the mean (at most one), which moves the mean later;
- gives each clock net with port registers more than the early limit
  before the mean a buffer ahead of their clock pins, for up to four steps.

In t18:

===================================== ======================================
Step                                  Port registers from the mean (estimate)
===================================== ======================================
before                                -53.1 to +43.9 ps
5 chain starts moved                  -53.1 to +43.9 ps
1 buffer ahead of the decode gate     -61.5 to +35.5 ps
3 delay buffers (beat_valid and
beat_last; accepted; reset_port)      -44.3 to +35.5 ps
===================================== ======================================

The chain starts that moved: chain 5 from ``u_core_reset/reset_stage3``
(49.2 ps) to ``u_handoff/out_data1[70]`` (3.6 ps), chain 0 from
``u_ingress/u_init_syndrome/low_q[343]`` (31.5 ps) to ``shift_q[24]``
(1.0 ps), and chains 2, 3 and 4 (25.8, 21.5 and 11.3 ps) to counter flops
within 10.2 ps. A trace of the tree stage's database from each
``scan_in`` to its ``scan_out`` found all eight chains whole, with 836 or
837 flops and 393 on ``hclk``, as in r18.

The commit sets the early limit to 40 ps, so that ``u_ingress/ready`` and
``discarding`` (about -43 ps here) take a delay buffer too: the early
registers read about 7 ps less early on final parasitics than on this
estimate (-53.1 against -45.7 ps in r17), the late ones about the same
(+43.9 against +43.8 ps).

3 Cost
------

The repair session after the tree: 58,602 cells against r18's 58,263
(+339). Timed at SS alone on placement parasitics, as sign-off times one
corner per session, setup read -2.84 ps with one failing endpoint
(``u_ingress/beat_valid`` to ``u_ingress/discarding``) against r18's
-6.71 ps and -13.2 ps of TNS. The stage's own report, which loads both
corners at once, read -36.6 ps and -3,378 ps of TNS against r18's -10.5 and
-180.8 ps. The probe with both corners loaded read the same -2.84 ps,
so the corners are not the cause; the report reads the shift mode and then
the functional mode in the repair session, and what moves its figure there
was not found. Hold at FF read +8.5 ps in both.

Nothing after the tree stage was run in t18; r19 is the first make of
the steps.
