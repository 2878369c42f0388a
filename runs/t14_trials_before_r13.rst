.. ===========================================================================
.. t14_trials_before_r13.rst  Trials that set up the second closing run
.. ===========================================================================

t14 Trials before r13: Gated Reset Registers, ECO Rounds, Tree Stage
=====================================================================

Run on 2026-12-25 from 961e6ce onward, outside make in scratch folders of the
build cache, to find the causes of r12's misses and to try each fix at the
earliest stage that shows it. None of these trials is a flow run of record;
r13 carries the fixes.

Idle power: registers without their clock gate
----------------------------------------------

r12's idle window (both clocks running, no codeword) spent 2.796 mW in the
standard cells. Summed by instance from its power report, 0.882 mW went to
the 81 buffers of the ungated core tree and 1.154 mW to flops, of which
u_counters alone took 0.735 mW (``staged_config`` and ``active_config``, 74
bits each, and the seven 32-bit event counters). Each of these registers
has an enable in the RTL, and each has a synchronous reset that overrides
it::

    if (core_reset) count <= 0; else if (event) count <= count + 1;

Synthesis folded the reset into the data path with ``dfflegalize`` ahead of
``clockgate``, and for a reset that overrides the enable ``dfflegalize``
rebuilt the enable as a feedback mux, leaving a plain flop that ``clockgate``
cannot gate. Counted in the two synthesized netlists (flops whose clock pin
is the ``clk`` or ``hclk`` port):

============================== ============ ============
Netlist                        r12 (961e6ce) t14 (1bc2745)
============================== ============ ============
Flops                          5,941        5,941
Flops on the ungated clocks    926          141
Clock gates                    16           42
Cells (Yosys ``stat``)         51,874       50,110
============================== ============ ============

The fix (flow/synth.tcl): legalise to an enable that admits the reset
(enable or reset), unmap the reset, merge the equal OR gates that
legalisation makes one per bit, clean their aliases, and only then group
the enables. On bfd_counters alone, 3 of 600 enabled flops stayed ungated
before the merge and clean step was added, and 597 were gated after it.
The 141 flops left on the ungated clocks are the synchronizers, the reset
stages and registers that load every cycle.

Slew on the rotator select net
------------------------------

Sign-off read 339.7 ps at SS, 333.8 ps at TT and 349.5 ps at FF on the 56
loads of ``u_ingress/u_init_syndrome/g_row[0]/net3724`` (BUFx6f). The
flow's own timer, on r12's database with the flow's extraction, reads
45.3 to 109.1 ps rising at the worst load, ``g_row[0]/_2600_/B``, and finds
no slew miss anywhere; with the ``prima`` delay calculator it reads 37.5 ps,
and ``arnoldi`` crashed. The net's parasitics are the same in the flow's
SPEF and in sign-off's SS and FF SPEFs (12.88 fF, the same resistors), so
the gap is not in extraction. Its cause was not found. Two changes go into
r13: the vias get the kit's resistances in the flow's extraction (the
technology LEF leaves them at zero; it moved r12's extracted setup and hold
by less than 0.1 ps), and repair bounds fan-out at 32, so that no placement
buffer drives 56 select pins.

ECO rounds (t15)
----------------

The new flow/eco.tcl ran on r12's ECO database, copied in as the routed
database, with 6 threads:

- round 0, extracted: setup +31.5 ps, hold -0.3 ps over both modes, no net
  over the slew limit by the flow's timer;
- round 1: no memory clock pin left to buffer, hold repair with the 6 ps
  margin added 2 buffers, 166 nets routed again; the detailed route took
  61.6 min, of which iterations 0 and 1 took 26.5 and 27.0 min over the
  whole design (184 and 156 violations), then 4.1 and 4.0 min (156, 0);
- round 1, extracted again: setup +31.5 ps, hold +5.7 ps, no slew miss;
  the loop ended there.

The route of even a few nets costs two full passes of the router, so each
round costs about three quarters of an hour at this size.

Tree stage
----------

On the t14 placed database (gated registers, stitch marks), the new steps
gave the 11 memory clock pins their buffers. With a 20 ps bound on the
estimated arrivals no chain end moved: every end lay within 16.2 ps of the
mean by the estimates. With the 10 ps bound of r13, 2 ends moved on t14's
placement and 3 on r13's. Why r12's chain-1 end came 62 ps early at
sign-off, where the tree stage's estimates put such ends within about
16 ps, was not found: at r12's tree stage its leaf net held 8 pins and no
memory clock pin. The memory clock buffers move into the tree stage so that
the tree is balanced with them, rather than lightened after balance.

The first make of r13 stopped in the tree stage: the timer crashed
(SIGSEGV in ``worst_slack_scene``, at FF in the shift mode) at the stage's
last timing report. Copies of the stage on r13's placed database, each with
a timing report added right after the chain-end step, crashed at the same
place with no chain move (A), with the chain moves and dangling buffers
removed (B), without the memory clock buffers (C) and without the SDC
helper's measure step (D). On r12's tree database the same report ran
clean with the new common.tcl, with and without the fan-out bound (E, F).
A fresh session on the databases saved after the tree (G) and after the
chain-end step timed both modes at both corners without a crash. The tree
stage therefore saves ``4_0_tree.odb`` and runs repair and its reports in a
second session, flow/cts_repair.tcl (H tried it on G's database).

Parasitics that the flow's timer did not find
---------------------------------------------

r13's first ECO stopped on its own check: a slew violator, the SE pin of
``u_syndrome/syndrome_q[119]``, was not found in the database, whose flop
names keep the bit index escaped (fixed in the lookup). Reading r13's
routed database with its extracted SPEF in a scratch session,
``report_parasitic_annotation`` found 12,486 drivers without parasitics
and 3,474 with only part of them. The SPEF names '/' as its divider, the
flat names hold '/', and the writer escapes it in some names and not in
others, so the timer took the rest for hierarchical paths. The same
session with the header's divider changed to '|' and the timer's path
divider set to '|' while reading found 775 and 278, and read func-mode
setup at SS -18.7 ps where the partial view read -9.0 ps. r12's ECO and
final stages, and r12's views, read the SPEF the old way; r12's sign-off
extracted its own parasitics and is not affected. The 775 drivers still
unannotated were not looked into further; the warnings name clock nets of
the tree and nets of the loading rows among them.
