# Tagus-BFD

Tagus-BFD is the first-pass bit-flipping LDPC decoder of an SSD controller,
built as one flat ASAP7 hard macro (`bfd_top`, sign-off level `bfd`). It
takes hard reads of a 9,216-bit quasi-cyclic codeword (4 x 72 circulants of
128) as 72 beats of 128 bits, decodes them by bit flipping with a
trend-based early handoff, and sends a converged codeword to the host port
or any other codeword, with its flip history, to the fallback port. The core
clock `clk` (`core_clk`) runs at 1.125 GHz (889 ps) and the AHB-Lite fabric
clock `hclk` (`ahb_clk`) at 250 MHz. The macro holds seven memories: two
channel banks and the handoff buffer (`fakeram_256x128`), and the decision
and history working memories (`fakeregfile_128x64`).

Release 1.0 is the closing run r13. `signoff run signoff/bfd.toml
--release` on its build folder reads `SIGNOFF PASS` (29 checks passed, 5
not applicable, `signoff/pending` empty), every check of the project's own
passes on it, the idle ratio among them (11.84%), and its hand-off views
were built and read back in a four-instance top (`doc/integration.rst`,
`runs/r13_release.rst`). r13 went through `make signoff` in a clean clone
with an empty build folder and no stage run by hand, but that make was
started four times, each time on a later commit after a fix, and ran again
only the stages whose inputs had changed (`runs/r13_second_closing_run.rst`);
its own sign-off run read `SIGNOFF FAIL` on r12's stale rows in
`signoff/pending` and on the record check against r12's figures, and the
pass above comes from later runs of the sign-off command on the same build
folder.

One uninterrupted `make signoff` from a clean clone with an empty build
folder (r15, at fde190a, `runs/r15_closing_run.rst`) ran from synthesis
to its verdict in 264 minutes with no restart and no stage run by hand.
Its sign-off read `SIGNOFF FAIL` on the record check alone (setup slack
+30.7 ps against r13's +5.9 ps, wire length 2.1% longer); every other
check passed, and so did the own checks. r15 is nevertheless not closed:
the detailed route of its ECO stage, after two stops on pins without an
access point, routed every net again and ended at 945 violations, 20 of
them shorts, which neither the flow nor the sign-off's routing and
DRC checks reported. Its figures are not taken as the record, which stays
r13's. Since c2b2715 the route and ECO stages stop on a route that ends
with violations, and since cb6ff4f the ECO's fallback keeps the clock
nets' wires (their spacing rule accounts for most of r15's violations);
neither has been through a full run.

![Layout of run r13](doc/images/bfd_final_r13.png)

The picture shows the GDS of r13 on M3 to M7 (175.7 x 140.9 um), drawn by
`flow/gds_image.py` in the GDS stage: the channel banks at the west with
the initial-syndrome rows above and below them, the decode band in the
middle, the working memories at the band's north and south edges and the
handoff buffer at the east. Below it, r13's static drop (VDD left, VSS
right; blue none to red 3%), drawn by `scripts/ir_map.py` from the drop
files of r13's sign-off run.

![Static drop of run r13](doc/images/bfd_ir_r13.png)

What changed from r12 to r13:

- Synthesis gated 926 flops that r12 clocked every cycle: a register whose
  synchronous reset overrides its enable had lost its clock gate. 141 flops
  stay on the ungated clocks (the synchronizers, the reset stages and
  registers that load every cycle), with 42 clock gates instead of 16.
- The flow's own SPEF used '/' as its divider, while the flat names hold
  '/', and the timer found no parasitics for 12,486 drivers and only some
  for 3,474 more on r13's routed database; with '|' as the divider, 775 and
  278. r12's ECO and final stages repaired and reported on that partial
  view.
- The ECO stage repairs in up to two rounds, each on parasitics extracted
  after the previous round's route, and repairs slew from the extracted
  misses. Repair bounds fan-out at 32.
- The tree stage buffers the memory clock pins (r12 did it in the ECO) and
  moves a scan chain's end to its reset flop nearest the mean clock arrival
  when the end lies more than 10 ps from it. Its repair runs in a second
  session after a timer crash in the first (`runs/t14_trials_before_r13.rst`).
- `make signoff` runs the own checks beside the sign-off run, both to the
  end.

What changed after r13 (the first three went through r15, which is not
closed; the last three have not been through a full run):

