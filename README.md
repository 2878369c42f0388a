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

The design is **not signed off**. The RTL, the reference model, the
testbench and the flow through global routing are in place, and run r09
meets setup and hold in both modes at SS and FF on global-route
parasitics. Its detailed route came down from 14,277 router violations to
982 in eight iterations and was stopped in the ninth, with no routed
database. The final database, the GDS, the hand-off views and a full
`signoff run` have not been produced yet (see below for what is open).

The figures below come from the run records in `runs/`: r09 at commit
59cd0cd for the flow through global routing, f03 for the function checks
of the RTL of a838192 with the bench of 41b8120, and r06 and f02 for the
earlier placement and the project's own scripts.

![Placed decoder macro, run r09](doc/images/bfd_place_r09.png)

The picture shows run r09 after detailed placement: the channel banks
`u_ch0` and `u_ch1` at the west with the input register and write fan-out
in the channel between them, the initial-syndrome rows 0 and 1 above the
banks and rows 2 and 3 below them, the decode band in the middle, the
working memories at its north-east and south-east corners and the handoff
buffer `u_hb` at the east edge (reduced from the report picture with
ImageMagick).

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, global route | 889 ps (1.125 GHz) | setup +0.5 ps at SS, TNS 0, hold +6.1 ps at FF, func mode, built trees, global-route parasitics | r09 |
| Core clock, shift mode | 10 ns | setup +688.7 ps at SS, hold +10.3 ps at FF | r09 |
| Global-route overflow | none | 0 on M2 to M7, 19.6% of the resources used, 536 mm of wire | r09 |
| Router violations | none | 982 after iteration 7, run stopped in iteration 8 (no routed database) | r09 |
| Throughput, `codeword_cycles` | at most 216 x 128 / LANES + 14 = 446 | 379.31 cycles at 64 lanes | f03 |
| Cells | about 48,000 placed | 67,848 standard cells at global route, taps and fill excluded (64,766 synthesized, macros included) | r09, f03 |
| LANES | 64 or 128, the nearer count to 48,000 | 64 | r02 |
| Utilization at the floorplan | 46% | 44.9% (floorplan check, scan flops included); 49% at global route | r09 |
| Outline aspect | 1.25 | 1.246 (die 189.8 x 152.3 um) | r09 |
| Decode band | at least 75 um, macro-free | 117.4 um at mid-height | r09 |
| SLVT share | at most 28% of cells | 64 SLVT cells at global route (0.1%) | r09 |
| Bench | every run passes | 12 of 12 runs, 16 of 16 bench items | f03 |
| Coverage | 90% of lines and branches | 99.87% of lines, 99.49% of branches | f03 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 17 of 20, six survivors listed | f03, f01 |
| Idle power | at most 15% of the workload's | not measured: needs the final netlist | -- |
| IR drop | at most 3% per rail | not measured: needs the final database | -- |

What is closed:

- Specification, interface, review table, reference model and vectors.
- RTL of every unit at full size, LANES 64. The loading rotation runs over
  three cycles (r08), and the loading rows are placed above and below the
  banks, as the plan's floorplan has them (r09).
- Testbench with twelve runs, including an idle run for the idle ratio,
  passing the bench, coverage and mutant checks.
- Constraints of both modes, the flow through global routing with timing
  met at SS and FF in both modes, the floorplan check and `signoff run
  --early` (passing on the globally placed database of r09).
- `[[crossing]]` and `[[allow]]` entries: crossings and structure pass on
  the globally routed netlist of r07, used as a stand-in (f03).
- `make views` (LEF, Liberty at SS and FF each in a session of its own from
  an SDC without set_driving_cell, netlist, SPEF, SDC per mode, GDS), tried
  on a stand-in database with estimated parasitics.

What is open:

- Detailed routing of r09 to zero violations (982 left after eight
  iterations, where most of each iteration's time went to one worker),
  fill, the final database, the GDS and the views.
- The full `signoff run signoff/bfd.toml` in both modes on a final
  database: every item that it needs is listed in `signoff/pending`.
- The project's scan shift, four-state, cell share and idle ratio scripts
  on the final netlist (f02 ran the first three on a placed netlist).
- Six surviving mutants, each with the reason it changes no port value
  (f01); no new test was written for them.

## Build and test

Tools: Python 3 with NumPy and pytest, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, GNU make, the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`, and the machine's `signoff` command,
which is the project's sign-off and is not part of this repository.

The test command is:

    make ci

CI runs it through `.ci/run`, which installs pytest first. On a clean clone
at 9b3fb00, with an empty HOME and an empty build folder, it passed in
14 min 11 s on this machine's 15 cores. It runs the model tests, `signoff
run signoff/bfd.toml --only lock,design,bench,mutants`, the flow through
global placement, `signoff run --early` on the placed database and the
floorplan check. The flow stages are make targets:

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
