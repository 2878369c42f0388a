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

Release 1.0, r13's final database, is the release. No commit's `make`
rebuilds it, because the flow changed after it, and it is not rebuilt.
Release 1.1 is not made. Its candidate r17 (`runs/r17_release_candidate.rst`),
one uninterrupted `make signoff NUM_THREADS=10` in a clean clone of
a70fc94 with an empty build folder, ran from synthesis to the views, and
its sign-off then found a final netlist that did not compile: the
scan-enable tree gave 336 nets the names of their buffers. a0c726d fixes
the names and makes every stage refuse such a database, but no make has
run it to the end. With the names fixed by hand on r17's ECO database
(r17f, not a make of record), the sign-off passes every check but two:
the port-register skew at SS, 45.7 ps against 44.45 ps on 4 of 467
registers of the ungated root, and the record, whose figures the change
moved by more than 2%. The figures below are r17f's unless a row says
otherwise.

![Layout of run r17](doc/images/bfd_final_r17.png)

The picture shows the GDS of r17f on M3 to M7 (178.0 x 142.8 um), drawn
by `flow/gds_image.py` in the GDS stage: the channel banks at the west
with the initial-syndrome rows above and below them, the decode band in
the middle, the working memories at the band's north and south edges and
the handoff buffer at the east. Below it, r17f's static drop (VDD left,
VSS right; blue none to red 3%), drawn by `scripts/ir_map.py` from the
drop files of its sign-off run.

![Static drop of run r17](doc/images/bfd_ir_r17.png)

What changed after Release 1.0 and r16, all of it through r17:

- Every data, last and status output of the host and fallback streams is
  a register of its own, which the ready input loads with a staying or a
  leaving beat, so no logic lies between a register and its port. The
  flow fixes these registers at their pins through global placement
  (`flow/port_registers.tcl`), and each stream's valid and ready pins sit
  in the middle of its pins. The stream budgets in the functional SDC
  carry 44 ps beyond the specification's. Counted from the mean clock
  arrival, the host and fallback outputs went from +8.6 and -11.2 ps
  (r16) to +93.0 and +83.1 ps.
- `scan_en` is distributed by a buffer tree that placement builds, and
  the branch gates' test enables get a branch of their own in the tree
  stage (`flow/scan_enable_tree.tcl`). Its worst slew on the final
  parasitics at SS fell from 312.2 to 120.4 ps.
- The memory clock pins hang two tree buffers above their nearest leaf,
  which took the tree stage's hold buffers at the memory inputs from 2,628
  to 1,398 (`runs/t17_hold_buffers.rst`). The logs of r13 and r15 had
  printed 2,756 and 4,507 hold buffers where the databases held 6,557 and
  7,178, so the count never grew by 2.5 times.
- The floorplan removes the scan swap's tie nets in the order found, and
  the tree stage's repair session no longer mirrors cells. Both had made
  runs of one netlist part (`runs/t15_repeat_trials.rst`).
- The ECO repairs hold with a 12 ps margin, and its rounds go on until
  the routed database reads 5 ps.
- `make signoff` also builds the views and reads them back in the
  four-instance top, and fails if the read-back fails. The port slack from
  the mean arrival is one of the own checks.

## Targets and results

