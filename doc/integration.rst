.. ===========================================================================
.. integration.rst  Chip integration notes for the decoder macro
.. ===========================================================================

==============================
Tagus-BFD Integration Notes
==============================

1 Design
========

Tagus-BFD is a flat ASAP7 hard macro (``bfd_top``) that decodes the hard
reads of one 9,216-bit LDPC codeword at a time by bit flipping. A converged
codeword leaves on the host port, and any other codeword leaves on the
fallback port for the min-sum decoder. The chip places four instances.
Each instance needs a core clock, a fabric clock,
two resets, one supply pair, a hard-read source, a host sink, a fallback
sink and an AHB-Lite master. Ports and registers are given in the interface
description and behaviour in the specification.

Figures below are prefixed with the run whose views they were read from.
They come from r21, the run of Release 1.2: its final database, the views
that ``make views`` wrote from it in the same make and the read-back by
``make integration``, which loads the views in a chip top that holds the
four instances, at one corner per session.

2 Outline and Placement
=======================

The table below gives the outline of one instance and of the four
together, from the abstract view.

================================ ==========================================
Item                             Value
================================ ==========================================
Outline of one instance          r21: 178.038 x 142.830 um (25,429 um2)
Four instances                   r21: 101,717 um2 without halos
Blocked layers                   M1 to M9 over the whole outline
Placement halo                   2 um on every side
================================ ==========================================

The macro uses M1 to M7 for its cells and signals and M8 and M9 for its
grid, and the abstract view obstructs the whole outline on every layer but
for a box around each pin, the pin grown by its layer's spacing, so no chip
wire or via may cross an instance. Up to r19 the obstructions stopped at
y 141.953 um, 0.88 um short of the north edge. The 2 um halo matches the
halo that the macro keeps around its own memories and leaves the ends of
the chip's rows for tap cells. Pins are reached from outside the outline
on their own layer.

An instance may be placed R0, MX, MY or R180. A quarter turn would put the
M9 supply straps and the M5 and M6 pins across their preferred directions,
so it is not allowed. MY swaps the west and east edges, which lets two
instances share a channel data path between them.

3 Pins
======

Every signal pin is a 0.4 um deep rectangle at the die edge, on the layer
given below. The table below gives the edges.

================== ===================== ===== ===== =============================
Edge               Ports                 Pins  Layer Span and pitch
================== ===================== ===== ===== =============================
West               ``hr_``, bit 0 of     131   M6    y 1.10 to 134.22 um,
                   ``hr_data`` at the                1.024 um
                   south
East, north half   ``host_``             163   M6    y 73.42 to 135.63 um,
                                                     0.384 um
East, south half   ``fb_``               163   M6    y 3.09 to 65.30 um,
                                                     0.384 um
South              ``ahb_``, clocks,     108   M5    x 7.36 to 170.70 um, in
                   resets, ``scan_``                 groups at 0.288 um
================== ===================== ===== ===== =============================

The pins are 32 nm wide on M6 and 24 nm wide on M5, one track each. The
flow from 3b4f727 on places the south pins as the table below gives (r19
had them in list order over x 36.30 to 139.02 um, with ``clk`` at 119.81
um under ``u_dec0``). No south pin lies under the south memory pair
(x 113.40 to 121.76 and 137.81 to 146.17 um).

=========================== =================================================
Pins                        Place on the south edge (x, um)
=========================== =================================================
``scan_mode``, ``rst_n``,   88.43, 88.72, 89.00, 89.29, 89.58 and 89.87, the
``clk``, ``hclk``,          free stretch nearest the middle of the core, with
``ahb_hresetn``,            the branch gates and the root buffers beside
``scan_en``                 ``clk`` and ``hclk``
``ahb_`` (86)               63.66 to 88.14, west of the clocks toward the AHB
                            slave
