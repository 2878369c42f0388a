.. ===========================================================================
.. design_review.rst  Design review of the decoder macro plan
.. ===========================================================================

===========================
Tagus-BFD Design Review
===========================

1 Review
========

The architecture plan of the decoder macro was reviewed before design work
by working concrete cases through it: area and pins against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. Every finding has a failing case and was fixed in
the plan and the specification, except where a reason is given. Findings R1
to R10 come from the design review of the architecture plan, and R11 to R14
from a second reading of the plan. R15 comes from a review of a later change
to the output drain, which is described in section 3. R16 comes from a
review of the stream output registers (section 4.5). Numbers in
parentheses are sections of the specification.

2 Findings
==========

The table below lists the findings. The status names the run record that
holds the result of the covering test or run (r for flow runs, f for
testbench runs), and says what is still open.

==== ================================================ ======== ================================================ ====================================== =======
ID   Failing case                                     Severity Fix or reason for none                           Covered by                             Status
==== ================================================ ======== ================================================ ====================================== =======
R1   An error-free codeword starts with a zero        high     In iteration 1 a kill suppresses the flips and   Bench runs with error-free codewords   passed, f01
     syndrome, so Z kills every stage-D commit, and            the S update but keeps the write, and Z is       and codewords that converge in
     the working memory keeps the previous codeword's          loaded at every start from the loading syndrome  iteration 1, back to back, every host
     decisions, which then leave under the new status          (3.5).                                           beat checked
     word.
R2   From a random start the handoff gate is shut and high     Every branch and leaf enable of a reset register Gate simulation from random starts,    passed, gatesim (three random starts and all ones) and four-state on the final netlists r09 and r11; bench resets f01
     ``host_valid`` is 1. The trunk sees no work               is forced on during its domain's reset, and the  the four-state run, bench core resets
     during reset, the gate stays shut, and a beat             minimum reset length counts the gate latch cycle in mid-traffic
     that was never sent appears after reset.                  (6, 7.5).
R3   In a three-iteration stream the next codeword    high     Each branch enable includes every user of the    Workload run and burst-end run, with   passed, f01
     finishes loading about 76 cycles into the                 macros on that branch (6).                       the clock gates in the RTL
     decode, the ingress tree stops, and iterations 2
     and 3 read a channel bank without a clock.
R4   At 64 lanes a flip of column 10 (half 0) is      medium   The rule is stated in cycles, the model takes    Model tests at both LANES values       passed, model tests and f01
     first seen by half 0 of column 12, not of column          LANES as a parameter, and the vectors are made   against a cycle-by-cycle evaluation,
     14, so a model with the rule in columns                   for the chosen value (3.4).                      bench on vectors of the chosen LANES
     disagrees with the RTL on every vector.
R5   The master writes in its first cycle out of      high     ``ahb_hresetn`` is used as it arrives, and       Bench write and read-back in the first passed, f01
     reset while a synchronized fabric reset still             ``rst_n`` keeps its synchronizer (7.2).          ``hclk`` cycle after ``ahb_hresetn``
     holds the slave, so the address phase is lost                                                              rises, and a hard-read beat offered in
     and the write ends with OKAY.                                                                              the first cycle after the core reset
R6   After two configuration writes a core reset      high     The fabric sends the whole configuration again   Bench runs with each reset alone at    passed, f01
     returns the core to its defaults while AHB still          after either reset, held data is not reset, and  its minimum length in each cycle of a
     reads the programmed values, and a write in               each minimum reset length covers the other       configuration transfer and of a
     flight is dropped on the cleared acknowledge.             side's synchronize-and-capture latency (7.3,     snapshot, thresholds checked through
                                                               7.5).                                            decode results
R7   With the copy reading three cycles before the    medium   The copy reads only in the slots that iteration  Back-to-back runs with every host beat passed, f01
     write, its read of column 71 meets the read of            1 leaves free, four cycles before the write, and checked, and the bench's assertion of
     column 0 by iteration 2 on the working memory's           a host copy takes columns 0 to 67 (4.4).         one read-port user per cycle
     read port.