Every figure below comes from r17f, the database of r17's make with the
336 net names fixed by hand and the final and GDS stages, the sign-off
run, the own checks and the read-back run on it from a0c726d. The stage
times and the repeatability figures are r17's own.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup, func | 889 ps at SS, TT, FF | +9.2 / +83.5 / +122.7 ps (SS: `u_ingress/beat_valid` to `u_ingress/u_rom/shift[9]`); port outputs +71.6 / +148.7 / +193.1 ps | r17f |
| Hold, func and shift | 0 at SS, TT, FF; 5 ps at FF for the chip top | +26.5 / +16.8 / +10.5 ps (FF: `u_handoff/skid_data[120]` to `u_handoff/copy_data[8]/SI`) | r17f |
| Setup, shift | at every corner | +713.2 ps or more | r17f |
| Port slack from the mean arrival | 44 ps for every group at SS | hard-read +97.4, `hr_ready` +157.8, host +93.0, fallback +83.1, AHB +1,360.8, scan +100.2 ps | r17f |
| Read-back in the four-instance top | every group at SS and FF, at the mean and the midpoint | passes; least setup +85.7 ps (fallback, SS, midpoint), least hold +25.8 ps (AHB, FF) | r17f |
| Port-register skew | within 44.45 ps of the mean arrival | **45.7 ps at SS, 4 of 467 over** (`u_core_reset/reset_stage3`, a chain's first flop); 33.5 at TT, 26.7 at FF | r17f |
| Clock slew | at most 60 ps at TT | 25.2 ps, 0 of 6,253 pins over | r17f |
| Electrical | slew, capacitance, fan-out | no pin over; worst slew 297.4 ps at SS (limit 320) on `u_ingress/u_init_syndrome/g_row[0]/place4476/A`; scan-enable tree 120.4 ps | r17f |
| Router violations | none | 0 (route 9,557 / 498 / 239 / 0; ECO route 9,450 / 933 / 675 / 2 / 0) | r17 |
| Routing, sign-off | no violation, short or open | 0, 0 and 0 of 59,568 signal nets; 365,156 um of wire | r17f |
| DRC, kit deck | no class beyond a stock block's | pass, 258 rules, 0 judged markers | r17f |
| LVS trace | clean | pass | r17f |
| IR drop | at most 3% per rail | 2.38% on VDD (16.6 mV), 2.85% on VSS (19.9 mV, at a memory clock buffer of `u_dec1`) | r17f |
| Power | reported | 74.11 mW on the workload at TT | r17f |
| Idle power | at most 15% of the workload's | 12.13% of the standard-cell power | r17f |
| Throughput, `codeword_cycles` | at most 446 | 379.31 cycles at 64 lanes | r17f |
| Flip latency | at most 4 cycles | 4, measured at the ports | r17f |
| Die area | at most 29,000 um2 | 178.038 x 142.830 um, 25,429 um2; core 24,741 um2; utilization 50% | r17f |
| Cells | reported | 52,954 synthesized, 58,730 at sign-off, 7,009.8 um2 of cells | r17f |
| SLVT share | at most 28% of cells | 136 cells (0.23%) | r17f |
| Bench, coverage, mutants | every run; 90%; 26/30 and 14/20 | 16 of 16 items; 99.87% lines, 99.53% branches; 27 of 30, 17 of 20 | r17f |
| Gate level | pass | gatesim, equiv, rtl, structure, crossings pass | r17f |
| Scan | every chain shifts | 8 chains (836 to 837 flops, 393 on `hclk`) pass, all 15 checked outputs known after reset | r17f |
| Repeatability | two runs of one commit alike | r17 and its twin r17t: every stage's DEF the same through detailed route, every database the same through the tree stage | r17 |

Stage times of r17 with 10 threads: synthesis 80 s, floorplan 22 s,
global placement 297 s, placement 118 s, clock trees 798 s, global route
671 s, detailed route 3,216 s, ECO 5,707 s (one round), final 526 s, GDS
28 s, views 257 s.

## Open items

- Release 1.1: a make of a0c726d or later to its verdict, then
  `signoff run signoff/bfd.toml --record` and `--release` on its build
  folder. r17 is a candidate only (its netlist did not compile), and r17f
  is a check by hand.
- Port-register skew at SS: 45.7 ps against 44.45 ps in r17f. The ungated
  root branch spreads 87.6 ps at SS (r16: 63.3 ps), and the first flop of
  scan chain 5 (`u_core_reset/reset_stage3`), a port register through
  `scan_in[5]`, takes its clock earliest. The tree stage moved chain ends
  toward the mean arrival but not chain starts. Since 167cdef it moves
  chain starts too, delays the decode branch, which holds no port
  register, to move the mean later, and buffers the clock pins of port
  registers more than 40 ps early (trial on r17's placement:
  `runs/t18_port_registers.rst`); r19, a make of 167cdef, is running.
- The clock pin now lies under the south memory pair's west macro
  (`u_dec0`), because the die grew by 2.7 um and the pins stay centred,
  and the tree stage legalised `u_gate_ingress/u_icg` 79.8 um from the
  pin. Not changed.
- The worst slew of the design, 297.4 ps at a placement buffer of the
  initial-syndrome rows, lies within 10% of the 320 ps limit (the
  scan-enable tree itself reads 120.4 ps).
- Repeatability: the databases after global route and after detailed route
  differ between r17 and r17t in 106 and 264 bytes, in lists of object ids
  that neither the DEF nor the guides show, while every DEF is the same.
  The objects were not found. The ECO and later stages were not repeated.
- The ECO's route from the guides costs about 80 minutes a round.
- Six surviving mutants, each with the reason it changes no port value
  (f04); the bench allows no look inside `dut`, so no test was added.
- The slew that sign-off read on r12's 56-pin select net (339.7 ps, where
  the flow read 109 ps) has no found cause, and the fan-out bound removed
  the net.

