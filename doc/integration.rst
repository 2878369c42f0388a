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
They come from r13, the run of Release 1.0: its final database, the views
that ``make views`` wrote from it (with the view script of the release
commit) and the read-back by ``make integration``, which loads the views
in a chip top that holds the four instances, at one corner per session.

2 Outline and Placement
=======================

The table below gives the outline of one instance and of the four
together, from the abstract view.

================================ ==========================================
Item                             Value
================================ ==========================================
Outline of one instance          r13: 175.662 x 140.940 um (24,758 um2)
Four instances                   r13: 99,031 um2 without halos
Blocked layers                   M1 to M9 over the whole outline
Placement halo                   2 um on every side
================================ ==========================================

The macro uses M1 to M7 for its cells and signals and M8 and M9 for its
grid, and the abstract view obstructs every layer, so no chip wire or via
may cross an instance. The 2 um halo matches the halo that the macro keeps
around its own memories and leaves the ends of the chip's rows for tap
cells. Pins are reached from outside the outline on their own layer.

An instance may be placed R0, MX, MY or R180. A quarter turn would put the
M9 supply straps and the M5 and M6 pins across their preferred directions,
so it is not allowed. MY swaps the west and east edges, which lets two
instances share a channel data path between them.

3 Pins
======

Every signal pin is a 0.4 um deep rectangle at the die edge, on the layer
given below. The table below gives the edges.

================== ===================== ===== ===== =============================
Edge               Ports                 Pins  Layer Span and pitch (r13)
================== ===================== ===== ===== =============================
West               ``hr_``, bit 0 of     131   M6    y 1.10 to 134.22 um,
                   ``hr_data`` at the                1.024 um
                   south
East, north half   ``host_``             163   M6    y 72.53 to 134.74 um,
                                                     0.384 um
East, south half   ``fb_``               163   M6    y 3.09 to 65.30 um,
                                                     0.384 um
South              ``ahb_``, clocks,     108   M5    x 35.82 to 138.54 um,
                   resets, ``scan_``                 0.960 um
================== ===================== ===== ===== =============================

The pins are 32 nm wide on M6 and 24 nm wide on M5, one track each. On the
south edge ``rst_n``, ``clk``, ``hclk`` and ``ahb_hresetn`` sit together at
x 118.38 to 121.26 um (r13), so the chip's clock tree reaches both clocks at
one point. The west edge should face the channel data path and the east
edge the host side. The fallback decoder can lie across the die, which its
larger budget in section 5 allows.

Release 1.0 puts each stream's valid and ready pins at the south end of
the stream's pins. The design after it puts them between data bits 79
and 80, near the middle, because the ready input reaches every output
register of its port, and drives every data, last and status output
straight from a register beside its pin. Those views have not been
released. The read-back of the candidate's views (r17f) is given in the
r17 run record.

4 Clocks
========

The table below gives the clocks.

========= ============ =================== ====================================
Port      SDC clock    Functional          Scan shift
========= ============ =================== ====================================
``clk``   core_clk     1.125 GHz (889 ps)  100 MHz
``hclk``  ahb_clk      250 MHz (4 ns)      100 MHz
========= ============ =================== ====================================

The two clocks are asynchronous to each other. The macro's port budgets
count from the mean clock arrival at its own registers (specification,
section 12.2), so the chip's tree must reach the macro's clock pins earlier
than the chip's own registers by about the macro's insertion delay. The
Liberty views carry that delay only as the earliest and latest clock tree
path of each clock pin. ``make views`` therefore also writes, for each
corner, the mean clock arrival at the macro's registers
(``bfd_top_ss.arrival`` and ``bfd_top_ff.arrival``). Like the Liberty
view, it counts from the clock pin with no driver in front of it: the
macro's own sign-off, whose SDC drives each clock port with a
``BUFx4_ASAP7_75t_L``, reads a mean 25.0 ps later for ``clk`` and 18.1 ps
later for ``hclk`` at SS (449.3 and 175.0 ps on r13,
``runs/r13_clock_reference.rst``).

The table below gives the insertion delay of the rising edge, in ps.

========= ====== ============= ============= ============== ================
Pin       Corner Minimum (r13) Maximum (r13) Midpoint (r13) Mean arrival
                                                            (r13)