``scan_in[7]``,             63.37 and 90.16, at the ends of the AHB group
``scan_out[7]``
``scan_in[0]`` to           7.36, 32.51, 57.61, 90.44, 107.87, 132.97 and
``scan_in[6]``              158.12, under the west part of each chain's strip
``scan_out[0]`` to          19.93, 45.04, 63.08, 95.29, 122.80, 147.18 and
``scan_out[6]``             170.70, under the east part of each strip
=========================== =================================================

The chip's clock tree therefore reaches both clocks at one point. The west
edge should face the channel data path and the east edge the host side.
The fallback decoder can lie across the die, which its larger budget in
section 5 allows.

Each stream's valid and ready pins sit between data bits 79 and 80, near
the middle of the stream's pins, because the ready input reaches every
output register of its port, and every data, last and status output is
driven straight from a register beside its pin. Release 1.0 had them at
the south end of the stream's pins.

4 Clocks
========

The table below gives the clocks.

========= ============ =================== ====================================
Port      SDC clock    Functional          Scan shift
========= ============ =================== ====================================
``clk``   core_clk     1.125 GHz (889 ps)  100 MHz
``hclk``  ahb_clk      250 MHz (4 ns)      100 MHz
========= ============ =================== ====================================

The two clocks are asynchronous to each other and may have any ratio,
each at or below its rated frequency. ``hclk`` may stop between AHB
transfers outside a reset. Decodes and both output ports continue, and a
configuration or snapshot transfer in progress completes once ``hclk`` runs
again.

The macro's port budgets count from the mean clock arrival at its own
registers (specification, section 12.2), so the chip's tree must reach the
macro's clock pins earlier than the chip's own registers by about the
macro's insertion delay. The
Liberty views carry that delay only as the earliest and latest clock tree
path of each clock pin. ``make views`` therefore also writes, for each
corner, the mean clock arrival at the macro's registers
(``bfd_top_ss.arrival`` and ``bfd_top_ff.arrival``). Like the Liberty
view, it counts from the clock pin with no driver in front of it: the
macro's own sign-off, whose SDC drives each clock port with a
``BUFx4_ASAP7_75t_L``, reads a mean 15.5 ps later for ``clk`` and 5.5 ps
later for ``hclk`` at SS (298.2 and 129.1 ps on r21).

The table below gives the insertion delay of the rising edge, in ps.

========= ====== ============= ============= ============== ================
Pin       Corner Minimum (r21) Maximum (r21) Midpoint (r21) Mean arrival
                                                            (r21)
========= ====== ============= ============= ============== ================
``clk``   SS     149.7         327.7         238.7          282.7
``clk``   FF     90.2          199.8         145.0          170.9
``hclk``  SS     85.2          159.9         122.5          123.6
``hclk``  FF     51.0          92.8          71.9           72.3
========= ====== ============= ============= ============== ================

The core clock's midpoint of the Liberty clock tree paths lies 44.0 ps
(SS) and 25.9 ps (FF) before the mean arrival in r21 (8.9 and 6.9 ps in
r19, whose tree was deeper and more even). The chip should balance its
registers against the mean arrival of the arrival files, from which the
port budgets count; section 5 gives the slack at both points, and the
midpoint serves where the chip's flow reads only the Liberty view.

The macro's own sign-off of r21 places every core port register within
31.5 ps of the mean arrival at SS (25.9 ps at TT, 23.0 ps at FF), against
the 44.45 ps that the specification allows, and the fabric port registers
within 34.4 ps. The macro's own timing covers these offsets.

5 Port Timing
=============

The chip's registers and wires may use the outside time below, counted
from their own clock edge when the tree is balanced as in section 4. Every
port is assumed to be driven by a ``BUFx4_ASAP7_75t_L`` and loaded with
10 fF, with 27 ps of setup and 8 ps of hold uncertainty. The minimum
outside delay of every port is 0.

