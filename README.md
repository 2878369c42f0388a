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

Release 1.3 is r23: one uninterrupted `make signoff-eco NUM_THREADS=10` in
a clean clone of f111248 with an empty build folder, an empty HOME, a bare
environment and no stage run outside make, on a machine that held no
earlier build. It is Release 1.2 with a configurable iteration limit,
MAX_ITER in bits 24:20 of TREND (specification, sections 3.8 and 15), made
as a functional ECO on Release 1.2's final database. The make rebuilt
Release 1.2's database, byte for byte the same as r21's after every stage,
then ran the ECO's stages and their sign-off against
`signoff/bfd_eco.toml`, which read SIGNOFF PASS (30 checks passed, the
frozen design and the record check against r22's rows among them); the own
checks passed and the views read back in the four-instance top without a
miss. Once the make had ended, `signoff run signoff/bfd_eco.toml --release`
on its build folder, with the lock in place, gave SIGNOFF PASS with the
release bars: 30 checks passed, the lock and the record among them (record
r23, Release 1.3). Every figure equals that of r22, the ECO's candidate.

Release 1.2 is r21 of 699d29f, and `rtl/`, `tb/`, `tests/cases/` and its
flow are unchanged since, so `make signoff` still builds and signs off
Release 1.2 (the stage checksums of r23 show the same database), and
`make signoff-eco` builds Release 1.2 and then Release 1.3. Release 1.1 is
r19 of 167cdef, whose clock tree was deeper, and it stays buildable from
that commit; Release 1.0 was r13's final database, made by a make that was
started four times under an earlier flow, and is not rebuilt. Every figure
below names its run.

![Layout of run r23](doc/images/bfd_final_r22.png)

The picture shows the GDS of r23 on M3 to M7 (178.0 x 142.8 um), drawn by
`flow/gds_image.py` in the ECO's GDS stage; it is the same file as r22's,
byte for byte, and differs from Release 1.2's only in the ECO's new cells,
since the ECO moved no cell. It shows the channel banks at the west with
the initial-syndrome rows above and below them, the decode band in the
middle, the working memories at the band's north and south edges and the
handoff buffer at the east; the clock pins are at the middle of the south
edge. Below it, r23's static drop (VDD left, VSS right; blue none to red
3%), drawn by `scripts/ir_map.py` from the drop files of the make's
sign-off run, again the same file as r22's.

![Static drop of run r23](doc/images/bfd_ir_r22.png)

## Targets and results of Release 1.3

The figures come from r23: its make's sign-off run and `--release` run,
own checks, read-back and logs; the hold buffers are counted in its final
database by `scripts/hold_buffers.tcl`. The table gives Release 1.2's
targets and the ECO's own (record r23, Release 1.3).

