.. ===========================================================================
.. t17_hold_buffers.rst  Hold buffers of the tree stage by endpoint class
.. ===========================================================================

t17 Hold Buffers of the Tree Stage by Endpoint Class
====================================================

Run on 2026-12-26 outside make in a scratch build folder. The tree stage's
databases of r13, r15 and r16 (``4_cts.odb``) were counted with
``scripts/hold_buffers.tcl``, and their hold paths timed at FF in func mode
on the database before repair (``4_0_tree.odb``), loaded as
``flow/cts_repair.tcl`` loads it: both corners, estimated parasitics. Two
trials, t17a and t17b, ran ``flow/cts.tcl`` on a copy of r16's
``3_2_place.odb`` with 4 threads (954 s and 949 s), and t17b went on
through ``flow/global_route.tcl`` (1,327 s).

1 The count in the log
----------------------

The stage's log (``RSZ-0032`` and the Buffers column of the repair table)
does not give the number of hold buffers in the database it writes, except
in r16. The databases hold 2.4 and 1.6 times the logged count in r13 and
r15, numbered almost without a gap (r13: ``hold5637`` to ``hold12194``
for 6,557 buffers). The area column of the same table agrees with the
database, not with its own count.

============================== ========= ========= =========
Item                           r13       r15       r16
============================== ========= ========= =========
Hold buffers, log              2,756     4,507     6,778
Hold buffers, database         6,557     7,178     6,778
Area added by hold repair      +4.1%     +4.5%     +4.2%
Endpoints violating at start   2,700     2,806     2,850
Worst / total at start (ps)    -91 /     -100 /    -92 /
                               -40,916   -52,198   -43,077
============================== ========= ========= =========

The count moved by 9.5% between the three runs, not by a factor of 2.5.
t12b and r11 recorded 6,987 and 6,727.

2 By endpoint class
-------------------

A buffer is classed by what it feeds, forward through buffers and logic,
and by where its path starts, backward: a memory input pin, a path from an
input port, or a register pair by clock branch (the ungated root, the three
gated branches, the AHB clock). "To SI" counts the buffers that reach a
scan input.

========================== ======= ======= ======= ======= =======
Class                      r13     r15     r16     t17a    t17b
========================== ======= ======= ======= ======= =======
memory input               2,750   3,144   2,628   2,171   1,630
register, same branch      1,987   2,249   2,286   2,294   2,317
port input                 1,030     944   1,061   1,058   1,070
register, two branches       781     820     789     791     816
gate enable, output port       9      21      14      14       9
total                      6,557   7,178   6,778   6,328   5,842
of which to SI             2,922   3,181   3,077   3,067   3,049
========================== ======= ======= ======= ======= =======

In r16, 1,961 of the 2,286 same-branch buffers reach a scan input: a
flop's output straight to the next flop's SI. Of the 969 port-input
buffers to root registers, 943 end at ``u_ingress/beat_data``. Between
two branches, root to handoff (283) and root to decode (128) are the
largest pairs.

3 What the tree adds
--------------------

Each violating endpoint's shortfall to the repair's target (10 ps minus
its slack) is split into the capture clock's lead over the launch clock
without derates (skew), the derates' share on the clock paths less the
CRPR credit (pessimism), the library hold time, and the data path's delay
that works against them; uncertainty (8 ps) and the margin (10 ps) are
the rest. The last columns give the share of the total shortfall that
would remain with each term at zero. r16, FF, func:

====================== ===== ========= ====== ====== ====== ====== ===== ===== =====
Class                  Ends  Shortfall Skew   Pessi- Hold   Data   Left  Left  Left
                             (ps)      (ps)   mism   (ps)   (ps)   no    no    no
                                              (ps)                 tree  skew  pessi-
                                                                               mism
====================== ===== ========= ====== ====== ====== ====== ===== ===== =====
memory input           863   31,773    23.2   19.3   42.1   65.9   14%   48%   54%
register, same branch  1,524 17,173    15.0   7.7    4.9    34.2   0%    22%   45%
port input             220   9,588     33.4   12.4   3.8    24.0   6%    26%   72%
register, two branches 231   7,086     16.5   30.3   4.6    38.7   0%    44%   24%
all                    2,850 65,808    19.0   13.5   16.0   43.4   8%    37%   51%
====================== ===== ========= ====== ====== ====== ====== ===== ===== =====

