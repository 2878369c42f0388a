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

The closing run is r16 (`runs/r16_closing_run.rst`): one `make signoff
NUM_THREADS=10` in a clean clone of 9e8a29b with an empty build folder, an
empty HOME and a bare environment, run from synthesis to its verdict in
241 minutes with no restart and no stage run by hand. Its sign-off reads
`SIGNOFF PASS bfd: 28 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults` (the lock compare reads not applicable in a clone,
which holds no lock to compare against; the `--record` run below, from a
checkout that holds it, passed it), the project's own checks pass on its final netlist
and database, and the router's reports of its route and ECO stages are
empty. `runs/signoff.csv` was renewed from r16 by `signoff run
signoff/bfd.toml --record` on its build folder. The figures below are
r16's unless a row says otherwise.

Release 1.0 is the earlier closing run r13, whose hand-off views were
built and read back in a four-instance top (`doc/integration.rst`,
`runs/r13_release.rst`); r13's make was started four times on later
commits (`runs/r13_second_closing_run.rst`). r16 is not made a release:
in the read-back of its views in the four-instance top, the fallback
outputs miss setup at SS by 7.5 ps with the top's registers at the mean
clock arrival and by 8.5 ps at the Liberty midpoint (`fb_data[1]`; r13:
-7.7 and +4.4 ps), which the sign-off, counting from a late reference
register, does not show. r15 (`runs/r15_closing_run.rst`), the first
uninterrupted run, is not closed: its ECO route ended at 945 router
violations that no stage rejected.

![Layout of run r16](doc/images/bfd_final_r16.png)

The picture shows the GDS of r16 on M3 to M7 (175.3 x 140.7 um), drawn by
`flow/gds_image.py` in the GDS stage: the channel banks at the west with
the initial-syndrome rows above and below them, the decode band in the
middle, the working memories at the band's north and south edges and the
handoff buffer at the east. Below it, r16's static drop (VDD left, VSS
right; blue none to red 3%), drawn by `scripts/ir_map.py` from the drop
files of the make's sign-off run.

![Static drop of run r16](doc/images/bfd_ir_r16.png)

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

What changed after r13 (all of it went through r16):

- Synthesis sorts the design after splitting nets and naming the flops,
  whose order varied from run to run (fcd97bc; r15 and r16 gave one
  netlist, 50,092 cells).
- Every extraction and SPEF read of the flow first drops the escape from
  the names that repair and the tree give inside the nested ingress
  scopes, which the reader did not find (fc0d0bf; the views did it on r13
  from 3450e71).
- The views give each corner's mean clock arrival at the registers, and
  the read-back balances the top both there and at the Liberty midpoint
  (b1c2b46).
- The route and ECO stages stop when the router's report holds a
  violation or is missing (c2b2715).
- The ECO routes every signal net again from the global route's guides,
  keeping the clock nets' wires (cb6ff4f, 9e8a29b). r14's and r15's
  routes of only the touched nets stopped on pins without an access
  point (DRT-1231) in their third pass, and in r15 the fallback that freed
  the clock nets too ended at 945 violations. In r16 the route from the
  guides reached 0 violations in five passes and 80 minutes.

## Targets and results