| Target | Required | r23 |
|---|---|---|
| Frozen | ports, pins, pin order, outline, placement, M8, M9, V7, V8 | 0 changes beyond the 98 removed cells listed under `except`; 235 cells added (21 flops, 200 cone cells, 14 hold buffers), 0 resized or moved |
| Nets rerouted | at most 5% of the signal nets | 624 of 56,262 (1.1%) |
| New flops' leaves | none over 50 ps at TT before the ECO | largest 34.0 ps on Release 1.2's database, 49.1 ps after the ECO (r22's leaf report; r23's stages gave the same leaves) |
| Setup, func | 889 ps at SS, TT, FF | +0.4 / +96.8 / +137.5 ps, TNS 0 (SS: `u_popcount/half_sum_q[6]` to the stage-D kill register `u_syndrome/g_commit[6].commit_kill`) |
| Hold, func and shift | 0 at SS, TT, FF; 5 ps at FF for the chip top | +29.5 / +18.5 / +7.9 ps (FF: `u_ingress/beat_data[31]` to the scan input of `u_ingress/beat_data[29]`) |
| Setup, shift | at every corner | +702.6 / +762.5 / +794.6 ps |
| Port-register skew | within 44.45 ps of the mean arrival | 31.3 ps at SS, 25.8 at TT, 22.9 at FF, 0 of 466 over |
| Port slack from the mean arrival | 44 ps for every group at SS | hard-read +146.2, `hr_ready` +62.6, host +71.0, fallback +84.4, AHB +1,332.5, scan +164.8 ps |
| Read-back in the four-instance top | every group at SS and FF, at the mean and the midpoint | passes |
| Clock slew | at most 60 ps at TT | 58.7 ps, 0 of 6,274 pins over (`u_ingress/u_init_syndrome/low_q[276]`) |
| Electrical | slew, capacitance, fan-out | no pin over; worst slew 275.2 ps at SS on `u_engines/_4092_/A2` (the SDCs' limit 288) |
| Hold buffers | at most 3,500 | 2,516 (port inputs 905, memory inputs 634, two branches 534, same branch 419, output ports 17, gate enables 7) |
| Routing, DRC, LVS | clean | 0 violations, shorts and opens of 56,262 signal nets; 357,862 um of wire; kit deck pass (258 rules); LVS pass |
| IR drop | at most 3% per rail | 1.69% on VDD (11.8 mV, at `u_his0/u_ram`), 2.85% on VSS (19.9 mV) |
| Power, idle power | reported; idle at most 15% | 73.36 mW on the workload at TT (clock 4.19, registers 5.01, logic 4.96, memories 59.19 mW); idle ratio 0.0759 |
| Throughput, flip latency | at most 446 cycles; 4 | 379.31 cycles at 64 lanes; 4 |
| Die area, cells | at most 29,000 um2 | 178.038 x 142.830 um, 25,429 um2 as in Release 1.2; 53,137 synthesized, 55,424 at sign-off, 6,738.9 um2 of cells |
| SLVT share | at most 28% of cells | 183 cells (0.33%) |
| Bench, coverage, mutants | patched RTL; 90%; 85% and 70% | 16 of 16 items; 99.87% lines, 99.77% branches; 27 of 30, 17 of 20 (the six survivors of Release 1.2) |
| Gate level | pass | gatesim, equiv (against the patched synthesis), rtl (against the patched RTL), structure, crossings pass |
| Scan | every chain shifts | 8 chains (836 to 847 flops, 403 on `hclk`) pass, all 15 checked outputs known after reset |
| LEF | equal to Release 1.2's | byte for byte (sha256 c4e6dddb...) |
| Repeatability | two runs alike | Release 1.2's stages equal to r20's and r21's by database and DEF on a new machine; the ECO's stages gave r22's figures, all 21 record figures equal (r22's databases were not on the machine to compare) |

Stage times of r23: Release 1.2's stages 5,813 s at 10 threads (detailed
route 1,387 s, ECO 2,828 s); the ECO's synthesis 53 s and leaf slews 40 s,
`eco_function` 1,385 s and `eco_repair` 3,424 s (two rounds, each with a
detailed route of the whole die) at 8 threads; ECO final, GDS and views
573 s; the make took 3 h 35 min in all.

## What changed from Release 1.2 to Release 1.3

The RTL, bench and model changes are patches in `eco/` that make applies
to copies in `build/bfd_eco/source/` (specification, section 15.1):
TREND bits 24:20 hold MAX_ITER, the fabric side decodes it into the limit
L before the held copy, the core's staged and active configuration carry
L, the trend unit registers its compare with L, and the sequencer stops
issue at L. The bench gains five tests with 13 vector sets, and the
patched model 97 tests. The ECO stage (section 15.2) compares both
synthesized netlists cone by cone, places the new cells in free sites with
every cell of Release 1.2 locked, puts the 21 new flops on existing leaves
and in their scan chains, routes the changed nets incrementally and
repairs only the ECO's cells. Its candidate r22 decided the RTL form and
the repair moves in two trials (record r22, ECO Candidate).