R8   With every macro across the width the band was   high     The initial-syndrome rotators move west, the     Floorplan check in CI, global-route    passed, floorplan r05, timing r06, no overflow at global route r07
     43 to 61 um. Twelve rotators need about 3,050             working memories move to the band's corners, and overflow and track use read before
     vertical tracks at the middle of the lane stack           the band stays macro-free and at least 75 um     detailed routing, placed timing of
     against about 2,900 there, and the worst rotator          wide. Stages A and C are budgeted for the long   stages A and C
     bit runs about 260 um.                                    wire (10.3, 12.1).
R9   The locked cells figure of 96,000 lets the size  medium   No change. The figure is a ceiling at twice the  Cell counts at first synthesis and     done, r02
     check pass 144,000 synthesized cells, against             estimate, because synthesis settings alone move  placement in the run records, LANES
     27,000 to 30,000 synthesized and 40,000 to                the count by half. The placed count is reported  decision in section 11
     45,000 placed cells counted at 128 lanes. 64              against the estimate of 48,000, and LANES is
     lanes saves only 6 to 11%.                                still set by the first synthesis (11).
R10  The ingress and the decoder read the shifts of   low      One shift table instance each.                   Initial-syndrome and decode checks of  passed, f01
     different columns in the same cycle.                                                                       every bench run
R11  A core reset in mid-load leaves a partial        high     A codeword is accepted only when ``hr_last``     Bench misframe run and the core-reset  passed, f01
     codeword, which would be decoded as a whole one           falls on beat 71, fragments are discarded and    runs
     if framing counted ``hr_last`` alone.                     counted, and a core reset returns the ingress to
                                                               beat 0 (4.1).
R12  The next decode could start before the last      high     A decode ends only when no issued slot remains   Model tests of the end rule, bench     passed, model tests and f01
     issued slots of the previous one passed stage D,          in stages I to D while Z or H holds (3.8). That  workload and back-to-back runs with
     so a slot that read S = 0 could flip a corrected          takes 225 of 230 cycles at 128 lanes and 441 of  every beat checked
     bit back into the new codeword.                           446 at 64.
R13  The core reset reached synchronous resets and    high     The synchronizer output passes two plain flops   Crossings check (reset scheme), timing passed, crossings on the final netlists r09 and r11; reset paths met in r11, whose only misses are on fb_ready and hr_data[60]; bench resets f01
     gate enables straight from its asynchronous               before any synchronous reset, port gating or     of those paths as ordinary register
     clear, so flops of one register could disagree            gate enable, and the minimum reset length        paths, bench resets at the minimum
     about a reset near a clock edge, and a gate               includes them (7.1, 7.5).                        length
     enable could change near an edge.
R14  A core reset could complete a counter snapshot   medium   Both register crossings use a four-phase request Bench runs with the core reset swept   passed, f01
     that was never taken, because a toggle pair               and acknowledge, which a one-sided reset cannot  across each cycle of a snapshot and of
     realigned to equal values.                                complete, and the fabric resends the             a configuration transfer
                                                               configuration when the core reports none (7.3,
                                                               7.4).
R15  In r11 the path from ``fb_ready`` to the enable  high     Two output entries and one skid entry replace    Bench runs, a unit testbench of the    passed in simulation and proof at e56683c (section 3); port timing at SS and the idle ratio open until the next final netlist
     of an inferred clock gate in the handoff unit             the output register and the skid buffer, with    handoff unit run beside the previous
     missed setup at SS by 5.3 ps. The gate takes its          every enable taken from registers. The hard-read unit, an induction proof on the entry
     clock about 170 ps ahead of the mean arrival              input register loads whenever its port is ready, count and the previous ingress run
     from which the port budget counts.                        so ``hr_valid`` reaches no gate enable (4.5, 6). beside the new one (section 3)