Every figure below comes from r16 (`runs/r16_closing_run.rst`), made by
the flow of 9e8a29b through one `make signoff`: the sign-off figures from
the make's sign-off run (the `--record` run read the same), the project's
own checks from the same make on the final netlist. The views rows
come from `make views integration` on r16 and, for Release 1.0, on r13.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup, func | 889 ps at SS, TT, FF | +28.7 / +139.8 / +189.3 ps (SS: `u_ingress/beat_valid` to `u_ingress/u_rom/shift[18]`); port outputs +19.6 / +123.3 / +181.1 ps (`u_handoff/fb_read` to `fb_data[1]` at SS) | r16 |
| Hold, func and shift | 0 at SS, TT, FF | +18.9 / +11.5 / +1.5 ps (FF: `u_handoff/copy_data[123]` to `u_hb/u_ram/wd_in[123]`) | r16 |
| Setup, shift | at every corner | +694.3 ps or more | r16 |
| Port-register skew | within 44.45 ps of the mean arrival | 26.3 ps at SS, 18.8 at TT, 14.6 at FF, 0 of 440 over | r16 |
| Clock slew | at most 60 ps at TT | 37.9 ps, 0 of 5,941 pins over | r16 |
| Electrical | slew, capacitance, fan-out | no pin over; worst slew 312.2 ps at SS (limit 320) on the test enable of `u_gate_decode/u_icg`; worst capacitance 14.2 of 23.04 fF | r16 |
| Router violations | none | 0 (route 9,585 / 644 / 291 / 4 / 1 / 1 / 0; ECO route 10,044 / 911 / 642 / 5 / 0) | r16 |
| Routing, sign-off | no violation, short or open | 0, 0 and 0 of 58,626 signal nets; 361,339 um of wire | r16 |
| DRC, kit deck | no class beyond a stock block's | pass, 258 rules on 54 of 270 windows, 0 judged markers | r16 |
| LVS trace | clean | pass | r16 |
| IR drop | at most 3% per rail | 2.52% on VDD (17.6 mV), 2.60% on VSS (18.2 mV, at a memory clock buffer of `u_his0`) | r16 |
| Power | reported | 73.76 mW on the workload at TT | r16 |
| Idle power | at most 15% of the workload's | 12.49% of the standard-cell power | r16 |
| Throughput, `codeword_cycles` | at most 446 | 379.31 cycles at 64 lanes | r16 |
| Flip latency | at most 4 cycles | 4, measured at the ports | r16 |
| Die area | at most 29,000 um2 | 175.338 x 140.670 um, 24,665 um2; core 23,987 um2; utilization 51% | r16 |
| Cells | reported | 50,092 synthesized (50,085 by the sign-off's count), 57,788 at sign-off, 6,773.3 um2 of cells | r16 |
| SLVT share | at most 28% of cells | 54 cells (0.09%) | r16 |
| Bench, coverage, mutants | every run; 90%; 26/30 and 14/20 | 16 of 16 items; 99.87% lines, 99.50% branches; 27 of 30, 17 of 20 | r16 |
| Gate level | pass | gatesim, equiv, rtl, structure, crossings pass | r16 |
| Scan | every chain shifts | 8 chains (792 to 793 flops, 393 on `hclk`) pass, all 15 checked outputs known after reset | r16 |
| Hand-off views, r16 | read back in a four-instance top | built; every port group meets at FF, and at SS all but the fallback outputs, which miss setup by 7.5 ps at the mean arrival and 8.5 ps at the Liberty midpoint (`fb_data[1]`) | r16 |
| Hand-off views, Release 1.0 | LEF, Liberty SS and FF, netlist, SPEF, SDC, GDS, read back in a four-instance top | built on r13; port groups meet at SS and FF with the top balanced at the Liberty midpoint (worst setup 4.4 ps, `fb_data[89]` at SS); balanced at the mean arrival, host and fallback outputs -0.8 and -7.7 ps at SS | r13 |

Stage times of r16 with 10 threads: synthesis 69 s, floorplan 18 s,
global placement 252 s, placement 109 s, clock trees 755 s, global route
875 s, detailed route 3,642 s, ECO 6,132 s (one round), final 591 s, GDS
43 s; the sign-off run beside the own checks took about 32 minutes.

## Release 1.0

Release 1.0 is r13's final database, made by the flow of 6bbd010, with
its documents in this repository; r13's figures are in
`runs/r13_second_closing_run.rst` and `runs/r13_release.rst`, while the
table above gives r16's. The flow changes made after r13 (listed at the
top) went through r16, so `make` from this commit does not rebuild r13.
Verdict: `signoff run signoff/bfd.toml --release` on r13's build folder,
from the configuration of abef843, `SIGNOFF PASS bfd: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults`, with every figure
equal to the record. The hand-off is `make views` (GDS, LEF, Liberty at SS
and FF, netlist, SPEF, SDC per mode and each corner's mean clock arrival)
and `make integration` (their read-back), both run on r13's database with
the view scripts of 3450e71 (`runs/r13_release.rst`).

What stays open:

- Hold at FF has 1.5 ps of margin in r16 (`u_handoff/copy_data[123]` to
  the handoff buffer's write data pin). The ECO repairs hold to a 6 ps
  margin on parasitics extracted before its own route, and its check after
  that route asks only for 1 ps, so the route's changes ate 4.5 ps. The
  sign-off command's closing notes suggest 4 to 6 ps inside a block for
  flat timing at a top. Not changed.
- Worst slew 312.2 ps at SS (limit 320) on the test enable of
  `u_gate_decode/u_icg`, close to the limit (r15: 308.5 ps on
  `u_gate_handoff/u_icg`).
- The flow does not repeat exactly at a fixed thread count: r16 ran r15's
  inputs through the tree stage, and the floorplan's initial placement
  parted from r15's in its second iteration, so every later stage
  differed (the tree stage read -11.5 ps of setup against r15's +3.6 ps).
  A rerun of `make` from this commit reaches a different database with
  figures of its own, which the record check holds to the tolerances of
  `runs/signoff.csv`.
- The ECO's route from the guides costs 80 minutes, against about 45 for
  a route of only the touched nets when that route does not stop. The
  cause of r14's and r15's access-point stops (DRT-1231, in the router's
  third pass, on pins of nets that kept their wires; three of r15's four
  flops at x = 128.25 um, a global-route cell boundary) was not found.
- r15 (`runs/r15_closing_run.rst`) stays a run that ended with 945 router
  violations, 20 of them shorts, while the sign-off's routing check read 0;
  whether those shorts exist in r15's GDS was not checked.
- The fallback outputs: in the read-back of r16's views, `fb_data[1]`
  misses setup at SS by 7.5 ps with the chip's registers at the mean clock
  arrival of the macro's registers (the point from which the specification
  counts the port budgets) and by 8.5 ps at the Liberty midpoint, which
  the integration notes give the chip; r13 missed by 7.7 ps at the mean
  and met (+4.4 ps) at the midpoint. Sign-off gives the same output
  +19.6 ps on r16 because it counts an output budget from one reference
  register taken at its late clock arrival (30.3 ps after the mean for
  `fb_data[89]` on r13 at SS, `runs/r13_clock_reference.rst`). The cause
  is the fallback data path against the specification's estimate of
  150 ps: 375 ps on r13 from its register (`u_handoff/fb_read` through a
  fan-out of 31 to the output buffer), 359.6 ps on r16, 107.2 ps of it
  in one BUFx2 (`u_handoff/place4762`, named by placement's repair) that
  stayed that small because the block SDC, which counts the budget from
  the late reference register, leaves the path positive. Counted from the mean
  arrival itself in the macro's own timing, r16's fallback outputs miss
  setup at SS by 11.2 ps and its host outputs meet by 8.6 ps
  (`runs/r16_closing_run.rst`, section 6). Neither the RTL nor the flow
  was changed (for example a head register that the skid buffer shifts
  into). This is why r16 is not a release.
- r13's SPEF view holds the escaped names of the nested ingress scopes as
  its netlist does; since fc0d0bf the flow's own extraction and SPEF reads
  drop the escape first.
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
closure from one uninterrupted `make signoff` to SIGNOFF PASS (r16), with
the record renewed from it; the hand-off views and their read-back in a
four-instance top (`doc/integration.rst`, from r13).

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
be81d33 (on five cores beside r15), 9 min 40 s at c2b2715, 9 min 5 s
at 24d62d1, 7 min 57 s at 0dbf486 and 6 min 31 s at 0694a17. The flow
stages are make targets:

| Target | Result |
|---|---|
| `make synth` | `build/bfd/1_synth.v`, flattened before mapping, one module per unit |
| `make floorplan` | `build/bfd/2_floorplan.odb`, outline, macros, pins, power grid, scan flops |
| `make gpl` | `build/bfd/3_1_gpl.odb`, global placement with stitched scan chains |
| `make place` | `build/bfd/3_2_place.odb`, electrical repair and detailed placement |
| `make place-report` | timing, congestion and the layout picture in `build/bfd/reports/` |
| `make cts`, `make grt`, `make route` | clock trees (memory clock buffers, branch balance, scan chain ends by clock arrival), then repair at SS and FF in a second session; global route with repair; detailed route, which fails the stage if the router leaves a violation |
| `make eco` | `build/bfd/5_3_eco.odb`: up to two rounds of slew, setup and hold repair, each on parasitics extracted after the last round's route, which routes every signal net again from the global route's guides and keeps the clock nets' wires; the route fails the stage if it leaves a violation |
| `make final`, `make gds` | fill, database, DEF, netlist, SPEF and SDC per mode, and the GDS |
| `make views` | hand-off views in `build/bfd/views/`: LEF, Liberty at SS and FF, each corner's mean clock arrival, netlist, SPEF, SDC per mode, GDS |
| `make integration` | the views read back in a four-instance top at SS and FF, with the top's registers at the views' mean clock arrival and at the Liberty midpoint (`build/bfd/integration/`); fails if any read-back has a port group with negative slack (since b5b6a51; on r16's views it fails at SS at both balance points, and r13's read-back, with -7.7 ps at SS at the mean arrival, would fail too) |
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
gave the same figures but not the same database. Its repair session
no longer runs `optimize_mirroring`, whose choice follows the memory
layout, and the floorplan no longer deletes the scan swap's tie nets in an
order of memory addresses, which gave the tie cells made after it other
ids and parted r16's global placement from r15's; each stage from the
floorplan to global route, run twice on one database at one thread count,
then gave one database (`runs/t15_repeat_trials.rst`).
`scripts/stage_checksums.sh BUILD_FOLDER` prints the sha256 of each stage
database and of a DEF written from it, to compare two build folders.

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
| `scripts/` | the project's own checks and reports: floorplan, ready paths, scan shift, four-state, cell share, unit cells, idle ratio, port slack from the mean clock arrival, hold buffers by class, view read-back, drop map, stamps, stage checksums |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | table of runs and a record of each run that decided something |