| Item | r21 (Release 1.2) | r23 (Release 1.3) |
|---|---|---|
| Setup SS / TT / FF, func | +3.4 / +97.0 / +137.4 ps | +0.4 / +96.8 / +137.5 ps |
| Hold SS / TT / FF | +29.5 / +18.5 / +7.9 ps | +29.5 / +18.5 / +7.9 ps |
| Port-register skew SS | 31.5 ps | 31.3 ps |
| Port slack from the mean, SS | `hr_ready` +115.7, host +71.1 ps | `hr_ready` +62.6, host +71.0 ps |
| Hold buffers | 2,502 | 2,516 |
| Power; idle ratio | 73.35 mW; 0.0757 | 73.36 mW; 0.0759 |
| Cells at sign-off; cell area | 55,287; 6,720.9 um2 | 55,424; 6,738.9 um2 |
| Synthesized cells | 52,954 | 53,137 |

## Targets and results of Release 1.2

The figures come from r21: its make's sign-off run, own checks, read-back
and logs, the views' arrival files, and the tree stage's and final
stage's reports; the hold buffers are counted in its databases by
`scripts/hold_buffers.tcl`. The release run reported the same figures and
items, but for the lock and its own paths.

| Target | Required | Measured |
|---|---|---|
| Setup, func | 889 ps at SS, TT, FF | +3.4 / +97.0 / +137.4 ps, TNS 0 (SS: `host_ready` to `u_handoff/host_data_out_n[27]`); port outputs +111.3 / +176.2 / +210.9 ps |
| Hold, func and shift | 0 at SS, TT, FF; 5 ps at FF for the chip top | +29.5 / +18.5 / +7.9 ps, TNS 0 (FF: `u_ingress/beat_data[31]` to the scan input of `u_ingress/beat_data[29]`) |
| Setup, shift | at every corner | +725.5 / +779.7 / +807.7 ps |
| Mean `clk` arrival | at most 320 ps at SS (specification, section 6.1) | 282.7 ps at SS, 170.9 ps at FF (views' arrival files) |
| Hold buffers | at most 3,500 (specification, section 6.1) | 2,317 after the tree stage, 2,502 in the final database (same branch 416, memory inputs 634, port inputs 896, two branches 534, gate enables and output ports 22; 371 to a scan input) |
| Port slack from the mean arrival | 44 ps for every group at SS | hard-read +146.4, `hr_ready` +115.7, host +71.1, fallback +84.5, AHB +1,365.4, scan +164.7 ps |
| Read-back in the four-instance top | every group at SS and FF, at the mean and the midpoint | passes; least setup +75.0 ps (`hr_ready`, SS, midpoint), least hold +10.7 ps (`hr_data[12]`, FF, midpoint) |
| Port-register skew | within 44.45 ps of the mean arrival | 31.5 ps at SS, 25.9 at TT, 23.0 at FF, 0 of 466 over (`u_ingress/beat_data[106]`, late) |
| Clock slew | at most 60 ps at TT | 58.7 ps, 0 of 6,253 pins over (`u_ingress/u_init_syndrome/low_q[276]`) |
| Electrical | slew, capacitance, fan-out | no pin over; worst slew 275.2 ps at SS on `u_engines/_4092_/A2` (the SDCs' limit 288, the specification's 320); scan-enable tree 113.6 ps |
| Router violations | none | 0 (route 9,581 / 536 / 214 / 1 / 0; ECO route 9,630 / 544 / 208 / 0) |
| Routing, sign-off | no violation, short or open | 0, 0 and 0 of 56,125 signal nets; 355,060 um of wire; global route 0 overflow |
| DRC, kit deck | no class beyond a stock block's | pass, 258 rules |
| LVS trace | clean | pass |
| IR drop | at most 3% per rail | 1.69% on VDD (11.8 mV, at `u_his0/u_ram`), 2.85% on VSS (19.9 mV, at a memory clock buffer of `u_dec1`) |
| Power | reported | 73.35 mW on the workload at TT (clock 4.19, registers 5.01, logic 4.96, memories 59.19 mW) |
| Idle power | at most 15% of the workload's | 7.57% of the standard-cell power |
| Throughput, `codeword_cycles` | at most 446 | 379.31 cycles at 64 lanes |
| Flip latency | at most 4 cycles | 4, measured at the ports |
| Die area | at most 29,000 um2 | 178.038 x 142.830 um, 25,429 um2; core 24,741 um2; utilization 49% |
| Cells | reported | 52,954 synthesized (52,947 as sign-off counts them), 55,287 at sign-off, 6,720.9 um2 of cells |
| SLVT share | at most 28% of cells | 178 cells (0.32%) |
| Clock tree | reported | 370 tree buffers, no delay chain, 8 balance buffers, 231 clock gates (39 leaf gates split into 189 copies); root cells 1.6 to 3.4 um from their pins |
| Clock branches at SS | reported | mean 285.0 (root), 317.9 (decode), 299.7 (handoff), 282.8 ps (ingress), spread 88.4 / 35.6 / 90.6 / 143.3 ps; `ahb_clk` 129.1 ps, spread 63.3 ps |
| Bench, coverage, mutants | every run; 90%; 85% and 70% | 16 of 16 items; 99.87% lines, 99.53% branches; 27 of 30, 17 of 20 |
| Gate level | pass | gatesim, equiv, rtl, structure, crossings pass |
| Scan | every chain shifts | 8 chains (836 to 837 flops, 393 on `hclk`) pass, all 15 checked outputs known after reset |
| Repeatability | two runs of one commit alike | r21 and r20, makes of the same flow in separate clean clones: every stage's database and DEF the same from the floorplan to the final stage, and the views the same but for the date fields of the GDS and SPEF; r19 and r19t had differed after global and detailed route in the numbering of pin-access classes |

Stage times of r21 with 10 threads: synthesis 58 s, floorplan 18 s,
global placement 308 s, placement 103 s, clock trees 580 s, global route
517 s, detailed route 2,452 s, ECO 3,826 s (one round), final 397 s, GDS
22 s, views 185 s (Liberty at SS 65 s and at FF 67 s); the make took
2 h 46 min in all.

## What changed from Release 1.1 to Release 1.2

The flow builds the clock tree from its structure. Its candidate r20, a
make of cb27115, failed only the record check, whose file held r19's
figures (cell area and wire moved by more than 2%), and its `--record`
run wrote the record that runs/signoff.csv holds (record r20, Release
Candidate of the Shallower Clock Tree). 699d29f adds records and README
lines to cb27115, so r21 ran r20's flow. The trials that decided the tree
are in record t19, Tree Stage Trials for a Shallower Clock Tree.

| Item | r19 (Release 1.1) | r21 (Release 1.2) |
|---|---|---|
| Mean `clk` arrival, views' arrival file, SS / FF | 462.2 / 280.2 ps | 282.7 / 170.9 ps |
| Hold buffers in the final database | 6,179 | 2,502 |
| Tree buffers; delay chains; balance buffers; clock gates | 930; 84; 27; 42 | 370; 0; 8; 231 |
| Setup SS / TT / FF, func | +8.2 / +93.7 / +137.9 ps | +3.4 / +97.0 / +137.4 ps |
| Hold SS / TT / FF | +27.0 / +18.5 / +7.3 ps | +29.5 / +18.5 / +7.9 ps |
| Port-register skew SS / TT / FF | 36.6 / 26.0 / 20.0 ps | 31.5 / 25.9 / 23.0 ps |
| Port slack from the mean at SS | least +77.4 ps (fallback) | least +71.1 ps (host) |
| Read-back, least setup / hold | +72.3 / +22.3 ps | +75.0 / +10.7 ps |
| Clock slew at TT | 25.1 ps | 58.7 ps (limit 60) |
| Worst slew at SS | 309.3 ps (limit 320) | 275.2 ps (limit 288 in the SDCs) |
| IR drop VDD / VSS | 2.51% / 2.85% | 1.69% / 2.85% |
| Power; clock | 74.20 mW; 4.80 mW | 73.35 mW; 4.19 mW |
| Idle ratio | 0.1234 | 0.0757 |
| Cells; cell area; utilization | 59,285; 7,051.2 um2; 51% | 55,287; 6,720.9 um2; 49% |
| Make, 10 threads | 3 h 50 min | 2 h 46 min |

What the flow changes:

- `clk` and `hclk` take the free stretch of the south edge nearest the
  middle of the core (x 89.00 and 89.29 um), with the resets and scan
  controls beside them, the AHB pins west of them and each core chain's
  scan pins under the strip that the stitch gives it. The branch gates
  stand at `clk` from the floorplan on, and a root buffer at each clock
  pin. The floorplan check fails when a clock pin lies in the x range of a
  macro on its edge or a root cell more than 20 um from its pin, as it
  does on r19's floorplan; `make check-clock-root` runs it on the tree
  stage's database among the own checks.
- Each leaf gate is split into copies of at most 24 registers within 30 um,
  sized by load, each beside its registers. Trees are built on the port
  nets and the branch gates' outputs only, with no insertion delay counted,
  and a copy on a leaf that also drives registers hangs one level up.
- Once the tree is built, each scan chain keeps its first and last flop and
  visits its other flops clock net by clock net, so that most neighbours
  on a chain share a leaf (hops between clock nets 3,729 to 560 in r20).
- The repair sessions of the tree and global-route stages read the SDC
  again once the wires are estimated. Read before, the SDC picked its
  reference register from arrivals without wires, so the repair worked to
  budgets that neither the stage's report nor sign-off used: on r19's tree
  database setup at SS read -3.3 ps from that register and -36.6 ps from
  the one that the report and sign-off pick, which is the -36.6 ps that the
  tree stage's report gave in r19.
- The mode SDCs limit every pin to 288 ps, 10% inside the 320 ps limit at
  SS, so the flow repairs to it and sign-off checks it. A chain's new end
  or start is the flop nearest its port among those within 10 ps of the
  mean arrival.
- The abstract view's obstructions cover the die on every layer, less a box
  around each pin grown by its layer's spacing (r19's stopped at y 141.953
  um).
