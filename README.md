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

The documents are in `doc/`:

| Document | Contents |
|---|---|
| `doc/specification.rst` | code, decoding rule, pipeline, codeword flow, clocks, resets, floorplan, timing, power, lane count, verification plan |
| `doc/interface.rst` | ports, AHB-Lite registers and the outcome wherever requests meet |
| `doc/design_review.rst` | review findings with their fixes and the test or run that covers each |
| `doc/integration.rst` | notes for the chip team |

## Status

The design is **not signed off**. The first full pass, run r09, went from
synthesis through detailed routing, the ECO stage, fill and the GDS to a
complete `signoff run signoff/bfd.toml` in both modes, with the hand-off
views. Its detailed route was bounded at four iterations and kept 1,344
router violations, so that pass is dirty by design: its open items are in
`signoff/pending` with their figures. Run r11 then routed the same netlist
with no router violations after a floorplan fix (see below); its
extracted timing, ECO, final stages and sign-off were still running when
this status was written.

The figures below come from the run records in `runs/`: r09 at commit
402fbc5 for the sign-off pass (flow through global routing at 59cd0cd),
r11 at d2a6fb5 for the clean detailed route, f03 and f04 for the function
checks of the RTL of a838192 with the bench of 41b8120.

![Placed decoder macro, run r09](doc/images/bfd_place_r09.png)

The picture shows run r09 after detailed placement: the channel banks
`u_ch0` and `u_ch1` at the west with the input register and write fan-out
in the channel between them, the initial-syndrome rows 0 and 1 above the
banks and rows 2 and 3 below them, the decode band in the middle, the
working memories at its north-east and south-east corners and the handoff
buffer `u_hb` at the east edge (reduced from the report picture with
ImageMagick).

