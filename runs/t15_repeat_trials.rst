.. ===========================================================================
.. t15_repeat_trials.rst  Each stage run twice on the same database
.. ===========================================================================

t15 Repeat Trials: Each Stage Twice on the Same Database
========================================================

Run on 2026-12-26 at ab91085, outside make in scratch folders of the build cache,
to find why r16 parted from r15 in global placement although it ran r15's
netlist byte for byte. Each stage script ran twice with 3 threads on a copy
of r16's input database, and the two results were compared by the sha256
of the database, of a DEF written after each step, and by the log. None of
these trials is a flow run of record.

Stages
------

============ ===================== ============ ==========================================
Stage        Input                 Time (s)     Result of the two runs
============ ===================== ============ ==========================================
floorplan    r16 ``1_synth.v``     20, 19       differ: ids of two tie cells and two nets
gpl          r16 ``2_floorplan``   301, 300     same, and the same bytes as r16's
place        r16 ``3_1_gpl``       106, 105     same, and the same bytes as r16's
cts          r16 ``3_2_place``     1071, 1047   differ: one cell's orientation
grt          r16 ``4_cts``         1646, 1576   same, and the same bytes as r16's
============ ===================== ============ ==========================================

The times include the DEFs written after each step. r16 ran with 10
threads, so the stages that repeated at 3 threads gave the
same database at both counts, and none of the differences came from the
thread count.

Floorplan
---------

r15's and r16's ``2_floorplan.odb`` write the same DEF but differ in
483,274 bytes. Global placement at 3 threads on r16's reads HPWL
293,329,401 at the second initial-placement iteration, as r16 did, and on
r15's 293,308,461, as r15 did: the floorplans, not the placement, parted.
Two floorplans of r16's netlist gave ``bfd_top_1`` and ``bfd_top_2``
(TIELO cells of ``fb_status[30]`` and ``[31]``) each other's instance ids,
and ``net1`` and ``net2`` each other's net ids. With a database written
after each step, the first to differ was ``flow/scan_replace.tcl``: it
sorted the clock gates' old SE tie nets with ``lsort -unique`` on their
handles, that is by memory address, before deleting them, and the tie cells
that ``repair_tie_fanout`` makes next reuse the freed ids in the order of
deletion. The nets are now deleted in the order found; four floorplans then
gave the same database byte for byte, with the same DEF as r15's and r16's.

Tree stage
----------

The tree session gave the same ``4_0_tree.odb`` in both runs, byte for
byte r16's. In the repair session one run mirrored 19,569 cells, as r16,
and the other 19,568 (``hold10212``, S against FS). The session run alone
twice more, with a database written after each step, gave the same bytes
up to and including ``legalize`` and differed after ``optimize_mirroring``
(19,569 and 19,568 again). The command takes its candidates from a hash
table of the nets keyed by their addresses, sorted by net HPWL, so nets of
equal HPWL come in an order that follows the memory layout. It runs on one
thread, and has no option for its order, so the repair session no longer
runs it; the legalized HPWL stays 335,514.1 um instead of 332,117.3 um
(1.0%). In ten fresh sessions that read r16's ``4_0_tree.odb`` and ran it
alone, at 1 and 3 threads, it mirrored 16,456 cells each time: it differs
only after the repair has changed the database in the same session.

Without it, three runs of the repair session on r16's ``4_0_tree.odb``
gave one ``4_cts.odb`` and one log. Its timing at the end of the stage:

====== ====== ============= ============= ==================
Mode   Corner r16 setup ps  t15 setup ps  Hold ps, r16 / t15
====== ====== ============= ============= ==================
func   ss     -11.5         -16.5         22.2 / 20.7
func   ff     158.6         155.7         1.2 / 7.6
shift  ss     750.6         749.8         32.1 / 32.2
shift  ff     820.1         819.7         9.8 / 10.1
====== ====== ============= ============= ==================

The setup TNS at SS is -16.7 ps against -11.5 ps. The session took 421
and 433 s without the command and 337 and 368 s with it (and a database
written after each step), on a machine shared with other runs; a session
of its own that read the database, mirrored it and wrote a DEF took 2.2 s.

Placement runs the same command after ``detailed_placement`` and repeated
in both runs, as r16; it is kept.
