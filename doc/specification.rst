.. ===========================================================================
.. specification.rst  Tagus-BFD decoder macro specification
.. ===========================================================================

=====================================
Tagus-BFD Bit-Flipping Decoder Macro
=====================================

1 Design
========

Tagus-BFD is the first-pass bit-flipping decoder of an SSD controller's LDPC
path. It is one flat ASAP7 hard macro, sign-off level ``bfd`` with top module
``bfd_top``. The core runs on ``clk`` (SDC clock ``core_clk``) at 1.125 GHz
(889 ps) at the SS corner. Configuration and counters sit behind an AHB-Lite
slave on ``hclk`` (SDC clock ``ahb_clk``, 250 MHz), which is asynchronous to
the core clock.

Hard reads of a codeword arrive on a 128-bit valid/ready stream while the
previous codeword decodes. Each codeword is decoded by up to L iterations of
a bit-flipping rule, where the iteration limit L is 20 unless the TREND
register sets it lower (section 3.8). The codeword then leaves on exactly
one of two output streams: the host port for a converged codeword, or the
fallback port for a codeword handed off to the min-sum decoder.

2 Code
======

2.1 Parity-check matrix
-----------------------

The code is quasi-cyclic with circulant size Z = 128. Its parity-check
matrix H has 4 block rows (r = 0 to 3) and 72 block columns (j = 0 to 71),
so H is 512 x 9,216 with column weight 4. Each block is a circulant
permutation matrix with shift s(r, j) in 0 to 127. Bit l (0 to 127) of block
column j (code bit 128 j + l) takes part in check c of block row r, where

    c = (l - s(r, j)) mod 128.

Block columns 0 to 67 carry the 8,704 information bits (1,088 bytes), and
block columns 68 to 71 carry the parity.

2.2 Shift table
---------------

The 4 x 72 shift table is produced by ``model/gen_shift_table.py`` from a
fixed seed and is committed with its generator. The generator accepts a
table only if both conditions below hold.

* The Tanner graph has no 4-cycle: for every two block rows r1, r2 and two
  block columns j1, j2, s(r1, j1) - s(r2, j1) + s(r2, j2) - s(r1, j2) is
  not 0 mod 128.
* The 512 x 512 parity part (block columns 68 to 71) has rank 509 over
  GF(2), which equals the rank of H, because each of the four block rows
  sums to the all-ones row.

The generator writes the table for the model and the include file
``rtl/bfd_shift_table.vh`` for ``bfd_shift_rom``. The table below gives
s(r, j) for block rows r = 0 to 3 and block columns j = 0 to 71, twelve
columns at a time. It is generated from the same seed, and CI checks that
it, the model's table and the include file are equal.

.. shift table begin
.. Written by scripts/spec_shift_table.py from model/gen_shift_table.py (seed 20250); do not edit

======= === === === === === === === === === === === ===
s(r, j)   0   1   2   3   4   5   6   7   8   9  10  11
======= === === === === === === === === === === === ===
r = 0    36 109  35  22  43  11   2  75  79 100  72  55
r = 1   113  64  46 127 108 101  36  67  50  46  77  97
r = 2   123 116  11  20  46  82 113  66   4  88   8  81
r = 3   126  68  58  51  15  83 123 108  33  45 106  18
======= === === === === === === === === === === === ===

======= === === === === === === === === === === === ===
s(r, j)  12  13  14  15  16  17  18  19  20  21  22  23
======= === === === === === === === === === === === ===
r = 0   103  31 118  66  37  54  49  97  80   5  55  55
r = 1    68 113  16  23  60  83  97  76  47  71  41  63
r = 2   118  93  32 104  92  60  89  43  77  88  48  13
r = 3    28  49 100 127 107  41   6  63   4  24  75   7
======= === === === === === === === === === === === ===

======= === === === === === === === === === === === ===
s(r, j)  24  25  26  27  28  29  30  31  32  33  34  35
======= === === === === === === === === === === === ===
r = 0    45  19  39  83  52  69  46  67  51  87 100 123
r = 1    44   8 126  74  59  85 109  92 100   0  84  66
r = 2   123 124 105  43  86  91  66  21   3  68 123 119
r = 3    36 116   9 119  99  95  34 115  51  73  90  30
======= === === === === === === === === === === === ===

======= === === === === === === === === === === === ===
s(r, j)  36  37  38  39  40  41  42  43  44  45  46  47
======= === === === === === === === === === === === ===
r = 0    39  71   9 103  48  45   6  56  60 112 109  64
r = 1   120 118  10  18  80  35  73  75 118  19 127  14
r = 2    39 119  77  12  23  91  96  46  23  60  95   9
r = 3   125 116  65  84 112 126  14 100  85  67  38 110
======= === === === === === === === === === === === ===

======= === === === === === === === === === === === ===
s(r, j)  48  49  50  51  52  53  54  55  56  57  58  59
======= === === === === === === === === === === === ===
r = 0     4  28 123  74  25  34  66 125 118  24  61 122
r = 1    72  23  46  54 100   3  14  53  51  41 120  27
r = 2   100 103   7  54  27   7 101  78  53  85  75  46
r = 3    99   8  64  90  96  23  72  96  93  18 127   5
======= === === === === === === === === === === === ===

======= === === === === === === === === === === === ===
s(r, j)  60  61  62  63  64  65  66  67  68  69  70  71
======= === === === === === === === === === === === ===
r = 0    34  97  37  29  38  10  82 109 110  18  72   6
r = 1    65 101  67  11 117 101  91  53 110  24  14  27
r = 2    39  18  87  48   3  87  49 117  92   7  11 119
r = 3   122  92  64  67  66  49  99 107  45 114  81  57
======= === === === === === === === === === === === ===

.. shift table end

2.3 Encoding
------------

The encoder is part of the reference model only. It solves H_p p = H_i u
by Gaussian elimination over GF(2), where u is the 8,704 information bits,
H_i the information part and H_p the parity part. The three free parity
variables are set to zero.

2.4 Rotation convention
-----------------------

For a 128-bit vector x, ROT(x, k) is the vector y with
y[i] = x[(i + k) mod 128]. Three rotations are used.

* Forward rotation of syndrome row r for block column j:
  A_r = ROT(S_r, -s(r, j)), so that A_r[l] is the check of row r that
  contains bit l.
* Return rotation of the flips f of block column j: F_r = ROT(f, s(r, j)).
* Loading syndrome contribution of hard-read beat d of column j:
  V_r = ROT(d, s(r, j)).

3 Decoding Rule
===============

3.1 State
---------

The decoder keeps the 512-bit syndrome S (rows S_0 to S_3) of its current
decisions, the 9,216 decisions, 9,216 history bits and the 9,216 channel
bits (the hard reads). Decoding starts with decisions equal to the channel
bits, all history bits clear and S equal to the syndrome of the channel bits
(the loading syndrome).

3.2 Flip rule
-------------

For bit l of block column j in iteration i, with aligned syndrome rows A_r
(section 2.4), decision d, channel bit h and history bit g:

* energy e = A_0[l] + A_1[l] + A_2[l] + A_3[l] + (d XOR h), from 0 to 5;
* flip f = 1 when e >= T(i), where T(i) is the 3-bit threshold of
  iteration i from the 20-entry threshold table;
* new decision d' = d XOR f;
* new history g' = g OR (f AND (d XOR h)), so a flip that returns the bit
  to its channel value sets its history bit, which then stays set.

The flips of the block column are returned to the syndrome as
S_r = S_r XOR ROT(f, s(r, j)) for r = 0 to 3.

3.3 Lanes and slots
-------------------

LANES flip engines each take one bit of a block column per cycle. LANES is
64 or 128 and is 64 in this macro (section 11). One issue slot handles
LANES bits: at 128 lanes a slot is a whole block column, and at 64 lanes a
block column takes two slots, bits 0 to 63 (half 0) and then bits 64 to 127
(half 1). An iteration has P = 72 x 128 / LANES slots (72 or 144). Slot n of
a decode (n = 0, 1, 2 and so on, counted across iterations) belongs to
iteration i = floor(n / P) + 1, block column j = floor((n mod P) x LANES /
128) and, at 64 lanes, half (n mod P) mod 2. The rotators always handle the
whole 128-bit row. At 64 lanes the flips of the other half are zero.

