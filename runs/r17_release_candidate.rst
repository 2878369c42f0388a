.. ===========================================================================
.. r17_release_candidate.rst  Release candidate: output registers, repeatable flow
.. ===========================================================================

r17 Release Candidate: Output Registers and a Repeatable Flow
=============================================================

Started on 2026-12-26 at 22:44 as ``make signoff NUM_THREADS=10`` in a
clean clone of a70fc94 with an empty build folder, an empty HOME and a bare
environment (``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``
only), with the make and its children on cores 0 to 9. An earlier start at
67c4fe8 (22:31) was stopped in its tree stage to take the two
repeatability fixes of t15, and its folder was emptied. The make ran from
synthesis to the GDS and the views without a restart, and its sign-off run
then showed that the final netlist did not compile (section 2). The make
was stopped there, at 02:05. r17 is therefore not a release.

a70fc94 holds these changes against r16's 9e8a29b, none of which had been
through a full run before:

* Every data, last and status output of the host and fallback streams is
  driven from a register of its own, which the ready input loads with a
  staying or a leaving beat. The flow fixes those registers at their pins
  through global placement and puts them back with their port buffers
  before legalisation (``flow/port_registers.tcl``). Valid and ready sit
  between data bits 79 and 80 of each stream. The stream budgets in the
  functional SDC carry 44 ps beyond the specification's.
* ``scan_en`` gets a designed buffer tree at placement, and the branch
  gates a branch of their own in the tree stage
  (``flow/scan_enable_tree.tcl``).
* The memory clock pins hang two tree buffers above their nearest leaf
  (t17).
* The floorplan removes the scan swap's tie nets in the order found, and
  the tree stage's repair session no longer mirrors cells (t15).
* The ECO repairs hold with a 12 ps margin, and its rounds go on until the
  routed database reads 5 ps of hold.
* ``make signoff`` builds the views and reads them back in the
  four-instance top beside the sign-off run and the own checks, and
  ``check-port-slack`` is one of the own checks.

1 Stages
--------

The table below gives each stage of the make.

============ ======== ==========================================================
Stage        Time (s) Result
============ ======== ==========================================================
synthesis    80       52,954 cells (r16: 50,092), 42 clock gates
floorplan    22       die 178.038 x 142.830 um, 46.5% utilization
gpl          297      314 output registers fixed at their pins
place        118      HPWL 318,841.4 um; scan-enable tree of 279 leaves, worst
                      slew 110.2 ps on the estimate
cts          798      5,163 hold buffers (r16: 6,778); setup -10.5 ps SS (TNS
                      -180.8 ps), hold +8.5 ps FF; the ingress branch gate
                      79.8 um from the clock pin (section 5)
grt          671      0 overflow, 454,373 um; setup +0.4 ps SS, hold +10.0 ps
                      FF; 58,388 cells
route        3,216    9,557 / 498 / 239 / 0 violations
eco          5,707    round 0: setup +5.3 ps, hold +6.7 ps, one net over the
                      slew limit (``u_ingress/u_init_syndrome/syndrome[377]``,
                      a chain end); round 1: one slew buffer, 341 hold
                      buffers, every signal net routed again from its guides
                      (56,817 nets): 9,450 / 933 / 675 / 2 / 0 violations;
                      extracted again: setup +9.2 ps, hold +10.5 ps, no slew
                      miss
final        526      58,730 cells
gds          28
views        257      LEF and the other views; Liberty at SS written
============ ======== ==========================================================

2 The Sign-off Run of the Make
------------------------------

The sign-off run had passed size, design, placement, grid, electrical,
corners, slack and lvs when it failed parasitics (0 of 3 items), and the
own checks found that the final netlist did not compile::

    6_final.v:71276: error: 'scan_enable_branch1_1' has already been declared in this scope.
    [WARNING STA-1652] build/bfd/6_final.spef line 536848, pin scan_enable_leaf_3:54 not found.

``flow/scan_enable_tree.tcl`` had named each buffer's output net after the
buffer, so 336 nets and instances shared a name. Verilog takes the two as
one identifier declared twice, and the SPEF reader took the net's nodes
(``scan_enable_leaf_3:54``) for pins of the instance. The trial of the tree
on r16's databases had gone only through the tree stage, which writes no
netlist. a0c726d names the nets with ``_out`` appended, and ``save_stage``
now stops any stage whose database holds a net named like an instance; run
on r17's ECO database it stopped with 336 names. The own checks that did
run passed: ready paths, four-state on the RTL, cell share (136 SLVT cells
of 58,730, 0.23%) and port slack (section 3).

