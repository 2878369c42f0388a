.. ===========================================================================
.. r13_clock_reference.rst  Where r13's port budgets count from
.. ===========================================================================

r13 Clock Reference: Mean Arrival, Driving Cell and Reference Register
======================================================================

Two figures of Release 1.0 disagreed: sign-off's mean clock arrival of
``core_clk`` at SS (449.3 ps) and the arrival view's (424.3 ps); and the
read-back, with the chip's registers at the mean arrival, missed output
setup at SS by 0.8 and 7.7 ps where sign-off gives the same outputs 17.9 ps
or more. This record gives what was read on r13 to explain both. Run on
2026-12-26 on the copy of r13's build folder that made the views.

1 Runs
------

``runs/probes/clock_reference.tcl`` in a checkout at 6bbd010 on r13's final
database and the flow's own SPEF, SS only, two threads, once with the
functional SDC of ``constraints`` and once with the views' model SDC
(the same file without ``set_driving_cell``). Both sessions: 5 drivers
without parasitics, 0 partly annotated.

=========================== ================ ================ ==============
Figure (SS)                 Block SDC        Model SDC        Sign-off (r13)
=========================== ================ ================ ==============
Mean arrival ``core_clk``   449.3 ps         424.3 ps         449.3 ps
Mean arrival ``ahb_clk``    175.0 ps         156.9 ps         175.0 ps
Worst setup to ``fb_*``     6.5 ps           9.5 ps           17.9 ps
``fb_*`` from the mean      -12.5 ps         not run          not given
``host_*`` from the mean    -5.8 ps          not run          not given
=========================== ================ ================ ==============

Sign-off's figures are read from its report of r13's release run
(``clock_arrival_*_func_SS_ns``, and the ``fb_data[89]`` path in the
functional SS setup report). Its list of sinks at SS, at TT and at FF
(the registers' clock latencies, each the midpoint of its earliest and
latest arrival) was read with a few lines of Python, not kept.

2 Mean arrival
--------------

The block's SDC drives every input, the clock ports too, with a
``BUFx4_ASAP7_75t_L``. With it the mean arrival equals sign-off's to the
tenth of a picosecond; without it, as in the model sessions, it equals the
arrival view. The 25.0 ps (``core_clk``) and 18.1 ps (``ahb_clk``) are the
delay of that driving cell into each clock port's load. The arrival view is
right for the chip as it stands: it counts from the macro's clock pin, and
the chip's own tree supplies the driver, as it does for the Liberty view's
clock tree paths.

3 Reference register of the output budgets
------------------------------------------

Output delays count from the register that ``at_mean_arrival`` picks, the
one nearest the mean at every corner of the session. Sign-off's sessions
picked ``u_syndrome/syndrome_q[1]`` for ``core_clk``; its midpoint lies
0.0 ps from the mean at SS, 0.2 ps at TT and 0.4 ps at FF. In sign-off's
setup path to ``fb_data[89]`` the capture clock path reaches that register
at 1,368.6 ps, 479.6 ps after the edge: the register's late arrival, 30.3 ps
after its midpoint. The output budget is therefore counted from 479.6 ps
at SS, not from the mean. The launch path runs through the handoff
branch's clock gate and the capture path through the decode branch's, so
they share only the clock port: the report shows 0.0 ps of clock
reconvergence pessimism.

The probe's session, with SS alone, picked another register
(``u_handoff/out_data0[105]``), reached at 468.2 ps, and read 6.5 ps on the
same output. A port's slack thus moves by the choice of reference
register by up to about 11 ps at SS on r13.

4 What this changes
-------------------

- The read-back at the mean places the chip's registers at 424.3 ps, the
  mean itself, where sign-off's reference is that register's late arrival.
  That, and not the shared-path credit that the integration notes gave
  before, is the larger part of the 25.6 ps between the read-back's
  -7.7 ps and sign-off's 17.9 ps on the fallback outputs. The remainder
  (the top's flat 5% derate on the model's arcs against the block's per
  cell and net) was not separated.
- Counted from the mean arrival itself, with the output delay less the
  mean and no reference register (the probe's last lines), the outputs of
  r13 miss setup at SS: host outputs -5.8 ps (``host_data[67]``) and
  fallback outputs -12.5 ps (``fb_data[89]``). Sign-off passes them by its
  own reference, the register nearest the mean, taken at its late arrival.
  This is a weakness of r13 against the letter of the specification's port
  budgets (specification, section 12.2), listed in the README.