- CI builds in a new, empty folder each run.

What changed from Release 1.0 to Release 1.1:

- Every data, last and status output of the host and fallback streams is
  a register of its own, which the ready input loads with a staying or a
  leaving beat, so no logic lies between a register and its port. The
  flow fixes these registers at their pins through global placement
  (`flow/port_registers.tcl`), and each stream's valid and ready pins sit
  in the middle of its pins. The stream budgets in the functional SDC
  carry 44 ps beyond the specification's. Counted from the mean clock
  arrival, the host and fallback outputs went from +8.6 and -11.2 ps
  (r16) to +116.7 and +77.4 ps.
- The tree stage keeps the 467 registers on port paths near the mean
  clock arrival: it moves scan chain starts as well as ends, delays the
  decode branch, which holds no port register, by one buffer, and buffers
  the clock pins of port registers that come more than 40 ps early
  (record t18, Port Registers Near the Mean Clock Arrival). The port-register skew at SS went from
  45.7 ps (r17f, over the 44.45 ps limit) to 36.6 ps.
- `scan_en` is distributed by a buffer tree that placement builds, and
  the branch gates' test enables get a branch of their own in the tree
  stage (`flow/scan_enable_tree.tcl`). Its worst slew on the final
  parasitics at SS fell from 312.2 ps (r16, on a test enable) to 117.6 ps.