3.4 Pipeline and flip latency
-----------------------------

Each slot passes through five stages in consecutive cycles, with no bubble
between slots or iterations. A decode starts in cycle c0. Slot n is issued
in cycle c0 + 1 + n.

The table below gives the work of each stage of slot n.

===== ============ ==========================================================
Stage Cycle        Work
===== ============ ==========================================================
I     c0 + 1 + n   issue, shift-table read, memory read addresses
A     c0 + 2 + n   S through the forward rotators into the aligned register,
                   memory read data into registers, threshold T(i) registered
B     c0 + 3 + n   flip engines give flips, new decisions and new history
C     c0 + 4 + n   flips through the return rotators into the rotated-flip
                   register
D     c0 + 5 + n   commit or kill: S updated, decisions and history written,
                   zero flag of the new S registered
===== ============ ==========================================================

S is updated at the end of the stage-D cycle, and stage A of a slot reads S
as it stands in that cycle. A slot therefore sees the flips of every slot
issued at least four cycles before it, and no later one. The flip latency is
exactly four cycles. At 128 lanes this is four block columns and at 64 lanes
two block columns. The reference model applies the rule in cycles for both
lane counts.

3.5 Zero flag, commit and kill
------------------------------

The zero flag Z is a register that is 1 in a cycle exactly when S in that
cycle is zero. At the start, S takes the loading syndrome and Z takes the
loading syndrome's own zero flag. A slot in stage D is killed when Z or the
hand-off flag H (section 3.6) is 1 in that cycle.

* A committed slot updates S with its rotated flips and writes its new
  decisions and history to the working memory.
* A killed slot of iteration 2 or later changes nothing: S keeps its value
  and nothing is written.
* A killed slot of iteration 1 leaves S unchanged but still writes the
  working memory, with its flips suppressed. It therefore writes the channel
  bits as decisions and clear history bits.

In iteration 1 the decisions are read from the channel bank and the history
is zero, so the working memory holds the complete decisions and history of
the codeword after iteration 1, whatever happens to the syndrome. When Z is
1 during iteration 1, issue continues to the last slot of iteration 1, and
every such slot is killed.

3.6 Iteration weights and trend rules
-------------------------------------

The popcount unit takes the weight of S every cycle with a latency of two
cycles. The weight w(0) is that of the loading syndrome. The weight w(i) of
iteration i is the weight of S in the cycle after the stage-D cycle of the
last slot of iteration i, E(i) = c0 + 4 + i P. The trend estimator sees w(i)
in cycle E(i) + 3, decides in that cycle and registers its decision, so that
H is 1 from cycle E(i) + 4. The first three slots of iteration i + 1 are
therefore committed (unless Z kills them), and every later slot is killed.

The rules use integer shifts and compares, with parameters from the TREND
register (section 9). They are evaluated for i = 1 to L - 1 when w(i) is not
zero, in this order, and the first that holds hands the codeword off. L is
the iteration limit of section 3.8, so with L = 1 no rule is evaluated.

* Heavy: HEAVY_ITER is not 0, i >= HEAVY_ITER and
  w(i) > (w(0) >> HEAVY_SHIFT).
* Stalled: STALL_LIMIT is not 0 and c(i) >= STALL_LIMIT, with the stall
  count c(0) = 0 and c(i) = 0 when w(i) + (w(i-1) >> STALL_SHIFT) <= w(i-1),
  else c(i-1) + 1, saturating at 7.

After iteration L no further slot is issued. If w(L) is not zero the
codeword is handed off with outcome limit and iteration count L, and H is 1
from E(L) + 4. Neither rule is evaluated for w(L), so a codeword whose stall
count reaches STALL_LIMIT in iteration L, or that is heavy there, is handed
off with outcome limit. A codeword whose syndrome becomes zero in a slot of
iteration L, the last one included, converges.

3.7 Outcomes
------------

A decode ends in one of four outcomes.

========= ===== ===============================================================
Outcome   Code  Condition
========= ===== ===============================================================
converged 0     Z becomes 1 in a cycle in which H is still 0, or in the same
                cycle as H
stalled   1     the stall rule hands off first
heavy     2     the heavy rule hands off first
limit     3     w(L) is not zero, for the iteration limit L (section 3.8)
========= ===== ===============================================================

The iteration count of the status word is, for a converged codeword, the
iteration of the last committed slot (0 when the loading syndrome is zero),
and for a hand-off, the iteration i whose weight decided it. The extra-slot
count is the number of committed slots of iteration i + 1 (3 for stalled and
heavy, 0 for limit and converged). The final weight is the weight of S at the
end of the decode, which is 0 for a converged codeword.

3.8 Issue and end of a decode
-----------------------------

The iteration limit L is 20 in Release 1.2. From Release 1.3 it is set by
the MAX_ITER field of the TREND register (bits 24:20). MAX_ITER of 1 to 20
gives L = MAX_ITER, and 0, the reset value, as well as 21 to 31 give
L = 20, so a register value that leaves the field at 0 decodes exactly as
Release 1.2 does. Like the other TREND fields, MAX_ITER reaches the core by
the configuration transfer (section 7.3) and applies from the next decode
start after it, so L is constant during a decode.

In each cycle after the start the sequencer issues the next slot when all of
the following hold: the slot belongs to iteration L or earlier, H is 0, and
Z is 0 or the slot belongs to iteration 1. A decode ends in the first cycle after
c0, X, in which no issued slot is in stages I to D and Z or H is 1. The next
decode can start in cycle X. Because Z and H hold their values until the
next start, every slot that was issued after the stop condition is killed
in stage D before the next start reloads S and Z.

With L of 4 or more, a codeword that converges in the last slot of
iteration 3 (n = 215) ends at X = c0 + 225 at 128 lanes, which leaves the
next start 225 cycles after its own (the required sustained rate is one
codeword per 230 cycles). At 64 lanes the same case gives 441 (required
446). With L = 3 no slot of iteration 4 is issued, and the same codeword
ends at c0 + 221, or c0 + 437 at 64 lanes.

4 Codeword Flow
===============

4.1 Loading
-----------

A codeword arrives as 72 beats on the hard-read stream, beat j carrying
block column j with bit l of the block column on ``hr_data[l]``. A beat is
transferred in a cycle in which ``hr_valid`` and ``hr_ready`` are both 1.
The ingress counts beats from 0. A codeword is accepted only when
``hr_last`` is 1 on beat 71 and on no earlier beat.

* ``hr_last`` on beat b < 71: beats 0 to b are discarded, one framing error
  is counted, and the next beat is beat 0 of a new codeword.
* Beat 71 without ``hr_last``: the codeword is misframed. One framing error
  is counted at beat 71. Every beat up to and including the next beat with
  ``hr_last`` is discarded, and the beat after it is beat 0.

Each beat is written to the loading channel bank at address j, and its
contribution (section 2.4) is added to the loading syndrome (beat 0 loads it,
later beats XOR into it), so a discarded fragment never reaches the decoder.
A beat's contribution takes four cycles after the input register. The
beat and its shifts are registered once more, with the shifts copied for
each quarter of the lanes, because one shift bit selects 128 muxes across
the lane stack. Levels 0 and 1 of the four rotations run in the next cycle,
levels 2 to 4 in the cycle after it, and levels 5 and 6 with the XOR in the
third, each later cycle from registered copies of its shift bits. The zero
flag of the loading syndrome follows one cycle after its last update, and
``load_waiting`` rises in the cycle after that.
Each accepted codeword takes the next 8-bit sequence number, counted from 0
after a core reset.

``hr_ready`` is a register. It is 0 during a core reset and while an
accepted codeword waits for its decode to start (the loading syndrome is
then in use). It is 1 otherwise. When nothing else holds the start (section
4.3), a codeword whose beat 71 transfers in cycle t starts its decode in
cycle t + 6. ``hr_ready``
is 1 again from the cycle after each decode start.

4.2 Channel banks
-----------------

The two channel banks ``u_ch0`` and ``u_ch1`` alternate. A bank is loading,
waiting (accepted, decode not started), decoding, or free. When a decode
starts, its bank becomes the decoding bank and the other bank becomes the
loading bank, and it is free at that time, because the previous decode has
ended. The decoding bank is read once per slot (address = block column)
until the decode ends.