- Synthesis sorts the design after splitting nets and naming the flops,
  whose order varied from run to run (fcd97bc; r15 gave the 50,092 cells
  of the sorted trials).
- Every extraction and SPEF read of the flow first drops the escape from
  the names that repair and the tree give inside the nested ingress
  scopes, which the reader did not find (fc0d0bf; the views did it on r13
  from 3450e71).
- The ECO stage routes again when the router stops on a pin without an
  access point: the named pins' nets first (9719461), every signal net
  from its guides after a second stop (5fa3216). In r15 both happened, and
  the final route did not converge.
- The views give each corner's mean clock arrival at the registers, and
  the read-back balances the top both there and at the Liberty midpoint
  (b1c2b46).
- The route and ECO stages stop when the router's report holds a
  violation or is missing (c2b2715), and the ECO's fallback leaves the
  clock nets' wires in place (cb6ff4f).

## Targets and results

Every figure below comes from r13 (`runs/r13_second_closing_run.rst`):
synthesis to placement by the flow of 1bc2745, the tree stage by eb20168's
flow (run again under 6bbd010 with the same figures), global route onward
by 6bbd010's, its sign-off run from `make signoff` (the same figures in
the release run), the project's own scripts run by `make signoff` on its
final netlist, and the views and read-back by the view scripts of 3450e71
(`runs/r13_release.rst`).

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup, func | 889 ps at SS, TT, FF | +5.9 / +137.0 / +184.7 ps (SS: `hr_valid` to `u_ingress/discarding`); port outputs +17.9 ps at SS | r13 |
| Hold, func and shift | 0 at SS, TT, FF | +21.2 / +10.9 / +6.3 ps | r13 |
| Setup, shift | at every corner | +673.2 ps or more | r13 |
| Port-register skew | within 44.45 ps of the mean arrival | 24.0 ps at SS, 17.2 at TT, 13.1 at FF, 0 of 438 over (r12: 62.3 ps on 2 of 440) | r13 |
| Clock slew | at most 60 ps at TT | 44.1 ps (r12: 21.2 ps) | r13 |
| Electrical | slew, capacitance, fan-out | no pin over; worst slew 304 ps at SS (limit 320) on a clock gate's test enable (r12: 339.7 ps on 38 pins) | r13 |
| Router violations | none | 0 (detailed route 9,982 / 637 / 277 / 2 / 0; ECO rounds to 0) | r13 |
| DRC, kit deck | no class beyond a stock block's | pass, 258 rules run | r13 |
| LVS trace, routing | clean | pass | r13 |
| IR drop | at most 3% per rail | 2.34% on VDD (at the ingress branch gate), 2.76% on VSS (19.4 mV, at a memory clock buffer of `u_his0`) | r13 |
| Power | reported | 73.7 mW on the workload at TT | r13 |
| Idle power | at most 15% of the workload's | 11.84% of the standard-cell power (1.719 mW idle, 14.513 mW on the workload, at TT; r12: 16.85%) | r13 |
| Throughput, `codeword_cycles` | at most 446 | 379.31 cycles at 64 lanes | r13 |
| Flip latency | at most 4 cycles | 4, measured at the ports | r13 |
| Die area | at most 29,000 um2 | 175.662 x 140.940 um, 24,758 um2; core 173.502 x 138.780 um; utilization 50.9% | r13 |
| Cells | reported | 50,103 synthesized (r12: 51,874), 57,901 at sign-off (60,407), 6,814 um2 of cells (7,106) | r13 |
| SLVT share | at most 28% of cells | 50 cells (0.09%) | r13 |
| Bench, coverage, mutants | every run; 90%; 26/30 and 14/20 | 16 of 16 items; 99.87% lines, 99.50% branches; 27 of 30, 17 of 20 | r13 |
| Gate level | pass | gatesim, equiv, rtl, structure, crossings pass | r13 |
| Scan | every chain shifts | 8 chains (792 to 793 flops, 393 on `hclk`) pass, all 15 checked outputs known after reset | r13 |
| Hand-off views | LEF, Liberty SS and FF, netlist, SPEF, SDC, GDS, read back in a four-instance top | built; port groups meet at SS and FF with the top balanced at the Liberty midpoint (worst setup 4.4 ps, `fb_data[89]` at SS; worst hold 22.9 ps, AHB at FF); balanced at the mean arrival, host and fallback outputs -0.8 and -7.7 ps at SS | r13 |

