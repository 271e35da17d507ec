CI from a clean checkout, commit 1cff205
=========================================

``.ci/run`` was run with an empty HOME on a fresh clone of commit 1cff205, pinned to 7 of the 15 cores while a
detailed route held the other eight. All six steps passed in 21 min 30 s.

==============================================  ========  ===========
step                                            result    done after
==============================================  ========  ===========
four-state run (scripts/xcheck.py)              pass      0.1 min
unit benches                                    pass      1.3 min
lock, design, bench, coverage, mutants          pass      4.8 min
flow through placement and the placed checks    pass      15.1 min
damaged copies (12 of 12 caught)                pass      17.0 min
signoff --early on the placed database          pass      21.5 min
==============================================  ========  ===========

Synthesis now takes under 3 minutes. It took 13, of which 595 s went to Yosys's opt_mem_priority on the translation
cache's valid bits, which it took for a memory with 3,072 write ports; they are now one vector. The four placed checks
and the floorplan check run side by side.

::

    75046 1.82E+04 cells
    Chip area for module '\handaxe_pce': 18243.037820
    export DIE_AREA = 0 0 176.364 220.32
    instances 77817 taps 4857 macros 9
    worst setup slack 155.7 ps, worst hold slack -12.0 ps (placement parasitics, ideal clocks)
    mutants: 29 of 30 and 19 of 20 caught; survivors 21 (OCC mux select) and 90 (flush restore term)

The chains are 15 on core_clk (793 to 795 flops), 8 on mc_clk (820) and 1 on cfg_clk (207). signoff --early passed
placement, constrained, exceptions and sdc (lock is not applicable in a checkout without the locked copies).