4.3 Start of a decode
---------------------

A decode starts in a cycle in which all of the following hold: an accepted
codeword waits and its loading syndrome is complete, the decoder is idle
(section 3.8), the core holds a valid configuration (section 7.3), no copy
pass runs, no handed-off codeword waits in the working memory to be copied
(section 4.4), and the handoff buffer can take the previous codeword. The
buffer can take it when no converged codeword waits to be copied, or when
the buffer is empty (its previous contents drained). In the start cycle S
takes the loading syndrome, Z takes its zero flag, the active configuration
takes the staged configuration (section 7.3), and the loading syndrome is
free for the next codeword.

4.4 Copy to the handoff buffer
------------------------------

A decoded codeword stays in the working memory until it has been copied to
the handoff buffer ``u_hb``.

* A converged codeword is copied during the next codeword's iteration 1.
  Iteration 1 reads its decisions from the channel bank, so the working
  memory's read port is free in stage I of each slot, and the copy uses
  exactly those slots: slot n of iteration 1 reads what slot n would read
  (block column j, and at 64 lanes half j's macro). Column j is read four
  cycles before the new codeword writes it. Block columns 0 to 67 are
  copied to buffer words 0 to 67.
* A converged codeword is copied alone, one block column per cycle, when
  the decoder is idle, the buffer is empty and no accepted codeword has its
  loading syndrome complete (section 4.1). A codeword accepted in the five
  cycles before the decode ends therefore starts 69 cycles after the copy
  starts. A decode cannot start while such a copy runs.
* A handed-off codeword is copied alone before the next decode starts, one
  word per cycle: decisions of block columns 0 to 71 to words 0 to 71, then
  history of block columns 0 to 71 to words 72 to 143.

A copy alone starts in the cycle in which the decode ends, or once the
buffer is empty, and the next decode can start 69 cycles (converged) or 145
cycles (handed off) after the copy starts.

The working memory's read port has one user in every cycle, which the
testbench asserts.

4.5 Drain and output order
--------------------------

When a copy is complete, the buffer drains to its port at up to one beat per
cycle. Copy and drain never use the buffer's single port in the same cycle.
A converged codeword leaves on the host port as 68 beats (block columns 0 to
67, ``host_last`` on beat 67). A handed-off codeword leaves on the fallback
port as 144 beats (72 decision beats, then 72 history beats, ``fb_last`` on
beat 143). Codewords leave in the order in which they were accepted, each on
exactly one port. Only one port has ``valid`` set at a time, and the ready
input of the other port is ignored.

Read data is held in two output entries and one skid entry. A buffer read is
issued only while the full entries and the beat in flight leave room for it
even if the port stalls from that cycle on, so the decision uses registers
only. The read data is loaded into the next output entry in the cycle after
the read, or into the skid entry when that output entry is still full or an
earlier beat waits in the skid entry, and it reaches the port one cycle
later. Three entries are the least that sustain one beat per cycle with the
ready input held at 1, because the read decision cannot see the port's ready.

Every data, last and status output of both ports is driven straight from an
output register of its own, which the flow places beside the output's pin.
In every cycle each port's output registers load what its read pointer and
the output entries will present in the next cycle: the entry that the next
pointer selects, taking the beat that loads it in this cycle, with last and
status gated by the next valid. The ports therefore carry exactly the beats
of the head entry, and last and status read 0 between transfers. The next
value is formed from registers twice, once for a beat that stays and once
for a beat that transfers, and the port's ready selects one of them at the
register, so a ready input passes one multiplexer. This relies on the valid
of the port whose codeword is not draining being 0, which the RTL asserts.
The output registers have no enable, because a hold term would become a
clock gate whose enable carried the ready input. They clock only while the
handoff branch runs. The kit's flops have an inverted output only, so each
output register holds the inverse of its port.

The table below lists the drain registers.

================================ ====== ==========================================
Register                         Bits   Loaded when
================================ ====== ==========================================
``out_data0``, ``out_last0``     129    a beat goes to output entry 0
``out_data1``, ``out_last1``     129    a beat goes to output entry 1
``skid_data``, ``skid_last``     129    a beat arrives that cannot go to an output
                                        entry
``out_count``                    2      every cycle (number of full output
                                        entries)
``host_valid``, ``fb_valid``     1 each every cycle (an output entry is full and
                                        the codeword belongs to the port)
``skid_full``                    1      every cycle
``out_write``                    1      a beat goes to an output entry, or a
                                        drain starts (cleared)
``host_read``, ``fb_read``       1 each a transfer on its port, or a drain starts
                                        (cleared)
``host_data_out``,               161    every cycle (the port's next head beat,
``host_last_out``,               each   last and status)
``host_status_out`` and the
``fb_*_out`` registers
================================ ====== ==========================================

The ready inputs reach ``out_count``, the valid registers, the read
pointers, the buffer's busy flag and the data inputs of the output
registers, and never the enable of a clock gate. An inferred gate sits at
the top of its own clock subtree, so it takes its clock ahead of the mean
arrival from which the port budgets count (section 12.2), and a port path
to its enable would lose that lead. Every register group of four or more
bits that has an enable is loaded by one taken from registers only.

4.6 Status word
---------------

Each transfer carries a 32-bit status word on ``host_status`` or
``fb_status``. It is constant over the transfer's beats.

The table below gives its fields.

======= ============ =======================================================
Bits    Field        Meaning
======= ============ =======================================================
1:0     outcome      0 converged, 1 stalled, 2 heavy, 3 limit
6:2     iterations   section 3.7, 0 to L
9:7     extra        committed slots of iteration i + 1, 0 to 3
19:10   weight       final syndrome weight, 0 to 512
27:20   sequence     sequence number of the codeword (section 4.1)
28      zero_start   the loading syndrome was zero
31:29   reserved     0
======= ============ =======================================================

5 Units
=======

The table below lists the units, one module per file in ``rtl/``.

======================== ========================== ===============================================
Unit                     Module                     Contents
======================== ========================== ===============================================
Top                      ``bfd_top``                instances and wiring only
Ingress                  ``bfd_ingress``            hr stream, framing, bank state, bank ports,
                                                    ingress shift table
Initial syndrome         ``bfd_init_syndrome``      4 rotators (+s), loading syndrome
Shift table              ``bfd_shift_rom``          72 x 28-bit constants, registered output,
                                                    one instance in the ingress and one in the
                                                    sequencer
Rotator                  ``bfd_rotator``            128-bit rotate, 7 mux levels
Syndrome core            ``bfd_syndrome``           S, forward and return rotators, commit, kill, Z
Flip engines             ``bfd_engine_array``,      LANES engines, stage-B and stage-C registers
                         ``bfd_flip_engine``
Popcount                 ``bfd_popcount``           512 inputs to 10 bits, two register stages
Trend estimator          ``bfd_trend``              weights, stall count, rules, H
Sequencer                ``bfd_sequencer``          slot, iteration, start, stop, copy slots,
                                                    decoder shift table
Handoff                  ``bfd_handoff``            copy, drain, skid buffer, status words
Registers (fabric)       ``bfd_ahb_regs``           AHB-Lite slave, configuration, fabric side of
                                                    the configuration and snapshot handshakes
Registers (core)         ``bfd_counters``           counters, snapshot capture, configuration
                                                    capture
Single-port memory       ``bfd_sram_sp_256x128``    ``fakeram_256x128`` as ``u_ram``
1R1W memory              ``bfd_sram_1r1w_128x64``   ``fakeregfile_128x64`` as ``u_ram``
Clock gate               ``bfd_clock_gate``         ICG cell with test enable
Synchronizer             ``bfd_sync``               two-flop level synchronizer
Reset synchronizer       ``bfd_reset_sync``         two asynchronous-clear flops, two plain
                                                    flops and a copy of the second for port gating
======================== ========================== ===============================================

The memory instances are ``u_ch0``, ``u_ch1`` and ``u_hb``
(``bfd_sram_sp_256x128``) and ``u_dec0``, ``u_dec1``, ``u_his0`` and
``u_his1`` (``bfd_sram_1r1w_128x64``), all in ``bfd_top``. ``u_dec0`` and
``u_his0`` hold bits 0 to 63 of each block column, ``u_dec1`` and
``u_his1`` bits 64 to 127, at address j. Memory read data is registered once
before use.

6 Clocks and Clock Gating
=========================

The core clock enters at the south edge. Three branch clock gates next to
the root stop the ingress, decode and handoff trees when they have no work.
Each enable is computed from registers on the ungated trunk, or from a
register of the branch itself, and is forced to 1 while the core reset is
asserted.

The table below gives each branch and its enable.

=========== ========================================== ==========================================
Branch      Registers and macros                       Enable
=========== ========================================== ==========================================
ingress     loading syndrome, ingress ROM register,    a beat in the input register or in the
            ``u_ch0``, ``u_ch1``                       syndrome pipeline, a decode active, reset
decode      S, rotators, engines, popcount, Z, H       a decode active or starting, a copy
            pipeline, ``u_dec*``, ``u_his*``           reading the working memory, reset
handoff     ``u_hb``, copy write register, skid        a copy or drain active (own register), a
            buffer, output registers                   copy starting, reset
=========== ========================================== ==========================================

The hard-read input register is on the trunk behind a leaf gate whose
enable is the ``hr_ready`` register, and the beat count follows a beat one
cycle late from the beat registers, so ``hr_valid`` reaches no clock gate.
The handoff unit keeps ``host_ready`` and ``fb_ready`` off gate enables in
the same way (section 4.5). A gate's output clock leads the mean arrival
that the port budgets count from by the insertion delay below the gate, so
an enable taken from a port would leave that path less time than its
budget allows.

The sequencer, trend estimator, counters, ingress control and the crossings
stay on the ungated trunk. Synthesis adds leaf gates on register enables,
and a register whose synchronous reset overrides its enable is gated on the
enable or the reset, so that only registers without an enable (the
synchronizers, the reset stages and registers that load every cycle) clock
in idle. The fabric clock drives only the AHB slave and its registers, with
leaf gates. Every clock gate takes ``scan_en`` on its test enable.

6.1 Clock Tree
--------------

The tree takes its balance from its structure, not from delay chains. The
table below gives its levels from the pin to the registers.

=================== ==========================================================
Level               Structure
=================== ==========================================================
Root                ``clk`` and ``hclk`` on a stretch of the south edge that no
                    macro covers, nearest the middle of the core. The three
                    branch gates (ICGx4) and a root buffer for the ungated
                    registers stand beside ``clk``, and a root buffer beside
                    ``hclk``, each within 20 um of its pin.
Trunk               A tree from each root cell, built by the tree builder on
                    the port nets and the branch gates' outputs only, with
                    BUFx12 and the clock wire on M5.
Leaf gates          Each leaf gate that synthesis gives an enable is split
                    into copies of at most 24 registers within 30 um (width
                    plus height), each beside its registers and sized by its
                    load (ICGx2 up to 8, ICGx3 up to 16, ICGx4 up to 24). A
                    copy drives its registers with no tree below it. The
                    builder places it on a leaf like a register. On a leaf
                    that also drives registers it then hangs one tree buffer
                    higher, since a gate and a leaf buffer take about the
                    same time, and on a leaf of copies alone it stays.
Memories            Each memory clock pin has a buffer of its own beside the
                    pin, hung two tree buffers above the nearest leaf of its
                    branch. The buffer adds one level below the leaf, and the
                    memories need about 50 ps of hold on their inputs, so the
                    clock reaches them a little ahead of the leaf's registers.
Balance             The branches' mean arrivals at SS are brought within
                    10 ps of the latest by buffers ahead of the earlier
                    branches' gates or root buffer, and the port registers
                    are then held near the mean (section 12.2).
=================== ==========================================================

The copies of a leaf gate share its enable and clock, and the test enable
of each copy joins the ``scan_en`` leaf of its nearest register. In shift
mode every gate is open through its test enable, so the tree is the same in
both modes.

The table below gives the targets of the tree at SS in the views' arrival
file, with the figures of release 1.1 (r19) and release 1.2 (r21).

=========================================== ======== =========== ===========
Item                                        Target   r19         r21
=========================================== ======== =========== ===========
Mean ``clk`` arrival at the registers       320 ps   462.2 ps    282.7 ps
Hold buffers in the final database          3,500    6,179       2,502
Port registers from the mean arrival        44.45 ps 36.6 ps     31.5 ps
Clock slew at the registers (TT)            60 ps    25.1 ps     58.7 ps
=========================================== ======== =========== ===========

7 Resets and Crossings
======================

7.1 Core reset
--------------

``rst_n`` is asynchronous and active low. It clears the two flops of the
core reset synchronizer asynchronously. Their output passes through two
plain flops before it reaches any synchronous reset, port gating or clock
gate enable, so every other core register sees a clean synchronous reset
(``core_reset``). A copy of the second plain flop drives only the gating of
``hr_ready``, which keeps the reset's fan-out off that port path. ``core_reset`` is 1 from the second rising ``clk`` edge
after ``rst_n`` falls (the third when ``rst_n`` falls close to an edge), so
the registers take the reset at the next edge. It is 0 again from the fourth
or fifth rising edge after ``rst_n`` rises. While ``scan_mode`` is 1 the synchronizer output is
held inactive.

A core reset clears every core register except held crossing data and
memory contents. Codewords in flight are lost, and a transfer in progress on
an output port ends without its remaining beats. The counters and the
sequence number return to 0 and the core's configuration becomes invalid.
``hr_ready`` is 0 while ``core_reset`` is 1 and becomes 1 in the cycle after
it falls. The fabric side and every AHB access continue unchanged.

7.2 Fabric reset
----------------

``ahb_hresetn`` is active low and is used as it arrives, as a synchronous
reset of every fabric register except the held configuration copy and the
synchronizers, because AHB releases it on an ``hclk`` edge and a
synchronizer would lose the first transfer after release. It must be
asserted and released on an ``hclk`` edge. A chip whose reset logic asserts
it asynchronously, as AMBA AHB allows, synchronizes the assertion for this
macro. The slave
accepts an address phase in the first cycle after it rises. A fabric reset
returns every AHB register to its default and then sends the default
configuration to the core. Decodes continue. A codeword that starts before
that transfer completes uses the previous configuration.

7.3 Configuration transfer
--------------------------

Configuration moves to the core by a four-phase request and acknowledge
with the data held stable. The fabric side holds a copy of the
configuration registers, loaded only when its request and the synchronized
acknowledge are both 0. From Release 1.3 the copy carries the iteration
limit L in bits 24:20 of TREND in place of MAX_ITER (section 3.8). It raises the request when a configuration register
has been written since the last transfer, or when the synchronized core
status says that the core holds no valid configuration. The core captures
the held data into its staged configuration when the synchronized request
is 1 and its acknowledge is 0, marks its configuration valid and raises the
acknowledge. The fabric side lowers the request when it sees the
acknowledge, and the core lowers the acknowledge when it sees the request
low. The staged configuration becomes active at the next decode start, and a
decode starts only when the core holds a valid configuration.

A core reset clears the acknowledge and the valid flag. The fabric side then
sees no valid configuration and sends the whole configuration again, and if
a request is already up the core captures it again after the reset. A fabric
reset lowers the request, and the core lowers its acknowledge in turn. The
held data registers are not reset.

7.4 Counter snapshot
--------------------

A write of 1 to CONTROL.SNAPSHOT requests a snapshot. The fabric side raises
its request when no snapshot handshake is in progress. The core copies its
counters into held snapshot registers when the synchronized request is 1
and its acknowledge is 0, and raises the acknowledge. The fabric side copies
the held registers into the readable snapshot registers in the cycle in which
it sees the acknowledge, sets SNAPSHOT_VALID and lowers the request. The
held registers change only when the acknowledge is 0, so the fabric copies
stable data. A core reset during a request clears the acknowledge, so the
request stays open and the core captures its counters after the reset. A
snapshot is therefore never reported complete with counters captured before
the request.

7.5 Minimum reset lengths
-------------------------

Both clocks run during a reset. ``hclk`` may stop between AHB transfers
outside a reset. Decodes and both output ports continue, and a
configuration or snapshot transfer in progress completes once ``hclk`` runs
again. ``rst_n`` must stay low for at least 8
``clk`` cycles and at least 4 ``hclk`` cycles. ``ahb_hresetn`` must stay low
for at least 4 ``hclk`` cycles and at least 8 ``clk`` cycles. These lengths
cover the reset synchronizer, the gate latch cycle and the flushing of every
synchronizer on the other side, and at least one full core reset is seen by
every handshake. The two resets can be asserted in any order and overlap in
any way.

7.6 Crossings
-------------

The table below lists the signals that cross between the clocks.

===================== ============ ============ ================================
Signal                From         To           Scheme
===================== ============ ============ ================================
configuration request fabric       core         two-flop synchronizer
configuration ack     core         fabric       two-flop synchronizer
configuration data    fabric       core         held, qualified by the request
snapshot request      fabric       core         two-flop synchronizer
snapshot ack          core         fabric       two-flop synchronizer
snapshot data         core         fabric       held, qualified by the ack
configuration valid   core         fabric       two-flop synchronizer
core idle             core         fabric       two-flop synchronizer
``rst_n``             outside      core         reset synchronizer
===================== ============ ============ ================================

8 Test
======

Every flop is on a scan chain except the two asynchronous-clear flops of the
core reset synchronizer, which have no scan equivalent on this kit. Chains
never mix clocks. Every chain ends on a flop with a synchronous reset and
never on a synchronizer's first stage, so each ``scan_out`` is known after
reset in functional mode. The first flop of a chain takes a port and the
last drives one, so their clock arrivals count among the port registers':
once the tree is built, a chain whose last flop lies more than 10 ps from
the mean arrival at any corner ends instead on a reset flop of the chain
within 10 ps, the one nearest its ``scan_out`` pin, and a chain whose first
flop lies that far starts instead on the flop within 10 ps nearest its
``scan_in`` pin among those of the branches that hold port registers. Where
no flop lies within 10 ps, the one nearest the mean is taken. The tree
stage then orders each chain's other flops by clock net, so that most
neighbours on a chain share a leaf: from the first flop the chain visits
the clock net whose flops' centre lies nearest, those flops nearest first,
and so on to the last flop. A hop between two leaves is a hold path with
their skew, and the stitch, made before the tree, cannot see leaves. There are eight chains: ``scan_in[6:0]`` and
``scan_out[6:0]`` on ``core_clk``, and ``scan_in[7]`` and ``scan_out[7]``
on ``ahb_clk``. The scan ports stand in the RTL with ``scan_out`` tied low,
and the flow replaces and stitches the flops. Shift mode is ``scan_en`` and
``scan_mode`` at 1 with both clocks at 10 ns.

``scan_en`` reaches about 6,000 SE pins through a buffer tree that the flow
builds at placement: leaves of at most 24 pins within 30 um, each with a
BUFx4 at its centre, groups of eight under a BUFx8, and repeaters on wires
longer than 80 um. The branch clock gates stand at the clock pin, and the
tree stage gives their test enables a buffer of their own beside them.
Every net of the tree must stay more than 10% below the slew limit of
320 ps at SS, as every other net must (section 12.1).

9 Registers
===========

The register map, reset values and access rules are given in the interface
description. The default threshold table and trend parameters are below.

====================== ========= ===========================================
Parameter              Default   Register value
====================== ========= ===========================================
T(1)                   4         THRESHOLD_LO = 0x1B6D_B6DC
T(2) to T(10)          3
T(11) to T(20)         3         THRESHOLD_HI = 0x1B6D_B6DB
STALL_SHIFT            2         TREND = 0x0000_3232
STALL_LIMIT            3
HEAVY_SHIFT            2
HEAVY_ITER             3
MAX_ITER               0         L = 20 (from Release 1.3)
====================== ========= ===========================================

A threshold of 4 in iteration 1 keeps a correct bit with three unsatisfied
checks from flipping while every decision still equals its channel bit.
HEAVY_ITER of L or above disables the heavy rule (above 19 with the
default limit), and a threshold of 6 or 7 never flips a bit.

10 Floorplan
============

10.1 Outline
------------

The core is a rectangle whose width is 1.25 times its height. Its area is
set for a starting utilization of 46%, which is kept low to leave tracks for
the rotator wiring.

    A_core = (A_cells + A_macros) / 0.46
    H = sqrt(A_core / 1.25), W = 1.25 H

A_cells is the cell area of the synthesized netlist. The seven macros give
A_macros = 3 x 16.72 x 84 + 4 x 8.36 x 33.6 = 4,213 + 1,124 = 5,337 um2.
The flat synthesis of section 11, with the reset registers gated (section
6) and the sorted netlist, gives A_cells = 5,672.8 um2, so A_core is
23,934 um2. H rounds up to a whole row and W to a whole site, and a margin
of 1.08 um on each side gives the die. The table below gives the outline of
record, from the floorplan of r16, the closing run (r13: A_cells 5,713
um2, die 175.662 x 140.940 um, 24,758 um2; r12: A_cells 5,910 um2, die
177.012 x 142.020 um, 25,139 um2).

============ ===================== ==================
Item         Size (um)             Area (um2)
============ ===================== ==================
Core         173.178 x 138.510     23,987
Die          175.338 x 140.670     24,665
============ ===================== ==================

The die stays within the goal of 29,000 um2, which was set at RTL freeze
from the hierarchical netlist (7,586 um2 of cells, die 189.8 x 152.3 um).
Placement adds buffers, taps and hold cells, so the placed utilization ends
above 46%.

10.2 Regions
------------

Data flows from west to east. The datapath is bit-sliced with lane l at a
fixed height (lane 0 at the south), so the rotator wires run vertically.

The table below gives the regions.

================ ================================================================
Region           Contents
================ ================================================================
West             ``u_ch0`` flush with the west edge (MY, pins east) faces ``u_ch1``
                 (R0, pins west) across an ingress channel of at least 20 um,
                 which holds the input register, the write fan-out and the read
                 multiplexer
West, outer      initial-syndrome rotators and loading syndrome, above and below
                 the banks next to the ingress channel
Centre band      working syndrome, the 8 rotators of the decode loop, flip
                 engines and popcount, macro-free at the middle of the lane
                 stack (section 10.3)
Band corners     ``u_dec1`` and ``u_his1`` flush with the north edge (bits 64 to
                 127) and ``u_dec0`` and ``u_his0`` flush with the south edge
                 (bits 0 to 63), in the north-east and south-east corners of the
                 band, each pair facing across a channel of at least 16 um that
                 holds its read and write registers
East             ``u_hb`` flush with the east edge (R0, pins west), with the
                 output registers and skid buffer in front
South            AHB slave and registers, clock root and the three branch gates
                 near ``clk``
================ ================================================================

A channel between two macros, or between a macro and the core edge, is
either closed or at least 14 um wide, because a shorter row gets no tap cell.
The macros obstruct M1 to M4 and have their pins on M4. The ``hr_`` wires
over ``u_ch0`` and the output wires over ``u_hb`` therefore run east-west on
M6, the only horizontal layer between M5 and M7.

10.3 Band width
---------------

Level k of a rotator (k = 0 to 6) shifts by 2^k lanes. With the lanes stacked
in order, 2^k of its wires cross the middle of the stack directly and 2^k
wrap around, so a 128-bit rotator of 7 levels has 2 x (1 + 2 + ... + 64) =
254 wires crossing there. The 8 rotators of the decode loop (4 forward, 4
return) need 2,032 vertical tracks at that line.

The table below gives the vertical track density of the kit.

===== ========== ==============
Layer Pitch (nm) Tracks per um
===== ========== ==============
M3    36         27.8
M5    48         20.8
M7    64         15.6
Total            64.2
===== ========== ==============

At full use the 2,032 tracks would fill 31.7 um. The band also carries the
pin access of its cells on M3, the vertical wiring of the engines and the
popcount, the threshold and kill fan-out and any straps on M5 to M7, so the
rotators are given well under half of its tracks. The band is at least 75 um
wide at the middle of the lane stack and holds no macro there. That gives
4,818 tracks, of which the rotators take 42%. The 4 initial-syndrome
rotators would add 1,016 tracks and stay in the west group.

Across the outline of section 10.1, the west group takes
16.72 + 20 + 16.72 = 53.4 um, the band 75 um and ``u_hb`` 16.7 um, which
leaves 18.8 um of the 164 um width for the output registers. A working-memory
pair is 8.36 + 16 + 8.36 = 32.7 um wide, so the pairs lie within the east
end of the band at its north and south edges, and the macro-free middle of
the band is 131 - 2 x 33.6 = 63.8 um high there. Beside the band the pairs
would need a width of 178 um. The width from section 10.1 reaches the
145.2 um of west group, band and ``u_hb`` only while the synthesized cell
area is at least 2,420 um2.

10.4 Pins
---------

Pins are placed by query. The table below gives the edges.

================== ======================================================= =====
Edge               Ports                                                   Pins
================== ======================================================= =====
West               ``hr_``, ``hr_data`` in bit order with bit 0 at the     131
                   south
East, north half   ``host_``, data in bit order with valid and ready       163
                   between bits 79 and 80, then last and status
East, south half   ``fb_``, in the same order                              163
South              ``ahb_`` (86), ``clk``, ``hclk``, ``rst_n``,            108
                   ``ahb_hresetn``, ``scan_en``, ``scan_mode``,
                   ``scan_in``, ``scan_out``
================== ======================================================= =====

West and east pins use M4 or M6, and M6 alone in front of ``u_ch0`` and
``u_hb``. Each ready input reaches every output register of its stream, so
it sits in the middle of the stream's pins, and each output register is
placed beside its pin.

South pins use M5 at a pitch of 0.288 um and keep clear of the south
working-memory pair. The floorplan places them by query of the macros on
the edge, as the table below gives.

=================== ==========================================================
Pins                Place on the south edge
=================== ==========================================================
``clk``, ``hclk``   the free stretch nearest the middle of the core, at least
                    12 um from any macro on the edge, with ``scan_mode``,
                    ``rst_n``, ``ahb_hresetn`` and ``scan_en`` beside them
``ahb_``            in one group west of the clocks, toward the AHB slave,
                    between ``scan_in[7]`` and ``scan_out[7]``
``scan_in[k]``,     under the strip of the core that the stitch gives chain k
``scan_out[k]``     (k = 0 to 6, equal widths of the core), a quarter and
                    three quarters of the way across it, where the chain
                    starts and ends, or on the nearest free track
=================== ==========================================================

10.5 Routing layers and power grid
----------------------------------

Signals and clocks route on M2 to M7. The grid has followpins on M1 and M2
and a mesh on M8 and M9 over the whole macro, whose M9 straps are the
``VDD`` and ``VSS`` pins. Over each memory, straps on M5 to M7 connect its M4
supply pins to the mesh. Elsewhere M5 to M7 carry straps only where static
IR drop needs them, because they take vertical tracks over the syndrome
core.

11 Lane Count
=============

LANES must divide the circulant and lie in the accepted range of 64 to 128,
so it is 64 or 128. The rotators, both syndromes and the popcount are set by
the circulant and do not change with it. Halving the lanes halves the flip
engines and their per-lane registers, which moves the cell count by about 6
to 11%, and doubles the slots per iteration.

The first synthesis is run at both values, and each netlist is placed once.
LANES takes the value whose placed cell count lies nearest the estimate of
48,000 cells. A change of LANES regenerates the vectors.

Both values were synthesized and placed once with the same flow. The table
below gives the standard-cell counts, without the seven macros. Placed
counts include the buffers of placement and exclude the tap cells, which
are given separately.

===== ================= ============ ========= ========================
LANES Synthesized cells Placed cells Tap cells Synthesized area (um2)
===== ================= ============ ========= ========================
128   64,273            59,815       4,019     7,397
64    59,628            54,997       3,948     6,814
===== ================= ============ ========= ========================

LANES is 64, whose counts lie nearer 48,000 at both stages. An iteration
then takes 144 slots, and the throughput goal becomes 216 x 2 + 14 = 446
cycles per codeword. The RTL default, the model's vectors and the testbench
are at 64 lanes.

The counts above come from hierarchical synthesis, which kept every
constant module input (one tie cell each) and every unloaded module output,
such as the unused half of each return rotator at 64 lanes. Synthesis now
flattens the design before mapping, so constants and unused logic are
removed across unit boundaries, and maps each unit as one module so that
its gates keep the unit's path. The table below gives the synthesized
standard cells by unit for the same RTL (release candidate of r12), from
``scripts/unit_cells.tcl``. Cells that optimization creates anew take the
unit of the cells that they connect to. Areas are in um2. The last two
columns are r13's netlist, in which the registers whose synchronous reset
overrides their enable are gated too (section 6), which removes their
enable multiplexers.

================= ============ =========== ========== ========== =========== ===========
Unit              Hier. cells  Hier. area  Flat cells Flat area  Gated cells Gated area
================= ============ =========== ========== ========== =========== ===========
``u_syndrome``    24,586       2,773       21,459     2,148      21,444      2,147
``u_ingress``     20,358       2,424       16,537     2,019      16,431      1,967
``u_popcount``    5,614        619         1,312      171        1,312       171
``u_engines``     5,434        606         3,084      397        2,920       383
``u_counters``    2,722        351         2,626      339        2,121       292
``u_handoff``     2,473        324         2,624      333        2,581       331
``u_ahb_regs``    2,119        275         2,314      284        1,527       220
``u_sequencer``   754          95          1,155      140        1,070       129
``u_trend``       615          66          593        66         535         60
others            27           3           170        14         162         13
Total             64,702       7,537       51,874     5,910      50,103      5,713
================= ============ =========== ========== ========== =========== ===========

The design at LANES 64 thus synthesizes to about 50,000 standard cells,
not the 48,000 of the first estimate. That estimate is replaced by this
figure, and neither padding nor removal of function is used to meet it.

12 Timing Budgets
=================

12.1 Core cycle
---------------

The budgets hold at SS (0.63 V, 100 C) with 5% OCV and are estimates until
the first placement. The table below derives the time left for logic and
wire in one core cycle.

====================================== =====
Item                                   ps
====================================== =====
Period                                 889
Setup uncertainty                      -27
Scan-flop clock-to-output and setup    -95
Derate (5% of about 800 ps)            -40
Clock skew                             -30
Logic and wire                         697
====================================== =====

The table below gives the estimate of each internal path against the 700 ps.

============ ====================================================== =============
Path         Contents                                               Estimate (ps)
============ ====================================================== =============
Stage A, C   7 mux levels and up to 260 um of vertical wire on the  450 to 650
             worst bit
Stage B      threshold compare and history, threshold registered    250
             per lane group
Stage D      XOR and 512-input zero tree                            250
Kill         fan-out from its flop                                  120
Macro read   218 ps access, 10% derate of the typical-only view,    330
             wire and register setup
============ ====================================================== =============

If stage A or C exceeds its budget at placement, its registers move inside
the rotators (for example four levels in stage A and three in stage B). The
number of register stages stays the same, so the loop keeps its four cycles.

No pin may come within 10% of the cells' slew limit of 320 ps at SS, so the
mode SDCs limit every pin to 288 ps, and the flow repairs to that limit.

12.2 Ports
----------

Port budgets count from the mean clock arrival at the registers. Every port
is driven by ``BUFx4_ASAP7_75t_L`` and loaded with 10 fF. The time left inside
the macro is the period less the budget outside and the 27 ps uncertainty.
The first register's setup or clock-to-output, the derate and the register's
offset from the mean arrival come out of it.

The table below gives the port budgets.

=========== ===== ============ ============ ============ =============
Ports       Mode  Outside (ps) Period less  Inside (ps)  Estimate (ps)
                               outside (ps)
=========== ===== ============ ============ ============ =============
``hr_*``    func  355          534          507          150
``host_*``  func  400          489          462          100 out, 250 in
``fb_*``    func  485          404          377          100 out, 250 in
``ahb_*``   func  2,000        2,000        1,973
all         shift 4,000        6,000        5,973
=========== ===== ============ ============ ============ =============

Each stream output is an output register beside its pin (section 4.5), so
its estimate is the register's clock-to-output, the port buffer and a few
micrometres of wire. The ready inputs fan out to the 161 output registers
of their port and to the valid and count registers. Every port group must
keep 5% of the period (44 ps) of setup slack at SS, counted from the mean
arrival, so that the chip top's registers and wires can differ from the
budget's assumptions by that much.

At every corner the clock of each register on a port path must arrive within
5% of the period (44 ps) or 30 ps of the mean arrival. This limits how far
the branch gates may move their insertion delay. The registers on port
paths, 467 on ``core_clk``, are mostly the 128 hard-read data registers and
the output registers of both streams, with the ingress registers behind
``hr_valid`` and ``hr_last``, the scan chains' first and last flops and the
core reset's ``reset_port``, which reaches outputs through logic. They lie on the ungated root and in the ingress and handoff branches, and
spread wider than the window if nothing is done: the root's registers by
the clock pin come early and the stream outputs at the east pins late. Once
the branches are balanced, the tree stage therefore moves chain starts as
section 8 gives, delays the decode branch, the one without port registers,
by a buffer ahead of its gate while the latest port register lies more than
30 ps after the mean on the stage's estimate (which moves the mean later),
and puts a buffer ahead of the clock pins of any port register more than
40 ps before it.

12.3 Hold
---------

Hold is checked at FF with 8 ps of uncertainty, and the minimum delay of
every port is 0. The memories need about 50 ps of hold on their inputs, and
the branch gates and the macros' clock pins shift insertion delay, so hold
buffers are expected on the macro inputs.

13 Power
========

13.1 Idle power
---------------

With both clocks running and no codeword in flight, the standard-cell power
is at most 15% of the standard-cell power of the sustained workload. The
limit comes from the controller's low-power state budget. Leaf gates alone
leave the trunk and the clock tree toggling, so the three branch gates of
section 6 carry the target. In idle only the trunk clock, the sequencer,
trend estimator, counters, ingress control, crossings and the fabric side
stay clocked. The ratio is measured by the project's own script on the final
netlist with extracted parasitics (section 14.4).

13.2 Static IR drop
-------------------

Static IR drop is at most 3% of the supply on each rail, at the standard-cell
power of the workload plus the memory powers below. The limit is the macro's
own share, and the controller's grid adds its drop to it.

The table below gives the memory powers used.

====================== ============================== ========== ==========
Macro                  Instances                      Each (mW)  Total (mW)
====================== ============================== ========== ==========
``fakeram_256x128``    ``u_ch0``, ``u_ch1``, ``u_hb``  5          15
``fakeregfile_128x64`` ``u_dec0``, ``u_dec1``,          3          12
                       ``u_his0``, ``u_his1``
Total                                                             27
====================== ============================== ========== ==========

These are fixed figures, because the memories are abstract views with a
typical-only Liberty. Power and IR figures that rest on them are estimates.

13.3 Power grid
---------------

The grid is fed at its M9 straps, which are the ``VDD`` and ``VSS`` pins.
Current flows down the M8 straps and through a via stack at each crossing of
an M8 strap with an M5 strap, then along the M5 straps to the standard-cell
followpins or to the M4 supply pins of the memories. On every strap layer the
two nets alternate at half the pitch.

The table below gives the grid. The track share is that of the signal tracks
of the layer that the supply shapes block or interrupt.

===== ============================== ========== ========== ===========
Layer Shapes                         Width (um) Pitch (um) Track share
===== ============================== ========== ========== ===========
M1    followpins                     0.018      0.54       none
M2    followpins                     0.018      0.54       none
M5    straps over the core           0.12       10.8       3.6%
M5    straps over a bank             0.12       4.32       8.9%
M5    straps over a working memory   0.12       2.16       18%
M6    pads of the stacks to M8       0.12 x 0.5 crossings  11%
M7    pads of the stacks to M8       0.12 x 0.5 crossings  4%
M8    mesh                           1.6        10.8       none
M9    mesh and pins                  1.6        10.8       none
===== ============================== ========== ========== ===========

Each stack from M5 to M8 has five rows of one cut on each of V5, V6 and V7,
at a pitch of 0.114 um. Five rows keep its M6 pad below the 640 nm width
limit of M6, and the pitch meets the 45 nm cut spacing of V6 and V7. The M6
share counts the tracks that pass through a pad at each M5 strap, and the M7
share (20% over a working memory) the tracks that meet a pad every 5.4 um.
The stacks from the followpins to the M5 straps take about 1.3% of M3.

The table below gives the resistance of each element, from the sheet and cut
resistances that sign-off uses (M1 1.268, M2 0.832, M5 0.463, M8 and M9
0.401 ohm per square; V5 11.8, V6 and V7 8.2, V8 6.3 ohm per cut).

================================= ============
Element                           Resistance
================================= ============
Followpin pair on M1 and M2       27.9 ohm/um
M5 strap                          3.86 ohm/um
M8 or M9 strap                    0.25 ohm/um
Stack from M5 to M8               5.6 ohm
Array from M8 to M9, 14 x 14 cuts 0.03 ohm
================================= ============

The table below gives the current that each load draws from each rail at
0.7 V during the workload. A memory's power is its Liberty power plus the
fixed power of section 13.2.

============================ ========== ============
Load                         Power (mW) Current (mA)
============================ ========== ============
Working memory, each         9.1        12.9
``u_ch0``, ``u_ch1``, each   8.1        11.5
``u_hb``                     6.8        9.7
Standard cells, all          17.7       25.3
============================ ========== ============

A working memory is 8.36 um wide and 33.6 um high, so four M5 straps and
three M8 straps of each net cross it. Its 12.9 mA then leaves through 12
stacks per rail at about 1.1 mA each, which drops 6 mV in their cuts. The M5
straps add about 4.5 mV where the current gathers into each stack, and M8
about 1 mV, for 12 mV. With M5 at 4.32 um and M8 at 21.6 um, two stacks per
rail served a working memory and the same path dropped 42 mV. A bank has 32
stacks per rail and drops about 4.4 mV.

The followpins carry most of the standard-cell drop. A rail of length L that
is fed at one end and draws j per um drops j x 27.9 ohm/um x L^2 / 2. At a
pitch of 10.8 um every point of a rail lies within 5.4 um of a strap of its
net, except where the rail ends at a memory's halo and is fed from one side
only. The worst such rail, 6.6 um long beside a bank, drops 10 mV, and the
whole path 12.7 mV.

The table below gives the expected static drop on the placed and routed
netlist with this grid.

===== ============ ============= ============================
Rail  Drop (mV)    Of supply     Worst at
===== ============ ============= ============================
VDD   12.7         1.8%          standard cells beside a bank
VSS   12.2         1.7%          working memory
===== ============ ============= ============================

The expected figures rest on r11's placement. On r12 the check read 19.7 mV
on each rail (2.81% and 2.82%), and the worst pins were no longer at a
memory but at the branch gates and the 21 balance buffers of the clock
tree, which sit together beside the clock pin at the south edge and switch
every cycle. Spreading them along the edge is the next step for this
margin.

13.4 Threshold voltage
----------------------

LVT is the base flavour. SLVT is used only on critical paths and is at most
28% of the standard cells of the final netlist, counted without tap, fill and
decap cells. The share is measured by the project's own script.

14 Verification
===============

14.1 Reference model
--------------------

The Python model in ``model/`` holds H and the shift-table generator, an
encoder by Gaussian elimination, and the decoder on the schedule of section
3. It applies the four-cycle rule in cycles at either lane count, the commit
and kill rule, the trend timing and the end of a decode, and it gives every
output transfer with its status word. Its own tests compare the four-cycle
rule and the end rule at both LANES values with a direct cycle-by-cycle
evaluation of sections 3.4 to 3.8.

14.2 Vectors
------------

The vectors in ``tests/cases/`` are generated from the model by a committed
script at the chosen LANES. The table below lists the sets.

=================== ==========================================================
Set                 Contents
=================== ==========================================================
error-free          codewords with a zero loading syndrome
iteration 1         codewords that converge inside iteration 1
three iterations    codewords that converge in exactly three iterations
hand-off            codewords that end stalled, heavy and at the limit
mixed               random error counts across every outcome
=================== ==========================================================

14.3 Testbench
--------------

The self-checking testbench is written from this specification and the
interface description by an author other than the RTL's. It reads the
vectors, drives both clocks, the hard-read stream and AHB, and checks every
output beat and status word against the model under random backpressure. It
has at most 12 runs, which together take less than 40 s.

The table below lists the planned runs.

================ ============================================================
Run              Contents
================ ============================================================
workload         a stream of three-iteration codewords with both ready inputs
                 at 1, printing ``FIGURE codeword_cycles`` and
                 ``FIGURE lanes``. It gives the activity for the power check
                 and the workload side of the idle ratio.
idle             one codeword through the decoder, then 2,000 core cycles
                 with both clocks running and no traffic, bounded by
                 ``FIGURE idle_start_ns`` and ``FIGURE idle_end_ns``. It gives
                 the activity of the idle side of the idle ratio.
back-to-back     error-free, iteration-1 and three-iteration codewords back to
                 back, with the assertion that the working memory's read port
                 has one user per cycle
outcomes         stalled, heavy and limit codewords between converged ones,
                 with programmed thresholds and trend parameters
burst end        the last codeword of a burst copied alone, and a fallback
                 copy pass before the next decode
misframe         ``hr_last`` early, late and missing, then good codewords
core reset       core reset alone in mid-load and mid-output at its minimum
                 length, with a hard-read beat offered in the first cycle after
fabric reset     fabric reset alone in mid-traffic, with an AHB write and
                 read-back in the first ``hclk`` cycle after release
reset sweep      each reset swept across every cycle of a configuration
                 transfer and of a snapshot
both resets      both resets together, in either order and overlapping, from a
                 random start state
registers        register map, ERROR responses, read after write and every case
                 of the interface description's table of requests that meet
flip latency     codewords that tell flip latencies of 3 to 6 cycles apart,
                 after the back-to-back codewords in the same simulation,
                 printing ``FIGURE flip_latency_cycles``
================ ============================================================

The flip-latency run measures the latency of section 3.4 at the ports. The
model decodes the same six codewords at flip latencies of 3, 4, 5 and 6
cycles, with stage D moved by the same amount, and writes one vector set per
latency (``flip_latency_3`` to ``flip_latency_6``). Their configuration hands
off every codeword at iteration 2, and the generator keeps only codewords
whose output beats differ at every two latencies. The testbench sends each
codeword once, compares its output with all four results and prints the
latency that every codeword matches. The run fails when no latency or more
than one matches. It shares a simulation with the back-to-back run because
the sign-off command allows no more than twelve runs.

14.4 Project scripts
--------------------

The project's own scripts cover what the sign-off command does not measure.
Each is seen to fail once on a bad input, and a script that cannot run fails.
A miss stands in ``signoff/pending`` under a key without a colon.

The table below lists them.

================ ============================================================
Script           Check
================ ============================================================
scan shift       a shift simulation through every chain of the final netlist,
                 both clocks at 10 ns, a pattern compared at each ``scan_out``
four-state       a short Icarus run from an unknown state, in which no control
                 output (``hr_ready``, ``host_valid``, ``host_last``,
                 ``fb_valid``, ``fb_last``, ``ahb_hreadyout``, ``ahb_hresp``)
                 is unknown after reset
idle ratio       standard-cell power of the idle window over that of the
                 workload, at most 15%, from two power runs of the sign-off
                 command on the final netlist (the idle run's window, and the
                 workload run)
SLVT share       SLVT cells of the final netlist, at most 28%
floorplan        utilization, keep-outs, band width, macro positions and
                 orientations, pin edges, clock pins clear of the macros on
                 their edge, root cells within 20 um of their clock pin,
                 scan chains and routing layers of the placed design and the
                 flow's settings (run in CI, and again with the tree stage's
                 root buffers among the own checks)