Stage times of r13 with 10 threads: synthesis 77 s, floorplan 21 s,
global placement 623 s (beside trials), placement 132 s, clock trees
668 s, global route 691 s, detailed route 3,355 s, ECO 7,274 s (two
rounds), final 592 s, GDS 38 s; views 214 s, Liberty SS 60 s and FF 72 s
with 4 threads.

## Release 1.0

Release 1.0 is r13's final database, made by the flow of 6bbd010, with
its documents in this repository; the README's figures come from r13 as
the table says. The flow changes made after r13 (listed at the top) are
in the repository and have not been through a full run, so `make` from
this commit does not rebuild r13 byte for byte.
Verdict: `signoff run signoff/bfd.toml --release` on r13's build folder,
from the configuration of abef843, `SIGNOFF PASS bfd: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults`, with every figure
equal to the record. The hand-off is `make views` (GDS, LEF, Liberty at SS
and FF, netlist, SPEF, SDC per mode and each corner's mean clock arrival)
and `make integration` (their read-back), both run on r13's database with
the view scripts of 3450e71 (`runs/r13_release.rst`).

What stays open:

- Closure from one uninterrupted `make signoff`: r15 ran uninterrupted to
  its verdict, but its ECO route ended with 945 router violations (916
  spacing, 20 shorts, 9 end-of-line; 810 against the M1 and M2 rails, 716
  of those at the clock tree's BUFx12 buffers under the clock spacing
  rule) after the fallback routed every net again; no stage stopped on
  them, and the sign-off's routing check, the deck (on 54
  of 270 windows) and the LVS trace passed. Whether the 20 shorts exist in
  the GDS was not checked. The next run needs c2b2715 and cb6ff4f. A
  trial of cb6ff4f's fallback on r15's routed database had not ended at
  landing (854 violations after its second pass, where the route stage
  had 561 and r15's ECO fallback 1,477), so the access-point stops
  themselves are the cause to remove: scan SI and
  SE pins of flops that the ECO did not move, with no new cell abutting
  them, lost their access in the ECO's route; why was not found. r15's sign-off also failed the record check, since
  its setup slack and wire length moved beyond 2% of r13's.
- r14 (runs/r14_uninterrupted_run.rst) stopped in its ECO stage on the
  first access-point stop, before the handling existed.
- Setup at SS has 5.9 ps of margin (`hr_valid` to `u_ingress/discarding`)
  and hold at FF 6.3 ps.
- In the read-back with the chip's registers at the mean clock arrival of
  the macro's registers (the point from which the specification counts the
  port budgets), the host and fallback outputs miss setup at SS by 0.8 and
  7.7 ps; at the Liberty midpoint, which the integration notes give the
  chip, every port group meets (worst 4.4 ps, `fb_data[89]`). Sign-off
  gives those outputs 17.9 ps or more because it counts an output budget
  from one reference register taken at its late clock arrival, 30.3 ps
  after the mean for `fb_data[89]` at SS. Counted from the mean itself in
  the macro's own timing, r13's host and fallback outputs miss setup at SS
  by 5.8 and 12.5 ps: the fallback data path runs 375 ps from its register
  (`u_handoff/fb_read` through a fan-out of 31 to the output buffer) against
  the specification's estimate of 150 ps (`runs/r13_clock_reference.rst`).
- The cells and nets that repair and the tree add inside the ingress unit's
  nested synthesis scopes carry an escaped divider in their names, which
  the timer's SPEF reader drops: r13's ECO and final stages timed 775
  drivers without parasitics, and its model sessions 1,005 until the views
  renamed them (then 5). Sign-off extracts its own and is not affected.
  Since fc0d0bf every extraction and SPEF read of the flow drops the escape
  from those names first (on r13's ECO database: 5 drivers without
  parasitics, and the flow's timer read +4.7 ps of setup and +6.3 ps of
  hold against sign-off's +5.9 and +6.3); no full run has been made with
  it. r13's SPEF view holds the escaped names as its netlist does.
- The slew that sign-off read on r12's 56-pin select net (339.7 ps, where
  the flow read 109 ps) has no found cause, and the fan-out bound removed
  the net.
- Six surviving mutants, each with the reason it changes no port value
  (f04); the bench allows no look inside `dut`, so no test was added.

