.. ===========================================================================
.. t21_copy_drive.rst  Trial of a stronger cell for the largest gate copies
.. ===========================================================================

t21 Trial of a Stronger Cell for the Largest Gate Copies
========================================================

Run on 2026-12-27 outside make's release runs, in a scratch clone of
60cbcf0 with a copy of r21's build folder, to see whether the clock slew
at TT (58.7 ps in r21, limit 60 ps) comes from the drive of the leaf-gate
copies. The one change was ``leaf_gate_cells`` in ``flow/settings.tcl``:
copies of 17 to 24 registers took ``ICGx5_ASAP7_75t_L`` in place of
``ICGx4_ASAP7_75t_L``. ``make grt NUM_THREADS=6`` then ran the tree stage
and global route again (677 s and 595 s, on cores 8 to 14); the earlier
stages were r21's, unchanged. It is not part of the flow: the commit keeps
ICGx4.

1 Result
--------

``runs/probes/leaf_clock_slew.tcl`` read the clock slew at TT on each
database after global route, with the global route's estimate. On r21's
database the estimate reads 62.9 ps at worst where sign-off read 58.7 ps on
the final parasitics, and it finds the same copies at the top.

=================================== =============== ===============
Figure                              r21             t21
=================================== =============== ===============
Register clock pins over 40 ps, TT  1,199           208
over 45 / 50 / 55 ps                246 / 60 / 36   47 / 37 / 17
Worst pin, TT                       62.9 ps         64.3 ps
                                    (``_6767_``)    (``_6764__leaf_12``)
``_6764__leaf_12`` (24 registers)   62.3 ps         64.3 ps
Setup SS / FF after the tree stage  -6.3 / +136.4   -0.4 / +136.0
Hold FF after the tree stage        +9.5 ps         +10.0 ps
Hold buffers of the tree stage      2,317           2,097
Setup SS / FF after global route    +0.1 / +128.3   +0.2 / +123.4
Hold FF after global route          +10.1 ps        +10.1 ps
Cells after global route            55,138          54,907
=================================== =============== ===============

The stronger cell takes most copies well below the limit, but not the
worst: ``_6764__leaf_12`` reads 2.0 ps more. Its 24 registers lie in a box
of 12.9 x 14.0 um, and its routed net in r21 carries 51.7 um of wire on M2
to M4 (record r21, Release 1.2, section 4), so the wire's resistance
and not the cell's drive sets its slew. A copy of 24 registers in a
narrow row (``_6764__leaf_4``, 12.4 x 4.6 um) needs about half the wire.

2 What follows
--------------

A copy's size should follow the wire that its registers need as well as
their count: for instance a split that bounds each copy's estimated net
capacitance, so that a square cluster of 24 registers becomes two copies.
No flow change was made, since any change needs a new candidate and
release run. Not run: detailed route, ECO and sign-off of t21.