3 The Design Checked with the Names Fixed (r17f)
------------------------------------------------

To see whether the rest of the design holds, the 336 nets of r17's
``5_3_eco.odb`` were renamed with ``_out`` appended (a scratch
script, not part of the flow), and ``flow/final.tcl``, ``flow/gds.tcl``,
``signoff run signoff/bfd.toml``, ``make integration`` and ``make -k
own-checks`` were run on it in a scratch folder from a0c726d. None of this
is a make of record. The sign-off read::

    FAIL  clocks       15 of 16 items passed, 696 s
            fail port_skew/func/SS/core_clk: 0.045673 ns (at most 0.04445), u_core_reset/reset_stage3$_DFF_P_/CLK at 0.4264, mean 0.4721; 4 of 467 port registers over
    FAIL  record       16 of 21 items passed, 0 s
    SIGNOFF FAIL bfd (not signed off): 27 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed. The record fails because the change moved the
synthesized cells (52,947 against 50,085), the cell, core and die areas
and the timed endpoints by more than 2%, and it would be renewed by
``--record`` in a release. The port skew is the one miss of the design:
``u_core_reset/reset_stage3``, the first flop of scan chain 5 and so a
port register through ``scan_in[5]``, takes its clock 45.7 ps before the
mean at SS (limit 44.45 ps), with three more registers of the ungated root
over the limit. The root branch spreads 87.6 ps at SS in r17 (r16: 63.3
ps), and the tree stage moves chain ends toward the mean but not chain
starts. Every own check passed on r17f: ready paths, unit cells, scan shift (8
chains of 836 to 837 flops and 393 on ``hclk``), four-state on the RTL and
the netlist, cell share, the idle ratio (0.1213, limit 0.15) and port
slack (section 4, the same figures as on r17's own database).

The table below gives r17f's sign-off figures beside r16's.

============================= ============================ ============================
Figure                        r16                          r17f
============================= ============================ ============================
Setup func SS / TT / FF       +28.7 / +139.8 / +189.3 ps   +9.2 / +83.5 / +122.7 ps
Output setup SS / TT / FF     +19.6 / +123.3 / +181.1 ps   +71.6 / +148.7 / +193.1 ps
Hold SS / TT / FF             +18.9 / +11.5 / +1.5 ps      +26.5 / +16.8 / +10.5 ps
Setup shift SS                +694.3 ps                    +713.2 ps
Port-register skew SS         26.3 ps                      45.7 ps, 4 of 467 over
Clock slew TT                 37.9 ps                      25.2 ps
Worst slew SS                 312.2 ps, ``u_gate_decode``  297.4 ps,
                              ``/u_icg/SE``                ``u_ingress/u_init_syndrome``
                                                           ``/g_row[0]/place4476/A``
Routing                       0 / 0 / 0                    0 / 0 / 0 of 59,568 nets
IR drop VDD / VSS             2.52 / 2.60%                 2.38 / 2.85%
Power (workload, TT)          73.76 mW                     74.11 mW
Cells, cell area              57,788, 6,773.3 um2          58,730, 7,009.8 um2
Die, utilization              24,665 um2, 51%              25,429 um2, 50%
Coverage, mutants             99.87 / 99.50%, 27/30, 17/20 99.87 / 99.53%, 27/30, 17/20
============================= ============================ ============================

The drop figures rest on the memories' typical-only models and are
estimates.

4 Output Ports
--------------

``scripts/port_slack.tcl`` counts every port budget from the mean clock
arrival itself at SS. The table below gives the worst setup slack of each
port group on r17's own database (from the make's own checks, before the
rename, whose SPEF left the scan-enable nets unannotated; the scan enable
is constant in this mode) and on r16's.

============================== ================ ================
Port group                     r16 (ps)         r17 (ps)
============================== ================ ================
hard-read inputs               +135.5           +97.4
``hr_ready``                   +65.3            +157.8
host outputs, ``host_ready``   +8.6             +93.0
fallback outputs, ``fb_ready`` -11.2            +83.1
AHB                            +1,356.4         +1,360.8
scan                           +131.5           +100.2
============================== ================ ================

The worst host path is now ``host_ready`` into an output register, and the
worst fallback path ``fb_valid``, whose register drives its port through
an inverter. The data outputs themselves read +139.4 ps (host). Every
group keeps the 44 ps floor.