What is closed: the specification, interface, review table (R1 to R16),
reference model and vectors; the RTL of every unit at LANES 64 with stream
outputs from registers; the testbench with the flip-latency measurement and
the handoff equivalence test; flat synthesis named by unit with every
enabled register gated; the grid for IR; the balanced clock tree with
memory clock buffers and chain ends by arrival; the scan-enable tree; the
flow from synthesis to GDS with an ECO stage in rounds, repeatable through
detailed route by its DEFs; the hand-off views and their read-back inside
`make signoff`.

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
check, and the model tests include the handoff equivalence test. On a
clean clone with an empty HOME and an empty build folder it passed in
15 min 35 s at a70fc94, on five cores beside r17, and in 12 min 31 s
at 04e4175 on seven cores. The flow
stages are make targets:

| Target | Result |
|---|---|
| `make synth` | `build/bfd/1_synth.v`, flattened before mapping, one module per unit |
| `make floorplan` | `build/bfd/2_floorplan.odb`, outline, macros, pins, power grid, scan flops |
| `make gpl` | `build/bfd/3_1_gpl.odb`, global placement with stitched scan chains |
| `make place` | `build/bfd/3_2_place.odb`, electrical repair and detailed placement |
| `make place-report` | timing, congestion and the layout picture in `build/bfd/reports/` |
| `make cts`, `make grt`, `make route` | clock trees (memory clock buffers, branch balance, scan chain ends and starts by clock arrival, port registers near the mean arrival), then repair at SS and FF in a second session; global route with repair; detailed route, which fails the stage if the router leaves a violation |
| `make eco` | `build/bfd/5_3_eco.odb`: up to two rounds of slew, setup and hold repair, each on parasitics extracted after the last round's route, which routes every signal net again from the global route's guides and keeps the clock nets' wires; the route fails the stage if it leaves a violation |
| `make final`, `make gds` | fill, database, DEF, netlist, SPEF and SDC per mode, and the GDS |
| `make views` | hand-off views in `build/bfd/views/`: LEF, Liberty at SS and FF, each corner's mean clock arrival, netlist, SPEF, SDC per mode, GDS |
| `make integration` | the views read back in a four-instance top at SS and FF, with the top's registers at the views' mean clock arrival and at the Liberty midpoint (`build/bfd/integration/`); fails if any read-back has a port group with negative slack |
| `make signoff` | the project's own checks (log in `build/bfd/logs/own_checks.log`) and the views with their read-back (`build/bfd/logs/integration.log`) beside `signoff run signoff/bfd.toml`, all to the end; fails if any fails |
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
| `tests/` | model tests, the handoff equivalence test and the generated vector sets (`tests/cases/`) |
| `tb/` | self-checking testbench |
| `sim/` | simulation models of the two memories |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | flow scripts, one per stage, and the settings |
| `scripts/` | the project's own checks and reports: floorplan, ready paths, scan shift, four-state, cell share, unit cells, idle ratio, port slack from the mean clock arrival, hold buffers by class, view read-back, drop map, stamps, stage checksums |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | table of runs and a record of each run that decided something |