clock slew       the mode SDCs set one limit of 288 ps for every pin, clock
                 pins included, so the sign-off electrical check covers the
                 clock tree and no script of its own is needed
================ ============================================================

Flat timing across a hierarchy does not apply, because the macro is flat. The
four-cycle flip latency is held by the model and checked through every
compared beat.

14.5 Sign-off
-------------

The command ``signoff`` with ``signoff/bfd.toml`` makes the remaining checks.
The table below lists them by group.

========= ===================================================================
Group     Checks
========= ===================================================================
function  testbench on the RTL, gate simulation of the synthesized and final
          netlists from random starts, coverage, mutants
logic     size against the planned cells, equivalence of the final and
          synthesized netlists and of the final netlist and the RTL,
          structure, clock-domain crossings
timing    setup and hold in both modes at the slow and fast corners with
          extracted parasitics and 5% OCV, port budgets and port-register
          skew, slew, capacitance and fanout, the SDC against the limits,
          unconstrained paths, exceptions and their reasons
layout    placement and taps, macros, power grid, routing, antennas, power on
          the workload, static IR drop
decks     DRC and LVS
project   locked limits, goals (``codeword_cycles``), rebuilt views, run
          record
========= ===================================================================

CI runs ``signoff run --only lock,design,bench`` on every landing, with
mutants from the first landing whose testbench passes and coverage from RTL
freeze on. It also runs the flow through global placement, ``signoff run
--early`` on the placed database, and the floorplan script. ``make signoff``
rebuilds the macro from a clean checkout and runs the command and the
scripts. The macro is signed off when one such run gives SIGNOFF PASS and the
scripts pass.

