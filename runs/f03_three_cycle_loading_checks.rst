.. ===========================================================================
.. f03_three_cycle_loading_checks.rst  Function checks after the loading split
.. ===========================================================================

f03 Function Checks after the Loading Split
===========================================

Run on 2026-12-25 on the RTL of commit a838192 (loading rotation over three
cycles) and the bench of 41b8120 (idle run added), each check with its own
``--out`` folder.

1 Results
---------

The table below gives each check of ``signoff run signoff/bfd.toml``.

============ ============================= =======================================================
Check        Netlist                       Result
============ ============================= =======================================================
design       RTL                           14 of 14 items pass
bench        RTL                           16 of 16 items pass with 12 runs, ``codeword_cycles``
                                           379.31 (unchanged by the extra loading cycle)
coverage     RTL                           99.87% of lines and 99.49% of branches (bar 90%)
mutants      RTL                           27 of 30 (bar 26) and 17 of 20 in control logic (bar 14)
gatesim      synthesized, and the global   every run passes on both; the final netlist was a
             route of r07 as a stand-in    stand-in, with the RTL of r07 (352 s)
crossings    global route of r07           passes with the four ``[[crossing]]`` entries
structure    global route of r07           passes with three ``[[allow]]`` entries for the AHB
                                           inputs that the interface ignores
size         synthesized                   passes, 64,766 synthesized cells
============ ============================= =======================================================

Gate simulation, crossings and structure ran on the globally routed
database of r07 because no final netlist existed yet. Its RTL differs from
the present one only inside the initial-syndrome unit, in one clock
domain. Each of these checks is repeated on a final netlist before its
pending row goes.

2 Mutant survivors
------------------

The six survivors are those of f01, at the same places (the add_valid
reset, now at its new line, the decode gate's test enable stuck at 1, the
working memory read enable term, ``copy_pass`` in ``alone_idle``, the
accept_settle reset condition and the read term of ``ch1_ce``). No new
test was written for them in this pass, so they stand as listed in f01.