R16  None found. Each data, last and status output of low      No RTL change for the review. Each next-value    Equivalence test                       passed in simulation. First form of the change: Icarus seeds 1 and 2 at 60,000 cycles (the test), 3 and 4 at 1,000,000, and Verilator seeds 1 to 20 at 2,000,000 (122,925 codewords, 8,603 resets in mid-drain, 5,108 in mid-copy). Final form, in which the entries keep their clock gates, the registers hold the inverse of their ports and the ready selects between a staying and a leaving beat at the register: the test, and Icarus seeds 3 and 4 at 1,000,000 (6,054 codewords, 410 resets in mid-drain, 265 in mid-copy). No difference in any run. The test fails at cycle 14,307 on a copy whose host_read_next lacks the restart term.
     both streams became a register loaded with the            term matches the update of the register that it  test_handoff_equivalence.py, with the
     value that the entries, read pointer and valid            copies, reset and restart included, and the      new and the previous unit side by
     register give in the next cycle. Stalls with              output registers sit on the same gated clock, so side, each on its own latch gate and
     both output entries and the skid entry full,              the ports agree from the first reset edge on.    buffer model, every output compared in
     ready low in the cycle of the last beat, core             Ready now also reaches the data inputs of its    every cycle after the first reset
     resets in mid-drain, mid-copy and at the drain            port's output registers (4.5), so the input      (data where the previous value is
     start, and a fallback codeword directly after a           budgets of host_ready and fb_ready are measured  known), the stream rules of section
     host codeword and the reverse were traced cycle           on the final netlist (12.2).                     1.1 and every beat's data checked.
     by cycle and simulated, and no port differed                                                               Each seed runs 132 directed codewords
     from the previous unit in any cycle.                                                                       (48 stalls of 3 to 20 cycles from
                                                                                                                beats 0, 1, 2, 30 and the last two, 12
                                                                                                                ready drops at the last beat, 20
                                                                                                                resets of 1 to 3 cycles each followed
                                                                                                                by a codeword, 32 port swaps without a
                                                                                                                gap) and then random ones. Locked
                                                                                                                bench.
==== ================================================ ======== ================================================ ====================================== =======

3 Output Drain (R15)
====================

3.1 Change
----------

In e56683c the output register and the two-entry skid buffer of
``bfd_handoff`` were replaced by the drain of section 4.5 of the
specification: two output entries, one skid entry, a buffer read only while
the full entries and the read in flight number at most two, a 1-bit read
pointer and a valid register for each port, and last and status derived from
the selected entry and the valid register. In ``bfd_ingress`` the input
register ``beat_data`` now loads in every cycle in which the ``ready``
register is 1, and ``beat_count`` is a wire derived from ``write_column``
and the beat registers. The ports must behave exactly as before.

3.2 Analysis
------------

A beat enters the drain only by a read and leaves only by a transfer, so
the full output entries, the skid entry and the read in flight together
hold at most three beats, because a read is issued only when they hold at
most two. The skid entry fills only while both output entries are full and
is emptied before them, so a read never returns while the skid entry is
full. The assertion in the unit therefore guards a state that cannot be
reached, and the ``skid_full`` term of the skid load enable never matters.
Each port's read pointer and the write pointer differ by the number of full
entries, so the entry at the port is never written while its valid is 1,
and data, last and status stay constant through a stall.

With ready held at 1 the first beat reaches the port in the same cycle as
before, and the drain settles at one full output entry and one read in
flight. The table below traces a stall of one cycle (cycle k) from that
state. The stall costs exactly one cycle.

===== ===== ========= ========= ======= ==== ==================================
Cycle Ready out_count skid_full pending Read Port
===== ===== ========= ========= ======= ==== ==================================
k     0     1         0         1       yes  beat n held
k+1   1     2         0         1       no   beat n taken, returned read to skid
k+2   1     1         1         0       yes  beat n+1 taken
k+3   1     1         0         1       yes  beat n+2 taken, steady again
===== ===== ========= ========= ======= ==== ==================================

A longer stall from that state holds both output entries and the skid
entry full, and the port takes a beat in every cycle after ready returns.
A core reset clears the count, the skid flag, the read in flight, both
valid registers and all three pointers, so no beat that was held before the
reset can reach a port, and the next drain starts from entry 0.

``beat_data`` is read only in the cycle after a transfer. It drives the
bank write data, which is used only with the bank write enable
(``beat_valid``), and the register ``data_q`` of the initial syndrome, which
loads only with ``beat_valid``. A transfer needs ``ready`` at 1, so the
register always holds the transferred beat when it is read, and a load in a
cycle without a transfer is never seen. ``beat_count`` follows the same
recurrence as the register that it replaces, and has the same reset value.
Nothing changes at the ports.

3.3 Runs
--------