What is closed: the specification, interface, review table (R1 to R15),
reference model and vectors; the RTL of every unit at LANES 64; the
testbench with the flip-latency measurement; flat synthesis named by unit
with every enabled register gated; the grid for IR; the balanced clock tree
with memory clock buffers and chain ends by arrival; the flow from
synthesis to GDS with an ECO stage in rounds and stage stamps by setting;
the hand-off views and their read-back in a four-instance top
(`doc/integration.rst`, from r13).

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | code, decoding rule, pipeline, codeword flow, clocks, resets, floorplan, timing, power and grid, lane count and cell count, verification plan |
| `doc/interface.rst` | ports, AHB-Lite registers and the outcome wherever requests meet |
| `doc/design_review.rst` | review findings with their fixes and the test or run that covers each |
| `doc/integration.rst` | notes for the chip team: instances, pins, clocks, budgets, supplies, scan |

## Build and test

Tools: Python 3 with NumPy and pytest, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, GNU make, the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`, and the machine's `signoff` command,
which is the project's sign-off and is not part of this repository.

The test command is:

    make ci

CI runs it through `.ci/run`, which installs pytest first. It runs the
model tests and `signoff run signoff/bfd.toml --only
lock,design,bench,mutants,coverage` beside the flow through global
placement, `signoff run --early` on the placed database and the floorplan
check. On a clean clone with an empty HOME and an empty build folder it
passed in 9 min 52 s at 5345341 (beside a stage of r14), 12 min 10 s at
be81d33 (on five cores beside r15), 9 min 40 s at c2b2715 and 9 min 5 s
at 24d62d1. The flow
stages are make targets:

| Target | Result |
|---|---|
| `make synth` | `build/bfd/1_synth.v`, flattened before mapping, one module per unit |
| `make floorplan` | `build/bfd/2_floorplan.odb`, outline, macros, pins, power grid, scan flops |
| `make gpl` | `build/bfd/3_1_gpl.odb`, global placement with stitched scan chains |
| `make place` | `build/bfd/3_2_place.odb`, electrical repair and detailed placement |
| `make place-report` | timing, congestion and the layout picture in `build/bfd/reports/` |
| `make cts`, `make grt`, `make route` | clock trees (memory clock buffers, branch balance, scan chain ends by clock arrival), then repair at SS and FF in a second session; global route with repair; detailed route, which fails the stage if the router leaves a violation |
| `make eco` | `build/bfd/5_3_eco.odb`: up to two rounds of slew, setup and hold repair, each on parasitics extracted after the last round's route of the nets it touched; the route fails the stage if it leaves a violation |
| `make final`, `make gds` | fill, database, DEF, netlist, SPEF and SDC per mode, and the GDS |
| `make views` | hand-off views in `build/bfd/views/`: LEF, Liberty at SS and FF, each corner's mean clock arrival, netlist, SPEF, SDC per mode, GDS |
| `make integration` | the views read back in a four-instance top at SS and FF, with the top's registers at the views' mean clock arrival and at the Liberty midpoint (`build/bfd/integration/`) |
| `make signoff` | the project's own checks (log in `build/bfd/logs/own_checks.log`) beside `signoff run signoff/bfd.toml`, both to the end; fails if either fails |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |

`build/` may be a link to a folder outside the checkout. A stage runs again
when the content of its inputs changes. Of `flow/settings.tcl` and
`flow/common.tcl`, its inputs are only the settings that its last run read
and the procs that it called, as `flow/record.tcl` records them next to the
stage's stamp in `build/bfd/stamps/`, so an edit to any other setting runs
nothing again. `scripts/check_stamps.sh build/bfd` checks this on a build
made through floorplan. `NUM_THREADS` (default 8) sets the OpenROAD thread
count. Synthesis sorts the design after splitting nets and naming the
flops, since their creation order varied from run to run: r14's synthesis
of r13's inputs gave the same cells with nets bound to other ports of the
unit modules, and its tree stage then came out otherwise. With the sort
(fcd97bc), three runs gave one netlist byte for byte, and r15 gave the
same 50,092 cells. r13's tree stage, run twice on the same placed database,
gave the same figures but not the same database.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `model/` | reference model, shift-table and vector generators |
| `tests/` | model tests and the generated vector sets (`tests/cases/`) |
| `tb/` | self-checking testbench |
| `sim/` | simulation models of the two memories |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | flow scripts, one per stage, and the settings |
| `scripts/` | the project's own checks and reports: floorplan, ready paths, scan shift, four-state, cell share, unit cells, idle ratio, view read-back, drop map, stamps |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | table of runs and a record of each run that decided something |