=================================== ===================== =====================
Ports                               Outside in func (ps)  Outside in shift (ps)
=================================== ===================== =====================
``hr_*``                            355                   4,000
``host_*``                          400                   4,000
``fb_*``                            485                   4,000
``ahb_*``                           2,000                 4,000
``scan_in[6:0]``, ``scan_out[6:0]`` 445                   4,000
``scan_in[7]``, ``scan_out[7]``     2,000                 4,000
=================================== ===================== =====================

``rst_n`` is asynchronous and has no port budget. ``scan_en`` and
``scan_mode`` are held at 0 in functional mode.

The read-back applies these budgets to the four instances with 5% OCV on
the macro's arcs, once with the chip's registers at the midpoint of the
Liberty clock tree paths and once at the mean arrival (section 4). The
tables below give the worst slack of each port group in functional mode,
in ps.

Balanced at the mean arrival:

=============================== ========== ========= ========== =========
Port group                      Setup SS   Hold SS   Setup FF   Hold FF
                                (r21)      (r21)     (r21)      (r21)
=============================== ========== ========= ========== =========
hard-read inputs                178.6      84.9      321.4      36.6
``hr_ready``                    119.0      310.5     277.2      176.3
host outputs and ``host_ready`` 104.0      60.6      250.7      25.6
fallback outputs and            112.9      65.7      212.0      27.7
``fb_ready``
AHB                             1,366.3    60.5      1,652.1    27.1
scan                            168.0      90.2      285.1      42.2
=============================== ========== ========= ========== =========

Balanced at the Liberty midpoint:

=============================== ========== ========= ========== =========
Port group                      Setup SS   Hold SS   Setup FF   Hold FF
                                (r21)      (r21)     (r21)      (r21)
=============================== ========== ========= ========== =========
hard-read inputs                222.6      40.9      347.3      10.7
``hr_ready``                    75.0       354.5     251.3      202.2
host outputs and ``host_ready`` 147.9      53.7      276.7      19.7
fallback outputs and            91.5       30.4      217.8      13.7
``fb_ready``
AHB                             1,365.3    59.4      1,651.7    26.7
scan                            124.1      46.2      259.2      17.2
=============================== ========== ========= ========== =========

At both balance points every group meets its budget at SS and FF. At the
mean arrival the closest are the host ready input at SS (``host_ready``,
104.0 ps) and the hold of ``host_data[56]`` at FF (25.6 ps). At the
midpoint, 44.0 ps earlier at SS, the chip's registers launch and capture
earlier against the macro: the ``hr_ready`` output keeps 75.0 ps of setup
at SS, and the hold of ``hr_data[12]`` at FF falls to 10.7 ps. In the
macro's own timing, counted from the mean arrival itself, every group keeps
at least 71.1 ps of setup at SS (``host_ready`` into
``u_handoff/host_data_out_n[27]``), against the 44 ps that the
specification requires, so a chip that balances at either point can use
the outside time of the table above. The input figures are optimistic
(section 11).

6 Resets
========

The table below gives the resets.

================= ================================================================
Port              Requirement
================= ================================================================
``rst_n``         core reset, active low, asserted and released at any time, low
                  for at least 8 ``clk`` cycles and 4 ``hclk`` cycles
``ahb_hresetn``   fabric reset, active low, asserted and released on an ``hclk``
                  edge, low for at least 4 ``hclk`` cycles and 8 ``clk`` cycles
================= ================================================================

A chip whose reset logic asserts ``ahb_hresetn`` asynchronously, as AMBA
AHB allows, synchronizes the assertion for this macro. Both clocks must run
during either reset. At the nominal frequencies the ``hclk`` term binds, so
each reset lasts at least 16 ns. The two resets can be asserted alone or
together, in any order and with any overlap.

A core reset loses every codeword in flight and ends an output transfer
without its remaining beats, so the receivers on both output ports should
be reset with the core or discard a partial transfer. A source that was
sending a codeword restarts it at beat 0. After a core reset, decodes resume
once the core has captured a configuration again (specification, section
7.3). The core captures one at once if a configuration request is still up
when its reset ends. Otherwise the fabric side sends the configuration
again, which needs ``hclk`` running and ``ahb_hresetn`` high. A fabric reset alone leaves decodes running and
sends the default configuration to the core.