========= ====== ============= ============= ============== ================
``clk``   SS     385.2         487.5         436.4          424.3
``clk``   FF     234.3         293.4         263.9          258.1
``hclk``  SS     139.9         170.0         155.0          156.9
``hclk``  FF     84.4          104.2         94.3           94.3
========= ====== ============= ============= ============== ================

The chip should balance its registers against the midpoint of the Liberty
clock tree paths (section 5 gives the slack at both points). The core
clock's midpoint lies 12 ps (SS) and 6 ps (FF) after the mean arrival.

The macro's own sign-off of r13 places every core port register within
24.0 ps of their mean arrival at SS (17.2 ps at TT, 13.1 ps at FF), against
the 44.45 ps that the specification allows, and the fabric port registers
within 13.3 ps. The macro's own timing covers these offsets.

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

Balanced at the Liberty midpoint:

=============================== ========== ========= ========== =========
Port group                      Setup SS   Hold SS   Setup FF   Hold FF
                                (r13)      (r13)     (r13)      (r13)
=============================== ========== ========= ========== =========
hard-read inputs                70.0       116.5     253.6      58.6
``hr_ready``                    85.4       327.1     246.8      190.3
host outputs and ``host_ready`` 11.3       108.4     197.2      53.8
fallback outputs and            4.4        128.6     175.9      74.1
``fb_ready``
AHB                             1,352.3    53.1      1,636.4    22.9
scan                            148.9      76.9      269.0      32.5
=============================== ========== ========= ========== =========

Balanced at the mean arrival:

=============================== ========== ========= ========== =========
Port group                      Setup SS   Hold SS   Setup FF   Hold FF
                                (r13)      (r13)     (r13)      (r13)
=============================== ========== ========= ========== =========
hard-read inputs                82.1       104.4     259.4      52.9
``hr_ready``                    73.3       339.2     241.0      196.1
host outputs and ``host_ready`` -0.8       96.4      191.4      48.0
fallback outputs and            -7.7       116.6     170.1      68.3
``fb_ready``
AHB                             1,354.2    55.0      1,636.3    22.9
scan                            136.8      78.9      263.2      32.4
=============================== ========== ========= ========== =========

At the midpoint every group meets its budget at SS and FF, the closest
being the fallback data outputs at SS (``fb_data[89]``, 4.4 ps) and the AHB
write data into the macro at FF (``ahb_hwdata[20]``, 22.9 ps of hold). At
the mean arrival the host and fallback outputs miss setup at SS by 0.8 and
7.7 ps. The macro's own sign-off of r13 meets every port with at least
17.9 ps of output setup at SS (``fb_data[89]``, from ``u_handoff/fb_read``)
and 60.2 ps of output hold at FF. Most of the difference, read from r13's
reports (``runs/r13_clock_reference.rst``): sign-off counts an output budget from
one reference register near the mean arrival, taken at its late clock
arrival, which for ``fb_data[89]`` at SS lies 30.3 ps after the mean; the
read-back counts from the mean itself. Launch and capture share only the
clock port, so no shared-path credit enters. Counted from the mean itself
in the macro's own timing, the host and fallback outputs of r13 miss setup
at SS by 5.8 and 12.5 ps: a chip that balances at the mean should take
6 and 13 ps less outside time on those outputs than the table gives, or
balance at the midpoint, as section 4 advises.
The input figures are optimistic (section 11). Balancing at the
midpoint instead of the mean moves the budgets by 12 ps at SS, within the
24 ps spread of the port registers about their mean.

6 Resets
========

The table below gives the resets.

================= ================================================================
Port              Requirement
================= ================================================================
``rst_n``         core reset, active low, asserted and released at any time, low
                  for at least 8 ``clk`` cycles and 4 ``hclk`` cycles
``ahb_hresetn``   fabric reset, active low, released on an ``hclk`` edge as AMBA
                  requires, low for at least 4 ``hclk`` cycles and 8 ``clk`` cycles
================= ================================================================

Both clocks must run during either reset. At the nominal frequencies the
``hclk`` term binds, so each reset lasts at least 16 ns. The two resets can
be asserted alone or together, in any order and with any overlap.