r13 and r15 give the same picture (all classes: skew 20.0 and 24.0 ps,
pessimism 12.6 and 12.7 ps, shortfall 61,704 and 74,434 ps). The count
follows the total shortfall, at 9.4 to 10.4 ps per buffer, and most of
the change from run to run is in the memory inputs: their skew was 23.9,
34.7 and 23.2 ps in r13, r15 and r16, as each run's memory pins land on
different leaves.

Pessimism is larger between branches (30 ps) and at the memories (19 ps)
than within a branch (8 ps), since CRPR credits only the shared part of a
tree about 300 ps deep at FF. But paths between branches hold only 12% of
the buffers. The skew is the flow's own making in two places:

- Memory pins. Each memory clock pin hangs on its nearest leaf through a
  buffer of its own, one level below the leaf's registers. In r16
  ``u_his1/u_ram/wclk`` came at 356.7 ps at FF (late), 32.6 ps after
  ``clkbuf_leaf_77_clk_decode_regs``, and with the memories' 50 ps hold
  time ``u_his1/u_ram/waddr_in[1]`` read -74.9 ps from
  ``u_sequencer/column_d[1]``.
- Leaf-gated registers. ``u_ingress/beat_data`` sits behind the leaf gate
  ``u_ingress/_1898_`` and is clocked at 341.9 ps at FF, while the input
  delay counts from a reference register at 278.5 ps; ``hr_data[105]``
  read -61.0 ps. Scan paths across leaf gates behave the same way:
  ``u_sequencer/wm_status[14]`` (257.6 ps) to
  ``u_handoff/buffer_status[14]/SI`` (326.7 ps) read -52.7 ps.

The memory pins are in the tree stage's own hands, so the trials moved
them.

4 Trials: memory pins above their leaf
--------------------------------------

``memory_clock_lift`` (``flow/settings.tcl``) hangs each memory pin's
buffer that many tree buffers above its nearest leaf: 1 in t17a, 2 in
t17b. r16 is the same flow at 0. Same start, same thread count; only the
memory pins differ, and the other classes stay within 3.4% of r16.

=================================== ========= ========= =========
Item                                r16       t17a      t17b
=================================== ========= ========= =========
Hold buffers                        6,778     6,328     5,842
Memory input buffers                2,628     2,171     1,630
Memory input shortfall at FF (ps)   31,773    23,390    15,981
Memory input skew at FF (ps)        23.2      13.7      3.5
Total shortfall at FF (ps)          65,808    57,424    50,579
Setup to memory inputs, SS (ps)     +174.9    +137.7    +110.7
Hold from memory outputs, FF (ps)   +180.7    +177.7    +160.7
Stage setup SS / hold FF, func (ps) -11.5 /   -9.8 /    -11.5 /
                                    +1.2      +1.2      +1.2
Standard cells                      57,433    56,986    56,503
=================================== ========= ========= =========

The worst setup path is the ingress gate's enable in all three. The
register clock tree is the same: insertion delay and branch means at SS
(root 488.2, decode 498.9 to 501.0, handoff 503.7 to 504.1, ingress 502.6
ps) and the ``core_clk`` setup skew (434.1 ps) do not change. At FF the
skew of the decode branch, with its memory pins, falls from 46.5 to
34.8 ps and that of the handoff branch from 33.5 to 23.2 ps, as the memory
pins leave their leaves.

Two levels up, the pin's buffer is further from its driver, and the
tree's wire repair adds buffers on the way (``max_length5707`` and
``wire5706`` ahead of ``u_his1/memory_clock_45658``), which gives back part of
the lead: ``u_his1/u_ram/wclk`` came at 347.3 ps instead of 356.7 ps. The
flow now lifts the memory pins by two.

t17b's global route gave no overflow and 438,165 um of wire (r16:
443,386), and after its repair setup +1.8 ps at SS and hold +10.0 ps at
FF in func mode (r16: +5.2 and +9.7), with 227 hold buffers (r16: 222) and
56,734 cells (r16: 57,661). The worst setup endpoints were again
``fb_data`` and the ingress gate's enable.

5 Not run
---------

No trial went through detailed route, the ECO or sign-off, so the
memories' setup and hold on extracted parasitics are not known. Not
tried: a lower insertion delay (the builder's delay chains of 9 to 13
buffers on the root trunks and the 4 to 10 balance buffers ahead of the
gates make up to half the 300 ps at FF), a scan order that keeps
neighbours on one leaf, and the reference of the input delays.