15 Iteration-Limit ECO
======================

Release 1.3 is Release 1.2 with the iteration limit of section 3.8, made
as a functional ECO on Release 1.2's final database. Release 1.2's RTL,
testbench, vector sets and flow are unchanged, so ``make`` still builds its
database. The RTL, model and testbench changes are the patches in ``eco/``,
which ``make eco-source`` applies to copies under ``build/bfd_eco/source``.
The patched testbench reads the new vector sets from ``eco/cases``.

15.1 RTL change
---------------

The table below lists the registers that the change adds or alters.

=============================== ===== ======= ==========================================
Register                        Bits  Clock   Change
=============================== ===== ======= ==========================================
``u_ahb_regs.trend``            24:20 hclk    new field MAX_ITER, read back as written
``u_ahb_regs.held_trend``       24:20 hclk    new, holds L decoded from MAX_ITER
``u_counters.staged_config``    78:74 clk     new, L as captured from the held copy
``u_counters.active_config``    78:74 clk     new, L of the decode in progress
``u_trend.at_limit``            1     clk     new, the next iteration is the last
``u_sequencer.issuing``         1     clk     next state stops issue after iteration L
``u_trend.handoff``, outcome    3     clk     limit rule taken at iteration L
``u_trend.handoff_iteration``   5     clk     its clock gate's enable takes the rule
``u_syndrome`` kill registers   9     clk     kill of stage D takes the new hand-off flag
=============================== ===== ======= ==========================================

