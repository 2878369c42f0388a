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

The design is **not signed off**. The closing run r12 (commit 90c7aab)
gives `SIGNOFF FAIL` as committed there, and `SIGNOFF OPEN` once its three
remaining misses are entered in `signoff/pending`: hold at FF misses by
0.25 ps on one memory address pin, 2 of 440 port registers lie up to 62 ps
from the mean clock arrival (limit 44.45 ps), and one select net of the
loading rotator has 340 ps of slew (limit 320 ps). Every other sign-off
check passes, IR drop and DRC among them. Of the project's own checks, the
idle ratio fails (16.85% against 15%), and `make signoff` stopped there.

A second closing run, r13, carries the fixes for these misses and was
still running when this README was last written; its figures replace r12's
only once its sign-off run is complete. What changed since r12:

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

![Layout of run r12](doc/images/bfd_final_r12.png)

The picture shows the GDS of r12 on M3 to M7 (177.0 x 142.0 um), drawn by
`flow/gds_image.py`: the channel banks at the west with the
initial-syndrome rows above and below them, the decode band in the middle,
the working memories at the band's north and south edges and the handoff
buffer at the east. `doc/images/bfd_ir_r12.png` is the static drop map of
the same run (VDD drop left, VSS rise right, blue none to red 3%, drawn by
`scripts/ir_map.py`).

## Targets and results

Every figure below comes from r12: the flow of 88538b5 through detailed
routing and of 90c7aab from the ECO stage on (`runs/r12_closing_run.rst`),
its sign-off run recorded in `runs/signoff.csv`, and the project's own
scripts run by `make signoff` on its final netlist.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup, func | 889 ps at SS, TT, FF | +35.1 / +125.3 / +164.2 ps, no failing endpoint | r12 |
| Hold, func and shift | 0 at SS, TT, FF | +19.7 / +7.6 / **-0.25 ps** (one endpoint, `u_handoff/drain_word[7]` to `u_hb/u_ram/addr_in[7]`) | r12 |
| Setup, shift | at every corner | +658.3 ps or more | r12 |
| Port-register skew | within 44.45 ps of the mean arrival | **62.3 ps at SS** on 2 of 440 (end of scan chain 1), 45.9 ps at TT on 1; r11: 88 ps on 147 | r12 |
| Clock slew | at most 60 ps at TT | 21.2 ps (r11: 105.5 ps) | r12 |
| Electrical | slew, capacitance, fan-out | **38 pins at up to 339.7 ps of slew at SS** (limit 320) on one rotator select net | r12 |
| Router violations | none | 0 (detailed route 10,328 / 671 / 348 / 7 / 4 / 4 / 0; ECO route 3,079 / 397 / 377 / 29 / 2 / 2 / 0) | r12 |
| DRC, kit deck | no class beyond a stock block's | 0 judged markers (r11: 32 of M6.W.2) | r12 |
| LVS trace, routing | clean | pass | r12 |
| IR drop | at most 3% per rail | 2.81% on VDD, 2.82% on VSS (19.7 mV), worst at the branch gates beside the clock pin (r11: 5.98%) | r12 |
| Power | reported | 75.8 mW on the workload at TT, 59.2 mW of it in the memories' figures | r12 |
| Idle power | at most 15% of the workload's | **16.85%** of the standard-cell power (2.796 mW idle, 16.597 mW on the workload; r11: 12.9%) | r12 |
| Throughput, `codeword_cycles` | at most 446 | 379.31 cycles at 64 lanes | r12 |
| Flip latency | at most 4 cycles | 4, measured at the ports | r12 |
| Die area | at most 29,000 um2 | 177.012 x 142.020 um, 25,139 um2; core 174.852 x 139.860 um; utilization 51.3% | r12 |
| Cells | reported | 51,874 synthesized (64,766 in r11), 60,407 at sign-off (68,121), 7,106 um2 of cells (8,300) | r12 |
| SLVT share | at most 28% of cells | 32 cells (0.05%) | r12 |
| Bench, coverage, mutants | every run; 90%; 26/30 and 14/20 | 16 of 16 items; 99.87% lines, 99.50% branches; 27 of 30, 17 of 20 | r12 |
| Gate level | pass | gatesim, equiv, rtl, structure, crossings pass | r12 |
| Scan | every chain shifts | 8 chains (792 to 793 flops, 393 on `hclk`) pass, all `scan_out` known after reset | r12 |

The clock tree of r12 is balanced by branch: mean arrivals at SS of 450.4
(root), 452.7 (decode), 457.5 (handoff) and 424.3 ps (ingress) on the final
database, from the final stage's own report. Stage times of r12 with 8
threads: synthesis 79 s, floorplan 21 s, global placement 273 s, placement
119 s, clock trees 676 s, global route 888 s, detailed route 3,173 s, ECO
3,516 s, final 515 s, GDS 31 s, views 406 s.

## Release 1.0