7 Streams
=========

A beat transfers in a cycle in which valid and ready are both 1. A codeword
arrives as 72 beats on ``hr_data`` with ``hr_last`` on beat 71 only. A
converged codeword leaves on the host port as 68 beats and any other
codeword on the fallback port as 144 beats, in the order of arrival. Only
one output port has its valid set at a time, so a sink that holds its ready
at 0 also stalls the other port and, once both channel banks are full, the
hard-read stream. The sustained rate must be at least one codeword per 446
core cycles (specification, section 11), and the bench of r21's sign-off
sustains one per 379.31 cycles in simulation with both ready inputs at 1.

8 AHB-Lite Slave
================

Each instance is an AHB-Lite slave with a 12-bit byte address, so it takes
a 4 KB window of the chip's map. The registers lie at offsets 0x000 to
0x038, with the ID register at offset 0 reading 0x4246_4401. Only 32-bit
accesses are supported, and an unmapped address or another size gets a
two-cycle ERROR response. The slave inserts no wait states and answers
during a core reset. The registers are given in the interface description,
section 3 (Register Map), and the cases in which two requests meet in its
section 4 (Requests That Meet).

After ``ahb_hresetn`` rises the default configuration reaches the core
without any access. New thresholds and trend parameters are written to
THRESHOLD_LO, THRESHOLD_HI and TREND, and they apply from the first decode
start after STATUS.CONFIG_BUSY reads 0. A counter snapshot is requested by
writing 1 to CONTROL bit 0, and the seven SNAP registers hold one capture
once STATUS.SNAPSHOT_BUSY reads 0. The counters are 32 bits wide, wrap, and
clear at a core reset.

9 Power
=======

Each instance has one supply pair, ``VDD`` and ``VSS``, whose pins are the
vertical M9 straps of its grid. The chip's M9 straps must land on them.

The table below gives the pins.

===== ============== ============= ============ =========================
Net   Straps (r21)   Width         Pitch (r21)  First strap from the west
===== ============== ============= ============ =========================
VDD   16             1.6 um        10.8 um      8.38 um (r21)
VSS   17             1.6 um        10.8 um      2.98 um (r21)
===== ============== ============= ============ =========================

The straps run from y 1.07 to 141.76 um (r21). The r21 views carry the
grid of the specification, section 13.3, with each net at 10.8 um and the
two nets alternating every 5.4 um. The Liberty views list ``VDD`` and
``VSS`` as plain input pins, and the chip netlist should connect them as
supplies.

The table below gives the current of one instance at 0.7 V during the
workload, from the specification, section 13.3.

============================ ========== ============
Load                         Power (mW) Current (mA)
============================ ========== ============
Working memories, 4          36.4       51.6
Channel banks, 2             16.2       23.0
Handoff buffer               6.8        9.7
Standard cells               17.7       25.3
One instance                 77.1       109.6
Four instances               308.4      438.4
============================ ========== ============

The sign-off of r21 gives 73.35 mW for one instance at TT on the workload.
The macro's own static drop, measured from its M9 straps, must be added to
the chip's grid drop. The specification, section 13.3, expects 12.7 mV on
``VDD`` and 12.2 mV on ``VSS`` (1.8% and 1.7% of the supply) with its grid,
against a limit of 3% (21 mV) for the macro. The r21 layout drops 11.8 mV
on ``VDD`` (1.69%, at the history memory ``u_his0``) and 19.9 mV on
``VSS`` (2.85%, at a clock buffer of the decision memory ``u_dec1``),
within the limit; the ``VSS`` figure is above the expected one. The
chip's IR budget should allow 20.0 mV inside each instance.
``doc/images/bfd_ir_r20.png`` maps the drop (r21 drew the same map).

With both clocks running and no codeword in flight, the standard cells of
r21 draw 7.57% of their power on the workload (1.072 against 14.164 mW at
TT); the memories' fixed power is not part of that ratio.