- The memory clock pins hang two tree buffers above their nearest leaf,
  which took the tree stage's hold buffers at the memory inputs from 2,628
  (r16) to 1,442 (record t17, Hold Buffers of the Tree Stage by Endpoint Class). The logs of r13 and r15
  had printed 2,756 and 4,507 hold buffers where the databases held 6,557
  and 7,178, so the count never grew by 2.5 times.
- The floorplan removes the scan swap's tie nets in the order found, and
  the tree stage's repair session no longer mirrors cells. Both had made
  runs of one netlist part (record t15, Repeat Trials).
- The ECO repairs hold with a 12 ps margin, and its rounds go on until
  the routed database reads 5 ps.
- `make signoff` also builds the views and reads them back in the
  four-instance top, and fails if the read-back fails. The port slack from
  the mean arrival is one of the own checks.

## Open items

Of Release 1.2 (r21):

- Clock slew at TT: 58.7 ps on the clock pin of
  `u_ingress/u_init_syndrome/low_q[276]`, within 1.3 ps of the 60 ps limit
  (r19: 25.1 ps). `runs/probes/leaf_clock_slew.tcl` on the final database
  and the sign-off's TT parasitics found 40 register clock pins over 50 ps,
  every one behind an ICGx4 copy of 22 to 24 registers. The copies are
  sized by their register count alone: the worst one's net carries 51.7 um
  of wire (8.2 fF), where another copy of 24 registers carries 28.8 um
  (4.5 fF) and reads 40.3 ps (record r21, Release 1.2, section 4). ICGx5
  on the copies of 17 to 24 registers (trial t21, at global route) took the
  pins over 40 ps from 1,199 to 208 but the worst from 62.3 to 64.3 ps on
  the estimate, since its wire sets it; the next step is a split that
  bounds each copy's wire as well as its count. The flow is unchanged.
