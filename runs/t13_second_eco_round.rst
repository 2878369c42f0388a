.. ===========================================================================
.. t13_second_eco_round.rst  Second ECO round on r12's final database
.. ===========================================================================

t13 Second ECO Round on r12's Final Database
============================================

Run on 2026-12-25 at 39bf097, outside make in a scratch folder, to find what a
second ECO round does with r12's misses. It is not part of the flow, and
its result was not taken to sign-off. r12's ``5_3_eco.odb`` was copied in
as ``5_2_route.odb`` and ``flow/eco.tcl`` was run on it with 10 threads.

Extracted again, the routed database read setup +31.5 ps and hold -0.3 ps
over both modes, as r12's final stage did. Hold repair with the 6 ps margin
found 48 endpoints and, with 47 buffers, took the worst from -0.252 ps at
``u_hb/u_ram/addr_in[7]`` to +6.0 ps::

        0 |  0 |  0 | 0 | +0.0% | -0.252 | -0.252 | u_hb/u_ram/addr_in[7]
    final |  0 | 47 | 0 | +0.0% |  6.006 |  0.000 | u_hb/u_ram/wd_in[38]

``repair_design`` found nothing to repair, while sign-off reads 339.7 ps of
slew on one rotator select net. Its log gives the reason::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

The ECO stage reads the extracted SPEF for timing, but ``repair_design``
works from the estimator, which was never run in that session, so it used
wire-load models. The same holds in r12's own ECO. Running
``estimate_parasitics`` ahead of ``repair_design`` is the fix; it has not
been run.

The tie repair inserted 10 TIELO and 259 TIEHI cells again in place of the
existing ones, and 453 nets were routed again. The floorplan already gives
each load its own tie cell, so this step of the ECO stage only costs route
time now. The detailed route of the round, the final stage and a sign-off
run were not finished in this session.