10 Test
=======

The macro has eight scan chains, which never mix clocks. Shift mode is
``scan_en`` and ``scan_mode`` at 1 with both clocks at 10 ns, and
``scan_mode`` holds the core reset inactive. The two asynchronous-clear
flops of the core reset synchronizer are not scanned.

The table below gives the chains.

========== ================= ============ ==========================
Chain      Ports             Clock        Flops (r21)
========== ================= ============ ==========================
0 to 6     ``scan_in[6:0]``, ``clk``      836 or 837 each, 5,858 in all
           ``scan_out[6:0]``
7          ``scan_in[7]``,   ``hclk``     393
           ``scan_out[7]``
========== ================= ============ ==========================

At 100 MHz the longest chain loads in 8.37 us (r21). Each ``scan_out`` is
driven by a reset flop, so it is known after reset in functional mode, but
its value has no meaning outside scan test.

11 Views and Estimates
======================

The table below lists the views that the Makefile builds from a clean
checkout and the installed tools.

=========== =================================================================
View        Content
=========== =================================================================
GDS         final layout
LEF         outline, pins and obstructions on every layer
Liberty     timing model at SS and at FF, each written with one corner loaded
Arrival     mean clock arrival at the registers of each clock pin, at SS and
            at FF, from the same sessions as the Liberty views
Netlist     final Verilog netlist with scan
SPEF        parasitics extracted from the final layout
SDC         one file for each mode (``func`` and ``shift``)
=========== =================================================================

Each Liberty view is made from the functional SDC without its driving
cell, because the chip counts its own drivers. The model carries no OCV
(its latest clock tree path at SS is 327.7 ps, where the macro with its
own 5% derate reads 344.1 ps), so the chip applies its own derate to
the macro's arcs, as the read-back does. That derate scales the
clock-to-output arcs but not the setup and hold arcs of the inputs, so
input slack at the top reads optimistic: in r21 the hard-read inputs show
178.6 to 222.6 ps of setup at SS at the top against 146.4 ps in the macro's
own timing counted from the mean arrival (``hr_valid`` to
``u_ingress/discarding``). Each
clock-to-output arc holds the latest arrival only, and the scan shift mode
has no Liberty view.

The model sessions read the final SPEF after renaming, in the session
only, any cell or net that repair and the tree added inside the ingress
unit's nested synthesis scopes: such names hold an escaped divider that
the timer's SPEF reader drops, and without the renaming 1,005 drivers had
no parasitics in r13's model sessions (2,000 names renamed). In r21's
sessions no name needed it, 5 drivers have no parasitics and none has
only some. The SPEF view holds those names as the netlist does;
a chip flow that reads it with OpenROAD should check the annotation
(``report_parasitic_annotation``).

The seven memories are the kit's abstract ``fakeram_256x128`` and
``fakeregfile_128x64`` views, whose Liberty is typical only. Memory timing
is taken from that view with a 10% derate at SS and FF, and memory power is
fixed at 5 mW and 3 mW per instance. The Liberty arcs through the memories,
the power and the IR drop that rest on them are therefore estimates.

12 Release 1.3
==============

Release 1.3 adds the iteration limit MAX_ITER in bits 24:20 of TREND, whose
reset value 0 keeps the limit at 20, so firmware written for Release 1.2
decodes exactly as before. The writable bits of TREND become 0x01F1_F777.
Firmware that bounds the decode time of a codeword writes MAX_ITER with a
limit of 1 to 20, and the limit applies from the first decode start after
STATUS.CONFIG_BUSY reads 0. A codeword that reaches the limit leaves on
the fallback port with outcome limit (3) and the limit as its iteration
count.

The change is an ECO on Release 1.2's final database, which moves no cell
of Release 1.2 and keeps its outline, pins, pin order and power grid. For
the chip, the footprint and the pins are therefore those of Release 1.2,
and the timing views are written again from the patched database.