- The ingress branch spreads over 143.3 ps at SS, since its few registers
  on leaves of their own come a copy delay before those behind copies.
- The largest class of hold buffers is at the hard-read inputs of
  `u_ingress/beat_data` (896 of 2,502): their gate's copies at the west
  edge come last of the ungated root, and `u_ingress/beat_data[106]` is the
  latest port register at every corner. Two attempts to clock them earlier
  gave more buffers or a hold miss (t19b, t19d).
- The Liberty midpoint of `clk` now lies 44.0 ps (SS) and 25.9 ps (FF)
  before the mean arrival (r19: 8.9 and 6.9 ps), and the read-back's least
  hold, 10.7 ps at `hr_data[12]`, is with the top at the midpoint. Both
  balance points pass; the integration notes give the slack at each.
- The pin access of global and detailed route numbers its pin-access
  classes in the order its threads finish. r21 gave r20's databases byte
  for byte, but r19 and r19t differed in that numbering, so another run can
  still differ there.
- The ECO's route from the guides costs about an hour a round (r21: 3,826 s
  for the stage with one round).
- Six surviving mutants, each with the reason it changes no port value
  (f04); the bench allows no look inside `dut`, so no test was added.
- The slew that sign-off read on r12's 56-pin select net (339.7 ps, where
  the flow read 109 ps) has no found cause, and the fan-out bound removed
  the net.

Of Release 1.3 (r23):

- The ECO's stages ran twice from Release 1.2's database (r22 and r23) and
  gave the same figures, every count of their logs and all 21 record
  figures, but r22's databases were gone with its machine, so no byte
  comparison of the patched database was made. r23's sums stand in its
  record for the next run.
- Setup at SS is +0.4 ps on the stage-D kill registers
  (`u_popcount/half_sum_q[6]` to `u_syndrome/g_commit[6].commit_kill`),
  where r21 had +69.0 ps on that path: the copied rule cells are placed
  between their neighbours, and repair may only size and swap them.
- New cones take the core reset at the QN pin of
  `u_core_reset/reset_port`, the register of the `hr_ready` port, whose net
  gains six pins: `hr_ready`'s slack from the mean arrival falls from
  +115.7 to +62.6 ps (floor 44 ps). A leaf should be taken after the
  buffers that already carry its signal, nearest the new cell.
- Each of the ECO stage's three detailed routes walks the whole die
  (about 35 minutes each on r22's machine, 16.5 to 19 on r23's), however few
  nets it routes.
- Clock slew at TT stays 58.7 ps, within 1.3 ps of its limit, as in
  Release 1.2.
- `duplicates` lists the extract, worst-slack and net-pin procs of
  `flow/eco_repair.tcl` beside those of `flow/eco.tcl`, which is Release
  1.2's flow and stays unchanged, and the fixtures of `eco/tests` beside
  those of `tests/`.