Release 1.0 is not made: r12 at 90c7aab is the candidate, and its verdict
is `SIGNOFF OPEN` with three rows in `signoff/pending`. `signoff run
signoff/bfd.toml --release` on r12's build folder, with the configuration
of 7758251, reads `SIGNOFF FAIL`: 26 checks pass, and slack, clocks and
electrical fail, since the release bars allow nothing open. What stays
open, with its figure and cause:

- Hold at FF, -0.25 ps on `u_hb/u_ram/addr_in[7]`. The ECO stage repairs
  on parasitics extracted before its own changes (11 memory clock buffers,
  1,279 hold buffers, 3,746 nets routed again) and runs once. A second
  round is the fix (trial t13 in `runs/`).
- Slew of 339.7 ps on one 56-pin select net of the loading rotator of row
  0. The ECO stage's `repair_design` runs without estimated parasitics
  (EST-0027, wire-load models), so it sees no slew miss. A trial second
  ECO round on r12's extracted result (t13, not taken to sign-off) fixed
  the hold miss (+6.0 ps, 47 hold buffers) and, for that reason, not the
  slew; `estimate_parasitics` ahead of `repair_design` in the ECO stage
  is the fix.
- Port-register skew of 62.3 ps at SS on the last flop of scan chain 1,
  which the stitch chooses for its reset and which sits at the early edge
  of the ingress branch.
- Idle power at 16.85% of the workload's standard-cell power (limit 15%).
  Of the 2.796 mW idle, 1.209 mW is the ungated root tree, 0.181 mW the
  input register `beat_data`, which now loads on the `hr_ready` register
  (its gate was shut in idle before), and 0.161 mW the 21 balance buffers,
  which sit ahead of the branch gates. The workload fell by 1.1 mW with
  the smaller netlist, which raises the ratio too. Balance buffers below
  the branch gates and a registered-state enable for the input register
  that is 0 in idle are the next steps; neither has been run.
- Six surviving mutants, each with the reason it changes no port value
  (f04); the bench allows no look inside `dut`, so no test was added.

`make signoff` in the clean clone ran every stage and then stopped at the
idle ratio, the last of its own checks, so its own `signoff run` did not
start. The sign-off figures above come from `signoff run signoff/bfd.toml
--record` on the same build folder, run from the repository at 75583e7,
whose flow and sign-off configuration are 90c7aab's. The `[[allow]]` entry
for the constant status bits came after it.

What is closed: the specification, interface, review table (R1 to R15),
reference model and vectors; the RTL of every unit at LANES 64; the
testbench with the flip-latency measurement; flat synthesis named by unit;
the grid for IR; the balanced clock tree; the flow from synthesis to GDS
with an ECO stage and stage stamps by setting; the hand-off views and their
read-back in a four-instance top (`doc/integration.rst`).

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
passed in 9 min 40 s at 90c7aab, while the detailed route of r12 shared
the machine, and in 11 min 45 s at 7758251. The flow stages are make targets:

| Target | Result |
|---|---|
| `make synth` | `build/bfd/1_synth.v`, flattened before mapping, one module per unit |
| `make floorplan` | `build/bfd/2_floorplan.odb`, outline, macros, pins, power grid, scan flops |
| `make gpl` | `build/bfd/3_1_gpl.odb`, global placement with stitched scan chains |
| `make place` | `build/bfd/3_2_place.odb`, electrical repair and detailed placement |
| `make place-report` | timing, congestion and the layout picture in `build/bfd/reports/` |
| `make cts`, `make grt`, `make route` | clock trees (memory clock buffers, branch balance, scan chain ends by clock arrival), then repair at SS and FF in a second session; global route with repair; detailed route |
| `make eco` | `build/bfd/5_3_eco.odb`: up to two rounds of slew, setup and hold repair, each on parasitics extracted after the last round's route of the nets it touched |
| `make final`, `make gds` | fill, database, DEF, netlist, SPEF and SDC per mode, and the GDS |
| `make views` | hand-off views in `build/bfd/views/`: LEF, Liberty at SS and FF, netlist, SPEF, SDC per mode, GDS |
| `make integration` | the views read back in a four-instance top at SS and FF (`build/bfd/integration/`) |
| `make signoff` | the project's own checks (log in `build/bfd/logs/own_checks.log`) beside `signoff run signoff/bfd.toml`, both to the end; fails if either fails |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |

`build/` may be a link to a folder outside the checkout. A stage runs again
when the content of its inputs changes. Of `flow/settings.tcl` and
`flow/common.tcl`, its inputs are only the settings that its last run read
and the procs that it called, as `flow/record.tcl` records them next to the
stage's stamp in `build/bfd/stamps/`, so an edit to any other setting runs
nothing again. `scripts/check_stamps.sh build/bfd` checks this on a build
made through floorplan. `NUM_THREADS` (default 8) sets the
OpenROAD thread count, and results repeat exactly at a fixed count.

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