The views of r17f read back in the four-instance top passed at both
corners and both balance points. The table below gives the worst setup of
each group at SS, with the chip's registers at the mean arrival and at the
Liberty midpoint.

============================== ================ ================
Port group                     mean (ps)        midpoint (ps)
============================== ================ ================
hard-read inputs               +141.1           +142.6
``hr_ready``                   +158.2           +156.7
host outputs, ``host_ready``   +134.7           +136.2
fallback outputs, ``fb_ready`` +87.2            +85.7
AHB                            +1,362.9         +1,363.9
scan                           +142.2           +143.7
============================== ================ ================

r16's views had missed at SS by 7.5 ps (mean) and 8.5 ps (midpoint) on the
fallback outputs. At FF the least setup is +207.5 ps and the least hold
+25.8 ps (AHB, mean arrival).

5 Clock Tree and Hold
---------------------

The die grew by 2.7 um with the output registers, and the south memory
pair moved with the macros' channel while the south pins stayed centred,
so the clock pin (x = 119.8 um) now lies under ``u_dec0`` (113.4 to
121.8 um plus its 2 um halo). The tree stage puts the branch gates at the
pin and legalises them: two found rows 5 um away, and
``u_gate_ingress/u_icg`` went 79.8 um away. The ingress branch then came
out 58 ps after the root at SS in the tree stage. After repair and
routing the branch means at SS were 461.1 (root), 467.2 (decode), 482.0
(handoff) and 478.1 ps (ingress), against r16's 474.0 to 482.2 ps.

``scripts/hold_buffers.tcl`` counted the tree stage's hold buffers by the
endpoints that they feed. The table below compares r16 and r17.

============================= ======== ========
Class                         r16      r17
============================= ======== ========
register, same branch         2,286    2,083
memory input                  2,628    1,398
port input                    1,061    1,083
register, two branches        789      588
gate enable and output port   14       11
total                         6,778    5,163
============================= ======== ========

The memory inputs took most of the fall, as the trial t17b had shown. The
ECO added 341 more, and r17f's hold at FF is +10.5 ps in both modes.

The scan-enable distribution on r17f's SPEF at SS: 340 nets, worst
120.4 ps (``scan_enable_leaf_257_out``), none within 10% of the 320 ps
limit. The design's worst slew, 297.4 ps at a placement buffer of the
initial-syndrome rows, is within 10% of the limit and is not part of that
distribution.

6 Repeatability
---------------

r17t made the same make from another clean clone of a70fc94, with its own
empty build folder and 10 threads on cores 10 to 14, through global route,
and then ``make route`` in the same clone. ``scripts/stage_checksums.sh``
gave these sums (first 12 hex digits).

============ ============ ============ ============ ============
Stage        DEF r17      DEF r17t     odb r17      odb r17t
============ ============ ============ ============ ============
2_floorplan  ea7a5735a8ba same         777eda8fb755 same
3_1_gpl      5acb151ecf4a same         8291f15b7d64 same
3_2_place    62ddcd309999 same         d0f6cff74f6d same
4_0_tree     627575684181 same         b121eb880af5 same
4_cts        73dd463a939a same         b5232ff8ae65 same
5_1_grt      c9aafe811beb same         8b076f629a98 3ae3834beea4
5_2_route    4edcdbebee94 same         e7e8adf30c41 77dff3ee6df3
============ ============ ============ ============ ============

The synthesized netlists were equal too. Every DEF, which holds every
placement and wire, is the same through detailed route, and the global
route's guides written from both databases are equal. The two databases
differ after global route in 106 of 58,648,406 bytes, and after detailed
route in 264: lists of consecutive object ids grouped five and six in one
run and six and five in the other, which neither the DEF nor the guides
show. Which objects those are was not found. The ECO and later stages of
r17t were not run.

7 Not Run or Open
-----------------

* No make of record reached SIGNOFF PASS: r17 stopped on the net names,
  and r17f, checked outside the flow, misses the port-register skew by 1.2 ps.
* r18 ran a0c726d from a clean clone through the tree stage, where the
  renamed nets passed the new check. It was not taken further.
* The clock pin lies under the south memory pair's west macro, and the
  branch gates are legalised away from it. Neither was changed.
* The idle ratio was measured on r17f only (0.1213), since r17's check
  needed the netlist that did not compile.