The fabric side decodes MAX_ITER into L before the held copy, so that the
core reads L from registers. The compare of the next iteration count with L
is registered in ``at_limit``, because the hand-off flag feeds the kill of
stage D in the same cycle (section 3.6) and has no room for a compare. The
sequencer compares its next iteration with L from registers, in the next
state of ``issuing``, as it compared it with 20 before. The
count and L settle at least one iteration before each decision, so the flag
is current whenever the rules read it, and an assertion in the RTL checks
that at every decision.

15.2 ECO stage
--------------

The ECO stage starts from Release 1.2's final database and changes only
what the patched RTL needs.

1. Both synthesized netlists are flattened, and every register input, clock
   gate enable, macro input and output port is evaluated on 4,096 random
   patterns of the registers, ports and macro outputs that feed it, which
   are known by name in both. An endpoint whose value, or whose set of
   inputs, differs is changed. A register without a match is new.
2. Each changed endpoint takes its new cone from the patched netlist. A net
   of the cone whose value and inputs match a net of Release 1.2's netlist,
   driven there by a cell of the same name and function that the final
   database still holds, is taken from the database, so only the changed
   part of each cone is copied.
3. The copied cells and the new flops are placed in free sites next to the
   pins that they connect, with every cell of Release 1.2 locked. Cells
   whose outputs no longer drive anything are removed.
4. Each new flop is the scan twin of its synthesized flop. It takes the
   leaf net of a register that shares its clock gate in the patched
   netlist, among leaves whose register clock pins read at most 50 ps of
   slew at TT on Release 1.2's extracted parasitics, and enters that
   register's scan chain just ahead of it.
5. Only the nets whose pins changed are routed again, and repair may size
   and buffer only the ECO's cells and the nets that they touch.

The final stage, GDS, views and checks then run as for Release 1.2 on the
ECO's folder. The sign-off configuration ``signoff/bfd_eco.toml`` includes
the same limits and holds the placement, pins, pin order, outline and the
M8 and M9 grid of Release 1.2 frozen.
