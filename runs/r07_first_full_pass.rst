.. ===========================================================================
.. r07_first_full_pass.rst  First pass through clock trees and routing
.. ===========================================================================

r07 First Pass through Clock Trees and Routing
==============================================

Run on 2026-12-24 and 25 from commit 9304b3c for synthesis to detailed
placement (``make cts`` with 8 threads after ``make place``), with the stage
scripts of 1ad9873. Global routing and detailed routing were started outside
make with ``BUILD_DIR=build/bfd openroad -threads N flow/STAGE.tcl``,
because the stage scripts changed while the run went on and make would
have started again from synthesis. The same scripts were first tried on the
placed database of r04 in a scratch folder (results below as r04-dev).

1 Clock trees
-------------

The branch gates of the ingress, decode and handoff trees were placed 7.5
to 8.1 um from the ``clk`` pin. The eleven memory clock pins were taken off
the tree before it was built and each was hung on the nearest register
leaf of its own branch afterwards. Timing repair at SS and FF inserted
2,491 hold buffers. The clock tree stage took 666 s.

The table below gives the slack after each stage, from the stage's own
report with both corners loaded (ps).

====== ====== =========== ========== ============= ============
Mode   Corner Setup, tree Hold, tree Setup, global Hold, global
                                     route         route
====== ====== =========== ========== ============= ============
func   SS     -2.2        +6.4       -129.9        +13.5
func   FF     +148.0      +6.5       +129.5        +4.9
shift  SS     +740.8      +30.9      +734.3        +32.3
shift  FF     +814.1      +9.8       +811.6        +10.2
====== ====== =========== ========== ============= ============

Setup TNS at SS in func mode was -2.2 ps after the tree and -1,956.0 ps at
global route. Cells grew from 56,950 after placement to 63,923 after the
tree and 64,997 at global route (taps and fill excluded), with 80 SLVT cells
(0.1%) and 49% utilization.

The core clock's insertion delay reached about 540 ps at SS, and the
reported skew between the ingress registers and the handoff branch gate was
449 ps, because the ingress branch gate stands at the south root and its
tree crosses to the west group.

2 Global route
--------------

Global routing on M2 to M7 left no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              597400        225036           37.67%             0 /  0 /  0
    M3              807568        277610           34.38%             0 /  0 /  0
    M4              613069        134105           21.87%             0 /  0 /  0
    M5              661210        114495           17.32%             0 /  0 /  0
    M6              513368         59439           11.58%             0 /  0 /  0
    M7              516054         27324            5.29%             0 /  0 /  0
    Total          3708669        838009           22.60%             0 /  0 /  0

The stage took 2,600 s, of which about 10 minutes were pin access, and
stopped after saving its database on a broken line of the script that was
being edited during the run.

Setup fails at SS on the routed parasitics of the loading rotations. In
r04-dev the worst path ran from a quarter copy of the shift register
(``u_ingress/u_init_syndrome/shift_q``) through an inverter with 29 loads
(257 ps slew) and a buffer with 36 loads (322 ps) into the level-0 to
level-3 muxes, and one rotator net spanning 36 um carried about 130 um of
wire. The quarter copies of the shifts only help where the lanes are
placed in order, which the flow does not enforce. Repair at global route
reached -23 ps in r04-dev, and the incremental routes after legalization
undid part of it. The cause stays open: the loading rotators need lane
order in placement (bit-sliced regions in the ingress group) or a lighter
ingress region, since the banks, the rotators and about 2,200 hold and
repair buffers share it.

``scan_en`` drives 5,579 pins with no buffer tree (GRT-0281), because
buffer_ports skips inputs under case analysis. Hold at FF in func mode is
+4.9 ps here and was -13.1 ps in r04-dev.

3 Detailed route
----------------

Detailed routing ran with 14 threads from the database of global routing.
The router's first iteration ended with 33,088 violations after about 23
minutes and the second with 18,007 after about 26 more, with a peak of
26.9 GB. It was stopped in its third iteration, to leave the
machine to a CI check before the end of the session, so there is no routed
database, final database, GDS or sign-off run from this pass. In r04-dev
the router was stopped in its first iteration.

Setup at SS should be closed before routing again, since the loading
rotators would otherwise be routed around a -130 ps miss.
