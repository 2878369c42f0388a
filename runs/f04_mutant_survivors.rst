.. ===========================================================================
.. f04_mutant_survivors.rst  The six mutant survivors of the testbench
.. ===========================================================================

f04 Mutant Survivors
====================

Run of 2026-12-25 through ``signoff run signoff/bfd.toml --only mutants``,
on the RTL of a838192 and the testbench of 41b8120, which are unchanged at
796866b.

1 Result
--------

The draw is the one of f03. The sign-off set 19 mutants aside by rule and
redrew them, as changes to a RAM's idle pins, unused reads, the order of
words or scan mode. The table below gives the figures against the bars of
26 of 30 and 14 of 20.

========================== ======== ========
Run                        All      Control
========================== ======== ========
f03 Function Checks        27 of 30 17 of 20
f04, this run              27 of 30 17 of 20
========================== ======== ========

Every run of the testbench passed twice with no mutant applied. The mutant
check reported::

    PASS  mutants      2 of 2 items passed, 310 s

2 Survivors
-----------

The survivors are the six of f01. Each was traced through the RTL to the
ports, and none changes a port value under any input sequence that the
interface description allows. The table below gives the reason for each.

====== ======= =================================== ===========================================
Mutant Draw    Change                              Why no port sees it
====== ======= =================================== ===========================================
10     all     ``add_valid`` resets to 1           the first ingress branch edge after a reset
                                                   adds a stale rotation to the loading
                                                   syndrome, and beat 0 of the next codeword
                                                   reloads it before ``load_waiting`` rises
                                                   (the specification, section 4.1)
15     all     test enable of ``u_gate_decode``    the decode branch runs while idle, with
               stuck at 1                          stage D empty, so S keeps its value. Z and
                                                   the trend rules act only during a decode,
                                                   whose start reloads S and Z. It costs idle
                                                   power only (the specification, section
                                                   13.1)
26     all     read term of ``dec0_read_enable``   ``u_dec0`` is also enabled in half-1 slots,
               stuck at 1                          while idle and during the history words of
                                                   a copy pass. Stage A and the copy take the
                                                   other macro in those cycles
94     control ``~copy_pass`` stuck at 1 in        the working-memory flags clear at the copy
               ``alone_idle``                      start and stay clear during the copy pass,
                                                   because no decode starts then (the
                                                   specification, section 4.4)
103    control ``accept_settle`` loses its reset   it copies ``accepted``, which is 0 from the
                                                   second reset cycle, and a core reset lasts
                                                   longer than that (the specification,
                                                   section 7.1)
107    control read term of ``ch1_ce`` stuck at 1  ``u_ch1`` is enabled in every ingress
                                                   branch cycle. While it is the loading bank
                                                   the read multiplexer selects ``u_ch0``
                                                   (the specification, section 4.2), and a
                                                   read leaves the contents as they are
====== ======= =================================== ===========================================

Mutant 94 does not change the design's behaviour at all, because the term
is redundant in every reachable state. The other five change only
registers inside the macro, memory pins or clock activity.

3 No new check
--------------

A check for any of these survivors must watch a signal inside ``dut``
(the ``u_gate_decode`` enable, a memory's chip or read enable, or a reset
value). The sign-off's bench rule does not allow the testbench to reach
inside ``dut``. Gate simulation also runs the same testbench on the
flat final netlist, where these names do not exist, so its build would
fail. No check was added, and the six survivors stand. Both figures stay
above their bars.

Not run: the bench check, because the testbench is unchanged. Coverage and
gate simulation were not run either.
