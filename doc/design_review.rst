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
from a second reading of the plan. Numbers in parentheses are sections of
the specification.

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
==== ================================================ ======== ================================================ ====================================== =======
