.. ===========================================================================
.. r16_closing_run.rst  Closing run: SIGNOFF PASS from one uninterrupted make signoff
.. ===========================================================================

r16 Closing Run: SIGNOFF PASS from One Uninterrupted make signoff
=================================================================

Started on 2026-12-26 at 14:00 as ``make signoff NUM_THREADS=10`` in a
clean clone of 9e8a29b in a scratch folder with an
empty build folder, an empty HOME and a bare environment (``PATH``,
``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` only), with the make and
its children on cores 0 to 9. Nothing was started again and no stage was
run outside make. The make ended at 18:01 (241 min) with ``SIGNOFF PASS`` and
the own checks passing, and exited 0.

9e8a29b holds four flow changes that no full run had been through: the
route and ECO stages stop on a route that ends with violations or has no
report (c2b2715), the ECO's fallback keeps the clock nets' wires
(cb6ff4f), and the ECO's route frees every signal net and routes the
design from the global route's guides from the start (9e8a29b), instead
of routing only the touched nets and falling back after access-point stops
as r14 and r15 did.

1 Stages
--------

============ ======== ==========================================================
Stage        Time (s) Result
============ ======== ==========================================================
synthesis    69       the netlist of r15, byte for byte (50,092 cells)
floorplan    18       die 175.338 x 140.670 um, as r15; the initial placement
                      parts from r15's in its second iteration (section 4)
gpl          252
place        109      HPWL 311,996.7 um after detailed placement (r15:
                      313,005.0)
cts          755      3 chain ends moved; 6,778 hold buffers inserted (r15:
                      4,507); setup -11.5 ps SS, hold +1.2 ps FF (r15: +3.6
                      and +4.9); 57,433 cells
grt          875      0 overflow, 443,386 um; setup +5.2 ps SS, hold +9.7 ps
                      FF (r15: +1.9 and +9.7); 57,661 cells
route        3,642    9,585 / 644 / 291 / 4 / 1 / 1 / 0 violations
eco          6,132    round 0: setup -4.4 ps, hold -3.1 ps, one net over the
                      slew limit; round 1: one buffer two sizes up, one
                      cell to a faster flavour, 53 hold buffers, then every
                      signal net routed again from its guides (57,290 nets,
                      clock nets kept): 10,044 / 911 / 642 / 5 / 0
                      violations, no access-point stop; extracted again:
                      setup +20.3 ps, hold +1.5 ps, no slew miss, so no
                      second round
final        591      57,788 cells; flow timing setup +20.3 ps SS, hold
                      +1.5 ps FF
gds          43
============ ======== ==========================================================

The ECO's detailed route took 80 minutes of its 102: 3 for pin access,
23 for the first pass, 36 for the second, 16 for the third and 5 for the
fourth and fifth. The second pass left 187 metal
spacing violations on M1 and 265 on M2 (r15's trial of the same fallback
on its route-stage database: 192 and 247); the fourth pass cleared them,
as r13's ECO route cleared its 201 on M1 in its fourth pass.

2 Sign-off
----------

``make signoff`` ran the sign-off command beside the own checks:
``SIGNOFF PASS bfd: 28 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults`` (the lock compare reads not applicable in a
clone, which holds no lock to compare against). The record check passed 21 of 21 figures
against r13's record. A second run of the sign-off command on the same
build folder, from the repository at 9e8a29b with the lock in place,
``signoff run signoff/bfd.toml --record``, renewed ``runs/signoff.csv``
from r16 (section 3).

The table below gives the worst slack of each kind from the make's
sign-off run.

===== ====== ========= ======== ============= ===========
Mode  Corner Setup     Hold     Output setup  Output hold
===== ====== ========= ======== ============= ===========
func  SS     +28.7 ps  +18.9 ps +19.6 ps      +104.7 ps
func  TT     +139.8 ps +11.5 ps +123.3 ps     +72.2 ps
func  FF     +189.3 ps +1.5 ps  +181.1 ps     +53.0 ps
shift SS     +694.3 ps +18.9 ps +5,370.6 ps   +104.7 ps
shift TT     +756.2 ps +11.5 ps +5,554.4 ps   +72.2 ps
shift FF     +791.1 ps +1.5 ps  +5,645.7 ps   +53.0 ps
===== ====== ========= ======== ============= ===========

The worst setup at SS runs from ``u_ingress/beat_valid`` to
``u_ingress/u_rom/shift[18]``, the worst output setup from
``u_handoff/fb_read`` to ``fb_data[1]``; the worst hold at FF from
``u_handoff/copy_data[123]`` to the write data pin ``wd_in[123]`` of the
handoff buffer ``u_hb``. That hold slack, 1.5 ps, is the thinnest figure
of the run: the sign-off command's closing notes suggest 4 to 6 ps inside
a block for flat timing at a top.

Other figures of the run:

- Clocks: core port registers within 26.3 ps of the mean arrival at SS
  (471.4 ps), 18.8 ps at TT and 14.6 ps at FF, 0 of 440 over the 44.45 ps
  limit; fabric port registers within 8.1 ps, 0 of 313 over; clock slew at
  most 37.9 ps at TT, 0 of 5,941 pins over 60 ps.
- Insertion at SS by branch, from the final stage's report (mean / min /
  max ps): root 474.0 / 446.5 / 509.8, decode 479.6 / 464.8 / 529.4,
  handoff 482.2 / 469.2 / 521.4, ingress 458.1 / 413.6 / 504.5, fabric
  180.0 / 171.2 / 188.1.
- Electrical: no pin over; worst slew 312.2 ps at SS on the test enable of
  ``u_gate_decode/u_icg`` (limit 320); worst capacitance 14.2 fF of 23.04.
- Routing: 0 violations, 0 shorts, 0 opens of 58,626 signal nets; 361,339
  um of wire and 501,842 vias. The router's own reports of the route and
  ECO stages are empty, and both stages would have stopped otherwise.
- DRC: 258 rules of the kit's deck on 54 of the die's 270 windows, 0
  judged markers, 12,787 in the 15 rules that stock blocks break too; the
  GDS holds every wire, via, pin and cell of the database. LVS trace
  passes.
- IR: 2.52% on VDD (17.6 mV, at ``u_counters/_2023_``) and 2.60% on VSS
  (18.2 mV, at a memory clock buffer of ``u_his0``).
- Power 73.76 mW on the workload at TT (59.19 mW of it the memories'
  stated power).
- Bench 16 of 16, ``codeword_cycles`` 379.31, flip latency 4 cycles,
  coverage 99.87% of lines and 99.50% of branches, mutants 27 of 30 and
  17 of 20. Goals: die area 24,665 um2 (at most 29,000).
- Cells 57,788 at sign-off, 6,773.3 um2; die 175.338 x 140.670 um (24,665
  um2), core 23,987 um2; 50,085 synthesized cells by the sign-off's count.

3 Record
--------

``signoff run signoff/bfd.toml --record``, with ``-D build`` set to the
build folder of r16, ran from the repository at
9e8a29b on cores 10 to 14, beside the make's own sign-off run, with its
own output folder. It read ``SIGNOFF PASS bfd: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record``, with the lock compare
passing, gave the same figures as the make's sign-off run and wrote 19 of
them to ``runs/signoff.csv`` in 63 minutes (17:31 to 18:34). Against r13's
record: setup slack 19.6 ps (5.9), hold slack 1.5 ps (6.3), wire length
361,339 um (355,688), power 73.76 mW (73.71), die 24,665 um2 (24,758),
cell area 6,773.3 um2 (6,813.7), 50,085 synthesized cells (50,103).

4 Own checks
------------

On r16's final netlist and database: no clock-gate enable reached from
``host_ready``, ``fb_ready`` or ``hr_valid``; scan shift passes on 8
chains (792, 792, 792, 793, 792, 792, 793 and 393 flops, 5,939 in all);
four-state passes on the RTL and the netlist with 15 outputs; SLVT 54 of
57,788 cells (0.09%, 0.13% of cell area); idle ratio 0.1249 (limit 0.15).

The layout picture (``doc/images/bfd_final_r16.png``, drawn by
``flow/gds_image.py`` in the GDS stage) and the drop map
(``doc/images/bfd_ir_r16.png``, drawn by ``scripts/ir_map.py`` from the
make's sign-off run's drop files) are the README's.

5 Repeatability
---------------

r16 ran the inputs of r15 through the tree stage (the commits between
fde190a and 9e8a29b change the route, ECO and common procedure files, a
probe script and documents only), with the same thread count. Synthesis gave r15's netlist
byte for byte, but the floorplan's initial placement, a multithreaded
solve, parted from r15's in its second iteration (HPWL 293,329,401 against
293,308,461 in database units), and every later stage differed: the tree
stage inserted 6,778 hold buffers against r15's 4,507 and read -11.5 ps
of setup against +3.6 ps. So the flow does not repeat exactly at a fixed
thread count, and two runs of the same inputs reach different databases. The comment in
``flow/eco.tcl`` that said otherwise at 9e8a29b was corrected afterwards.

6 Views and read-back
---------------------

``make views integration NUM_THREADS=4`` in r16's clone on cores 0 to 3
after the make had ended (no earlier stage ran again): views 240 s,
Liberty SS 85 s and FF 99 s. Mean arrival of ``clk`` 445.8 ps at SS and
271.6 ps at FF (r13: 424.3 and 258.1), of ``hclk`` 163.6 and 98.2 ps.
In the four-instance top, worst setup and hold of each port group:

================================ =================== ===================
Port group                       SS, mean / midpoint FF, mean / midpoint
================================ =================== ===================
hard-read inputs                 +177.7 / +178.7     +328.7 / +330.1
``hr_ready``                     +69.1 / +68.1       +252.8 / +251.4
host outputs and ``host_ready``  +13.4 / +12.4       +208.7 / +207.3
fallback outputs and ``fb_ready`` **-7.5 / -8.5**    +163.7 / +162.2
AHB                              +1,358.3 / +1,357.7 +1,639.1 / +1,639.5
scan                             +164.5 / +163.5     +273.6 / +272.1
================================ =================== ===================

Hold meets everywhere (worst +24.0 ps, AHB at FF). The fallback outputs
miss setup at SS by 7.5 ps with the top's registers at the mean arrival
and by 8.5 ps at the Liberty midpoint, on ``fb_data[1]`` from
``u_handoff/fb_read``; r13's met at the midpoint (+4.4 ps) and missed by
7.7 ps at the mean. The sign-off, which counts the output budget from one
reference register at its late arrival, gives the same output +19.6 ps.
The read-back then reported this and did not fail the make, so ``make
integration`` exited 0. It now fails on any port group with negative
slack, after running all four read-backs: run again on r16's views
(``make integration NUM_THREADS=4`` in r16's clone with the changed
``scripts/read_views.tcl`` and ``Makefile``), it failed at SS at both
balance points and passed at FF, and make exited 2. r16's views are therefore not a hand-off: Release 1.0 stays
r13.

``runs/probes/clock_reference.tcl`` on r16's final database and the
flow's SPEF (SS, 2 threads, in r16's clone): mean arrival of ``clk`` at
the registers 471.4 ps with the block SDC's driving cell; counted from the
mean itself, the host outputs have +8.6 ps (``host_data[57]``) and the
fallback outputs -11.2 ps (``fb_data[1]``) of setup at SS (r13: -5.8 and
-12.5 ps; r15: +8.3 and -1.4 ps). The worst fallback path launches from
``u_handoff/fb_read`` at 500.0 ps, 28.6 ps after the mean, and reaches
the port 359.6 ps later (the specification's estimate: 150 ps); 107.2 ps
of that is one BUFx2 on the read's fan-out (``u_handoff/place4762``,
named by placement's repair) that stayed that small because the block
SDC, which counts the budget from the late reference register, leaves the
path +19.6 ps. Neither the flow nor the RTL was changed for it.

``make check-port-slack`` (``scripts/port_slack.tcl``), run on r16's final
database and the flow's SPEF with ``BUILD`` set to r16's build folder and
the report written to another folder, sets every port group's delays
from the mean arrival of its clock (471.4 ps ``clk``, 180.0 ps ``hclk``)
and fails below 44 ps of setup at SS. On r16 it failed, exit 1 (make
exited 2):

================================= ======== ========= ========= ==========================================================
Port group                        Inputs   Outputs   Worst     Worst setup path
================================= ======== ========= ========= ==========================================================
hard-read inputs                  +135.5   -         +135.5    ``hr_valid`` to ``u_ingress/discarding``
``hr_ready``                      -        +65.3     +65.3     ``u_core_reset/reset_port`` to ``hr_ready``
host outputs and ``host_ready``   +178.8   **+8.6**  **+8.6**  ``u_handoff/host_read`` to ``host_data[57]``
fallback outputs and ``fb_ready`` +76.9    **-11.2** **-11.2** ``u_handoff/fb_read`` to ``fb_data[1]``
AHB                               +1,506.9 +1,356.4  +1,356.4  ``u_ahb_regs/phase_word[2]`` to ``ahb_hrdata[7]``
scan                              +131.5   +160.6    +131.5    ``scan_in[0]`` to ``u_ingress/u_init_syndrome/low_q[326]``
================================= ======== ========= ========= ==========================================================

The host and fallback outputs are the probe's figures above, to the tenth.