What is closed: the specification, interface, review tables (R1 to R18),
reference model and vectors; the RTL of every unit at LANES 64 with stream
outputs from registers; the testbench with the flip-latency measurement and
the handoff equivalence test; flat synthesis named by unit with every
enabled register gated; the grid for IR; the clock tree with its root at
the clock pins, leaf gates split beside their registers, memory clock
buffers, chain ends and starts by arrival, chains ordered by clock net and
port registers near the mean arrival; the scan-enable tree; the flow from
synthesis to GDS with an ECO stage in rounds, repeated by r21 on every
stage's database; the hand-off views and their read-back inside
`make signoff`; Releases 1.1, 1.2 and 1.3, the last with the
iteration limit as an ECO and its own sign-off; the shift table in the
specification, checked in CI against the model and the RTL.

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

CI runs it through `.ci/run`, which installs pytest first and builds in a
new, empty folder of its own, removed when the run passes. It runs the
model tests and `signoff run signoff/bfd.toml --only
lock,design,bench,mutants,coverage` beside the flow through global
placement, `signoff run --early` on the placed database and the floorplan
check, and the model tests include the handoff equivalence test. It also
checks that the shift table of the specification (section 2.2), the
model's table and the RTL's include file equal the generator's table of
its seed (`scripts/spec_shift_table.py --check`). Beside
them it patches the ECO's copies (`make eco-source`) and runs the patched
model's tests and `signoff run signoff/bfd_eco.toml --only
lock,design,bench`; the patched RTL's coverage and mutants run in
`make signoff-eco`. On a clean clone with an empty HOME it passed in 14 min
57 s at 60cbcf0 on eight cores beside an OpenROAD run, and with the ECO's
part in 15 min 29 s at 348f17e on seven cores beside an OpenROAD run and
in 16 min 9 s at 0039c4e on eight cores with nothing else running. With
the shift-table check it passed in 9 min 13 s at c0365fc, on the machine
of r23 (15 cores, nothing else running). The
flow stages are make targets:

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
| `make eco-source`, `make eco-synth` | Release 1.3's copies of the RTL, model and bench with the patches of `eco/` applied (`build/bfd_eco/source/`), and their synthesis as Release 1.2's |
| `make eco-function` | `build/bfd_eco/5_3_eco.odb`: the cone comparison of both synthesized netlists, the leaf slews at TT, the new cells placed, scanned, clocked and routed on Release 1.2's `6_final.odb`, then up to two rounds of repair of the ECO's cells |
| `make eco-final` | fill, extraction, GDS and views of the patched database, in `build/bfd_eco/` |
| `make signoff-eco` | Release 1.2's database, the ECO and `make signoff` of the patched design against `signoff/bfd_eco.toml`, with its own checks and read-back |

`build/` may be a link to a folder outside the checkout. A stage runs again
when the content of its inputs changes. Of `flow/settings.tcl` and
`flow/common.tcl`, its inputs are only the settings that its last run read
and the procs that it called, as `flow/record.tcl` records them next to the
stage's stamp in `build/bfd/stamps/`, so an edit to any other setting runs
nothing again. `scripts/check_stamps.sh build/bfd` checks this on a build
made through floorplan. `NUM_THREADS` (default 8) sets the OpenROAD thread
count; the ECO's stages take `ECO_THREADS` (default 8, the count of
r22). Synthesis sorts the design after splitting nets and naming the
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
then gave one database (record t15, Repeat Trials). Two makes of one
commit in separate clones (r19 and r19t) gave the same DEF after every
stage through detailed route and the same database through the tree stage;
after global and detailed route the databases differ only in how the
threaded pin access numbers its pin-access classes and access points
(record r19, Release 1.1, section 5). Two makes of the flow of cb27115 in
separate clones (r20 and r21) gave the same database and DEF after every
stage from the floorplan to the final one, and the same views but for the
date fields of the GDS and SPEF (record r21, Release 1.2, section 3).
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
| `eco/` | Release 1.3's RTL, model and bench patches, its vector sets, model tests and design description |
| `doc/` | specification, interface description, review tables and integration notes |
| `runs/` | table of runs and a record of each run that decided something |