A core reset loses every codeword in flight and ends an output transfer
without its remaining beats, so the receivers on both output ports should
be reset with the core or discard a partial transfer. A source that was
sending a codeword restarts it at beat 0. After a core reset, decodes resume
only once ``hclk`` runs and ``ahb_hresetn`` is high, because the core takes
its configuration from the fabric side again. A fabric reset alone leaves
decodes running and sends the default configuration to the core.

7 Streams
=========

A beat transfers in a cycle in which valid and ready are both 1. A codeword
arrives as 72 beats on ``hr_data`` with ``hr_last`` on beat 71 only. A
converged codeword leaves on the host port as 68 beats and any other
codeword on the fallback port as 144 beats, in the order of arrival. Only
one output port has its valid set at a time, so a sink that holds its ready
at 0 also stalls the other port and, once both channel banks are full, the
hard-read stream. The sustained rate must be at least one codeword per 446
core cycles (specification, section 11), and the bench of r13's sign-off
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
Net   Straps (r13)   Width         Pitch (r13)  First strap from the west
===== ============== ============= ============ =========================
VDD   16             1.6 um        10.8 um      8.38 um (r13)
VSS   16             1.6 um        10.8 um      2.98 um (r13)
===== ============== ============= ============ =========================

The straps run from y 1.07 to 139.87 um (r13). The r13 views carry the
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

The sign-off of r13 gives 73.7 mW for one instance at TT on the workload.
The macro's own static drop, measured from its M9 straps, must be added to
the chip's grid drop. The specification, section 13.3, expects 12.7 mV on
``VDD`` and 12.2 mV on ``VSS`` (1.8% and 1.7% of the supply) with its grid,
against a limit of 3% (21 mV) for the macro. The r13 layout drops 16.4 mV
on ``VDD`` (2.34%, at the ingress branch gate) and 19.4 mV on ``VSS``
(2.76%, at a clock buffer of the history memory ``u_his0``), within the
limit but above the expected figures. The chip's IR budget should allow
19.4 mV inside each instance. ``doc/images/bfd_ir_r13.png`` maps the drop.

With both clocks running and no codeword in flight, the standard cells of
r13 draw 11.84% of their power on the workload (1.719 against 14.513 mW at
TT); the memories' fixed power is not part of that ratio.

10 Test
=======

The macro has eight scan chains, which never mix clocks. Shift mode is
``scan_en`` and ``scan_mode`` at 1 with both clocks at 10 ns, and
``scan_mode`` holds the core reset inactive. The two asynchronous-clear
flops of the core reset synchronizer are not scanned.

The table below gives the chains.

========== ================= ============ ==========================
Chain      Ports             Clock        Flops (r13)
========== ================= ============ ==========================
0 to 6     ``scan_in[6:0]``, ``clk``      792 or 793 each, 5,546 in all
           ``scan_out[6:0]``
7          ``scan_in[7]``,   ``hclk``     393
           ``scan_out[7]``
========== ================= ============ ==========================

At 100 MHz the longest chain loads in 7.93 us (r13). Each ``scan_out`` is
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
(its latest clock tree path at SS is 487.5 ps, where the macro with its
own 5% derate reads 511.9 ps), so the chip applies its own derate to
the macro's arcs, as the read-back does. That derate scales the
clock-to-output arcs but not the setup and hold arcs of the inputs, so
input slack at the top reads optimistic: in r13 the hard-read inputs show
70.0 to 82.1 ps of setup at SS at the top against 5.9 ps in the macro's
own sign-off (``hr_valid`` to ``u_ingress/discarding``). Each
clock-to-output arc holds the latest arrival only, and the scan shift mode
has no Liberty view.

The model sessions read the final SPEF after renaming, in the session
only, the 2,000 cells and nets that repair and the tree added inside the
ingress unit's nested synthesis scopes: their names hold an escaped
divider that the timer's SPEF reader drops, and without the renaming 1,005
drivers had no parasitics in r13's model sessions. With it 5 have none and
none has only some. The SPEF view holds those names as the netlist does;
a chip flow that reads it with OpenROAD should check the annotation
(``report_parasitic_annotation``).

The seven memories are the kit's abstract ``fakeram_256x128`` and
``fakeregfile_128x64`` views, whose Liberty is typical only. Memory timing
is taken from that view with a 10% derate at SS and FF, and memory power is
fixed at 5 mW and 3 mW per instance. The Liberty arcs through the memories,
the power and the IR drop that rest on them are therefore estimates.
