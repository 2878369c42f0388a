.. ===========================================================================
.. r13_release.rst  Release 1.0 on r13
.. ===========================================================================

r13 Release 1.0: Release Sign-off, Views and Read-back
=======================================================

Release 1.0 is r13's final database (r13 Second Closing Run: Gated Reset
Registers, ECO Rounds, Full Parasitics), judged with the release bars and
handed off through the views below. Run on 2026-12-26.

1 Release sign-off
------------------

``signoff run signoff/bfd.toml --release -D build=<r13's build folder>``
from the repository at abef843 (the configuration, constraints, RTL,
bench and ``signoff/pending`` of r13's record run, with ``runs/signoff.csv``
holding r13's figures), in 25 min 3 s:

    SIGNOFF PASS bfd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals that of r13's record run, and the record check
passed 21 of 21 items against ``runs/signoff.csv``. No configuration
freezes a netlist, the kit has no antenna rules, no committed view is
listed for the rebuilt check, no macro is a hardened block, and the project
lists no fault of its own; those five read not applicable.

2 Views
-------

``make views integration NUM_THREADS=4`` in a copy of r13's build folder,
from a checkout at 6bbd010 (r13's flow, so that no earlier stage ran again)
with ``flow/views.tcl``, ``scripts/read_views.tcl`` and the Makefile of
3450e71. It ran three times on the way to that commit:

========= ===================================================================
Commit    What the views and read-back showed
========= ===================================================================
6bbd010   Views 314 s, Liberty SS 90 s, FF 85 s. At SS the read-back, with
          the chip's registers at the Liberty midpoint (429.2 ps), read
          -2.7 ps of setup on ``fb_data[89]``; 3,003 SPEF lines named a cell
          or net that the timer did not find.
b1c2b46   The corner sessions also write the mean clock arrival at the
          registers, and the read-back runs at both balance points. The mean
          arrival read 412.4 ps at SS, and at it the host and fallback
          outputs read -12.7 and -19.6 ps.
3450e71   Every missing name lay in the ingress unit's nested scopes: the
          cells and nets that repair and the tree add there are named after
          the scope's escaped name (``u_ingress\/u_init_syndrome/hold7620``),
          and the SPEF reader, with '|' as the divider, drops the escape.
          Renamed in the model sessions only, 2,000 names; unannotated
          drivers 1,005 to 5, partly annotated 483 to 0. The earliest
          register arrival at SS rose from 352.4 to 365.9 ps (derated), the
          mean arrival from 412.4 to 424.3 ps.
========= ===================================================================

The figures of the last run, in ps (``build/bfd/integration/``):

======== ====== ======= ======= ======== ============
Pin      Corner Minimum Maximum Midpoint Mean arrival
======== ====== ======= ======= ======== ============
clk      SS     385.2   487.5   436.4    424.3
clk      FF     234.3   293.4   263.9    258.1
hclk     SS     139.9   170.0   155.0    156.9
hclk     FF     84.4    104.2   94.3     94.3
======== ====== ======= ======= ======== ============

Worst setup and hold of each port group in a four-instance top, with 5% OCV
on the macro's arcs, in ps:

=============================== ======== ======== ======== ======== ======== ======== ======== ========
Port group                      Midpoint                            Mean arrival
------------------------------- ----------------------------------- -----------------------------------
\                               SS setup SS hold  FF setup FF hold  SS setup SS hold  FF setup FF hold
=============================== ======== ======== ======== ======== ======== ======== ======== ========
hard-read inputs                70.0     116.5    253.6    58.6     82.1     104.4    259.4    52.9
hr_ready                        85.4     327.1    246.8    190.3    73.3     339.2    241.0    196.1
host outputs and host_ready     11.3     108.4    197.2    53.8     -0.8     96.4     191.4    48.0
fallback outputs and fb_ready   4.4      128.6    175.9    74.1     -7.7     116.6    170.1    68.3
AHB                             1,352.3  53.1     1,636.4  22.9     1,354.2  55.0     1,636.3  22.9
scan                            148.9    76.9     269.0    32.5     136.8    78.9     263.2    32.4
=============================== ======== ======== ======== ======== ======== ======== ======== ========

The outline read back as 175.662 x 140.940 um with 131 signal pins on the
west edge (M6), 326 on the east (M6) and 108 on the south (M5), and 16
straps of each supply on M9 at a 10.80 um pitch.

The read-back was run once on each bad input below (r13's LEF and SS
Liberty in a scratch folder) and failed each time with exit 1:

==================================== ==========================================================
Input                                Message
==================================== ==========================================================
arrival line ``clk core_clk 42o.1``  ``line 'clk core_clk 42o.1' of ... is not 'PIN CLOCK PS'``
no ``hclk`` line                     ``... gives no mean arrival for hclk``
no arrival file                      ``... bfd_top_ss.arrival is missing``
``BALANCE=centre``                   ``BALANCE must be mean or midpoint, not 'centre'``
==================================== ==========================================================

3 Open
------

- At the mean arrival, the point from which the specification counts the
  port budgets, the host and fallback outputs miss setup at SS in the top
  by 0.8 and 7.7 ps, while the macro's own sign-off gives them 17.9 ps or
  more. The integration notes give the chip the midpoint, where every group
  meets. Why the top reads about 25 ps less than the macro's own sign-off
  was reasoned (a flat derate on the whole clock-to-output arc, with no
  credit for the shared clock path) and not measured.
- The same escaped names lack parasitics in the flow's own timer during
  the ECO and final stages (775 drivers on r13's ECO database). Renaming
  them there changes those stages' inputs, so it waits for the next run.
- The SPEF view holds the escaped names as the netlist does; the chip's
  reader meets the same problem unless it renames them as the model
  sessions do.