The sign-off figures of r09, from its signoff run (timing on extracted
parasitics, TT being signoff's typical corner):

| Mode | Corner | Setup WNS | Setup TNS | Hold WNS | Hold TNS |
|---|---|---|---|---|---|
| func | SS | -13.2 ps | -43.7 ps (4 endpoints) | -9.8 ps | -17.0 ps (4) |
| func | TT | +88.4 ps | 0 | -15.9 ps | -258.1 ps (39) |
| func | FF | +129.7 ps | 0 | -20.7 ps | -934.5 ps (141) |
| shift | SS | +678.4 ps | 0 | -9.8 ps | -17.0 ps (4) |
| shift | TT | +745.8 ps | 0 | -15.9 ps | -258.1 ps (39) |
| shift | FF | +780.4 ps | 0 | -20.7 ps | -934.5 ps (141) |

The trial pass skipped the ECO repair, since a repair's detailed route
would have started on the bounded route's violations. On r09's routed
database the ECO stage's trial repair met setup with one threshold swap
and hold with 266 buffers.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock | 889 ps (1.125 GHz) | see the table above; +0.5 ps setup at SS and +6.1 ps hold at FF at global route | r09 |
| Router violations | none | 1,349 (route bounded at iteration 4, all east of the upper bank's top corner); 0 in r11 after four iterations | r09, r11 |
| DRC (kit deck) | clean | 168 markers in the deck's 61 sampled windows: 135 from the router violations, 33 of M6.W.2 at the grid's via stacks | r09 |
| LVS (signoff's trace) | clean | 49 shorts, from the router violations; pins and ports otherwise on their nets | r09 |
| IR drop | at most 3% per rail | 5.97% on VDD, 5.91% on VSS, worst at the working memories | r09 |
| Power | reported | 77.2 mW on the workload at TT, 59.2 mW of it in the memories' Liberty figures | r09 |
| Idle power | at most 15% of the workload's | 12.7% of the standard-cell power (2.295 mW idle, 18.016 mW on the workload; memories excluded) | r09 |
| Clock tree | port registers within 44.45 ps of the mean, clock slew at most 60 ps at TT | 148 of 483 port registers up to 85 ps off, 14 clock pins at 120.8 ps | r09 |
| Electrical | Liberty and SDC limits | 1,011 pins over 320 ps of slew at SS, on one tie cell's 512-pin net | r09 |
| Throughput, `codeword_cycles` | at most 216 x 128 / LANES + 14 = 446 | 379.31 cycles at 64 lanes | r09 signoff run |
| Cells | about 48,000 placed | 67,848 standard cells, taps and fill excluded (64,766 synthesized, macros included) | r09 |
| Area | die 28,904 um2 | die 189.8 x 152.3 um, core 187.7 x 150.1 um, 48.9% utilization | r09 |
| SLVT share | at most 28% of cells | 64 cells (0.09%) | r09 |
| Bench | every run passes | 12 of 12 runs, 16 of 16 bench items | r09 signoff run |
| Coverage | 90% of lines and branches | 99.87% of lines, 99.49% of branches | r09 signoff run |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 17 of 20, six survivors listed | r09 signoff run, f04 |
| Gate-level and equivalence | pass | gatesim, equiv, rtl, structure and crossings pass on the final netlist | r09 signoff run |

Stage times of r09 (6 threads to global route, 8 for the detailed route,
4 after it): synthesis 40 s, floorplan 164 s, global placement 359 s,
placement 134 s, clock trees 530 s, global route 1,763 s, detailed route
6,979 s (bounded), ECO 783 s, final 738 s, GDS 32 s, views 311 + 93 + 81 s.
r11's detailed route took 3,000 s with 10 threads to zero violations.

What is closed:

- Specification, interface, review table, reference model and vectors.
- RTL of every unit at full size, LANES 64.
- Testbench with twelve runs, passing the bench, coverage and mutant
  checks; gatesim, equiv, rtl, structure and crossings on the final
  netlist.
- Constraints of both modes; the flow from synthesis to GDS with an ECO
  stage; `make views` (LEF, Liberty at SS and FF each in a session of its
  own from an SDC without set_driving_cell, netlist, SPEF, SDC per mode,
  GDS); the floorplan check and `signoff run --early`.
- The project's scan shift, four-state, cell share and idle ratio scripts
  pass on the final netlist of r09.
- Detailed routing without violations (r11).

What is open:

- Setup and hold after extraction: the ECO stage repairs them on a clean
  route (r11).
- The grid: M6.W.2 at the M5 to M8 via stacks (the stacks leave 1.6 um
  tall M6 pads), and an IR drop of 6% where 3% is allowed.
- The clock tree: the input register `u_ingress/beat_data` sits 85 ps
  after the mean arrival of the port registers, and 14 leaf pins of
  `u_popcount` see 121 ps of slew at TT.
- Six surviving mutants, each with the reason it changes no port value
  (f04); the bench rule allows no look inside `dut`, so no test was added.

## Build and test

Tools: Python 3 with NumPy and pytest, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, GNU make, the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`, and the machine's `signoff` command,
which is the project's sign-off and is not part of this repository.

The test command is:

    make ci

CI runs it through `.ci/run`, which installs pytest first. On a clean clone
at b75ba48, with an empty HOME and an empty build folder, it passed in
13 min 26 s on this machine's 15 cores while a routing run shared them.
It runs the model tests, `signoff run signoff/bfd.toml --only
lock,design,bench,mutants`, the flow through global placement, `signoff
run --early` on the placed database and the floorplan check. The flow stages are make targets:

| Target | Result |
|---|---|
| `make synth` | `build/bfd/1_synth.v`, hierarchical netlist |
| `make floorplan` | `build/bfd/2_floorplan.odb`, outline, macros, pins, power grid, scan flops |
| `make gpl` | `build/bfd/3_1_gpl.odb`, global placement with stitched scan chains |
| `make place` | `build/bfd/3_2_place.odb`, electrical repair and detailed placement |
| `make place-report` | timing, congestion and the layout picture in `build/bfd/reports/` |
| `make cts`, `make grt`, `make route` | clock trees with repair at SS and FF, global route with repair, detailed route |
| `make eco` | `build/bfd/5_3_eco.odb`: tie cells, slew, setup and hold repaired on extracted parasitics, touched nets routed again |
| `make final`, `make gds` | fill, database, DEF, netlist, SPEF and SDC per mode, and the GDS |
| `make views` | hand-off views in `build/bfd/views/`: LEF, Liberty at SS and FF, netlist, SPEF, SDC per mode, GDS |
| `make signoff` | the project's own checks and `signoff run signoff/bfd.toml` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |

`build/` may be a link to a folder outside the checkout. A stage runs again
when the content of its inputs changes. `NUM_THREADS` (default 8) sets the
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
| `scripts/` | the project's own checks: floorplan, scan shift, four-state, cell share, idle ratio |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | table of runs and a record of each run that decided something |