The table below lists the runs. The unit testbench drives ``bfd_handoff``
with ``bfd_sram_sp_256x128`` and a latch clock gate on the handoff enable,
as in ``bfd_top``, and it is kept outside the repository. It checks data,
last and status of every beat with valid at 1 against the codeword that was
written, that data, last and status hold while a beat is stalled, that
status and last are 0 while valid is 0, that both valid outputs are never 1
together, and that with ready held a codeword leaves in exactly as many
cycles as it has beats. The memory model returns unknown data after a cycle
without a read, so a beat taken from an entry that was not loaded fails the
data check. The ready input of the other port is random throughout.

============================== ============================================ ==========================================
Run                            Stimulus                                     Result
============================== ============================================ ==========================================
Sign-off bench, seed 1         all 12 runs, among them backpressure (180    16 of 16 passed, and the 11 runs that r11
                               codewords in 132,472 cycles, ready at 50%    also ran print the same messages and
                               and 10%, stalls of 1 to 4 and 40 to 300      figures down to the cycle
                               cycles, port swaps) and reset_core (17 core  (``codeword_cycles`` 379.31)
                               resets, 4 of them mid-output at host beats
                               27 and 59 and fallback beats 66 and 123)
Unit, seed 1                   16 codewords at full rate back to back and   pass, 1,369,824 cycles, 5,952 codewords,
                               with gaps, ports alternating; ready toggled  632,893 beats, 316 codewords timed at full
                               every cycle in both phases; one low run of   rate
                               1, 2, 3 or 12 cycles at every offset of a
                               16-cycle window and all 256 patterns of the
                               first 8 cycles, from beats 0, 1, 2, 3, 30
                               and each of the last four (5,508 codewords);
                               100 codewords with random ready, random
                               stalls and copy gaps; 300 core resets of 1
                               to 3 cycles at random points of a copy or
                               drain, each followed by a full-rate codeword
                               on a random port
Unit, seed 7, beside the       as above with 400 random codewords, every    pass, 1,499,689 cycles, 663,469 beats, no
previous unit                  output of both units compared in every cycle cycle differs
Induction proof in yosys       ``sat -tempinduct`` from the zero state,     the assertion, and no read in flight with
                               with ``core_reset`` free                     the skid entry full, both proven at depth 2
Ingress, beside the previous   20 phases of 1,000 to 3,000 cycles, random   pass, 42,329 cycles, 20,929 beats, 237
unit                           valid (20 to 100%), ``hr_last`` early, late  codewords accepted, 105 framing errors,
                               and missing, unknown ``hr_data`` and         every output equal (bank write data while
                               ``hr_last`` without valid in every second    written); 14,888 loads of beat_data
                               phase, 4 core resets                         without a transfer
============================== ============================================ ==========================================

Every state of the entry count, skid flag and read in flight that the
analysis allows was reached in the unit runs (for example 58,613 cycles
with both output entries and the skid entry full), and none of the others.

Each check was seen to fail on a broken copy of its unit, as the table below
shows.

===================================================== ==================================================
Broken copy                                           Result
===================================================== ==================================================
read limit raised to three held beats                 unit fails at cycle 3,215 (beat lost, wrong data
                                                      on beat 4), the unit's assertion fires, and the
                                                      induction finds a failing trace
status not gated with valid                           unit fails at cycle 6
valid taken from the count instead of the next count  unit fails at cycle 146 (valid with no codeword);
                                                      the comparison with the previous unit fails at
                                                      cycle 77
``beat_data`` loaded with ``beat_valid``              ingress comparison fails at cycle 6
===================================================== ==================================================

3.4 Result
----------

No fault was found. The ports of the new handoff unit behaved exactly as
those of the previous one in every cycle that was compared, and the bench
runs gave the same output as on r11. The port timing at SS and the idle
ratio remain open until the next final netlist.

The input register now takes the clock in every idle cycle, where before its
leaf gate was shut. On the r11 workload its 128 flops drew 58 uW with their
gate open about one cycle in five, and 0.36 uW in the idle window. Open in
every idle cycle, they can be expected to draw up to about 0.3 mW (the
workload figure scaled to every cycle), against 0.36 mW between the r11 idle
power (2.294 mW) and 15% of the workload power (2.658 mW). The idle window
also holds ``hr_data`` steady, while a source that changes ``hr_data``
without valid adds data toggles that the window does not show.

Section 6 of the specification still gives ``hr_valid`` and ``hr_ready`` as
the enable of the input register's leaf gate, and names a skid buffer and
output registers on the handoff branch. Both need to follow the change.
