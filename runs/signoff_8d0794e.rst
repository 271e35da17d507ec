Clean sign-off run of e2e5680, with the ECO again at 8d0794e
============================================================

``make signoff NUM_CORES=14 FLOW_CPUS=0-13`` on a fresh clone of e2e5680 (region tags of $clog2(TRACKER_DEPTH) bits,
clock trunks three tracks wide), with build/ empty and the locked limits beside it. It started at 19:46, wrote the GDS
at 22:27 and finished its checks at 22:53 with SIGNOFF FAIL on one shift-mode hold path. The fix, a shift pass in the
ECO's repair (runs/eco_hold.rst, "Shift mode"), changes only flow/eco_hold.tcl, so the clone moved to 8d0794e and ran
the ECO again from its first session on the same routed database (``make do-eco``, ``make gds -o eco``, then the
checks of ``make signoff``). Every stage before the ECO is that of the clean run of e2e5680, and nothing they read
changed between the two commits.

Flow
----

==============================  ==========================  ==========================
stage                           figure                      time
==============================  ==========================  ==========================
synthesis                       74,467 cells                4 min
placement to global route       1,486 hold buffers after    21 min
                                the tree, 38 at global
                                route
detailed route                  30,599 violations after     1 h 05 min, 36.7 GB peak
                                pass 0, 0 at the end
ECO extraction and repair       19 clock pads, 106 cells    4 min
(8d0794e)                       added or resized (one in
                                the shift pass), 204 nets
                                touched
ECO route (8d0794e)             78,596 nets, 30,502         1 h 01 min, 35.7 GB peak
                                violations after pass 0,
                                0 at the end
second route (8d0794e)          0 markers on the ECO's      under 1 min
                                nets, nothing routed
extraction, pad trim            no pad swapped, worst pair  2 min
(8d0794e)                       20.0 ps
fill, final report, GDS         927,287 vias                4 min
==============================  ==========================  ==========================

Both detailed routes of the clean run of e2e5680 ended with no marker: the main route after 7 passes, the ECO route
(78,595 nets, 30,405 violations after pass 0) after 8 passes in 1 h 01 min. The ECO route at 8d0794e took 9 passes.
None of the three showed a Rect Only marker in any pass, where both routes of the rebuild of 9716d13
(runs/rebuild_9716d13.rst) ran 64 passes and ended with such markers on the cfg_clk trunk. The trunks run on
M5 at 120 nm for 79 to 114 um each; their horizontal runs, 30 to 34 um, went to M4 at the default width, since the
rule names only M5 and M6. The trunk segment at SS is 21.7 ps for core_clk, 30.5 ps for mc_clk and 14.4 ps for
cfg_clk (22.8, 30.8 and 15.1 ps in the run of e9ea3bb).

Before the route, the ECO planned SS setup at +62.5 ps and FF hold at +15.1 ps in func (+76.9 and +15.0 ps in the run
of e9ea3bb), and the shift pass left shift hold at +31.3 ps (SS) and +7.2 ps (FF).

The first sign-off
------------------

The checks of the clean run of e2e5680, on its own GDS (``signoff run`` from ``make signoff-run``, signoff 1.6d, 14
threads):

::

    FAIL  slack        59 of 60 items passed, 423 s
            fail hold/shift/FF: -0.003302 ns (at least 0), mc_in_reset_q$_DFF_P_/QN to
            u_cfg.u_sync_mc_in_reset.stage_q[0]$_SDFF_PN0_/D; 1 of 38177 endpoints miss, by 0.003302 ns in all
    PASS  rtl          6 of 6 items passed, 1176 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL handaxe_pce (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt,
    levels, faults

The rtl check, open in release 1.0, passed on the routed netlist. Every own check passed (9 of 9) and the GDS step
passed. A ``--release`` run on the same database, started beside the checks, reported the same slack failure and was
stopped once the cause was known. The other figures of that run: setup +63.9 ps (func, SS), func hold +1.3 ps (FF),
IR drop 1.66%, power 78.9 mW, 0 DRC markers beyond the stock blocks' rules.

The sign-off after the ECO again
--------------------------------

The checks of ``make signoff`` on the GDS of 8d0794e's ECO, side by side, with a ``--release`` run from the same
checkout beside them on 8 more threads:

::

    PASS  slack        60 of 60 items passed, 436 s
    PASS  rtl          6 of 6 items passed, 1305 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS handaxe_pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``--release`` run (8 threads, 2,068 s in its rtl check) gave the same verdict, with the lock check passing against
the locked limits beside the clone:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rtl          6 of 6 items passed, 2068 s
    SIGNOFF PASS handaxe_pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The block is still not signed off, since one own check fails (Clock trees, below).

==========================  ======================  ======================  ======================
figure                      run of e9ea3bb          e2e5680, first ECO      ECO again (8d0794e)
==========================  ======================  ======================  ======================
setup WNS (SS)              +77.7 ps                +63.9 ps                +62.8 ps
hold WNS (FF)               +4.0 ps                 -3.3 ps (shift)         +1.7 ps
rtl check                   open (4 pins)           pass                    pass
DRC, LVS, routing           pass                    pass                    pass
static IR, VDD and VSS      1.63%, 1.57%            1.66% (check)           1.66%, 1.59%
power on the workload       79.3 mW                 78.9 mW                 78.9 mW
wire length                 625,876 um              629,875 um              629,880 um
cell area                   13,166 um2              13,219 um2              13,219 um2
==========================  ======================  ======================  ======================

The worst hold is u_cfg.timing0[14] to u_cfg.refill_row[10] inside cfg_clk, +1.7 ps at FF in every mode, where the
capture register sits behind one of the ECO's pads. The shift path of the first sign-off is no longer among the worst
of the shift report. Setup is 15 ps below the run of e9ea3bb on u_cpl_queue.cpl_data[4], the path that the repair
session planned at +62.5 ps; the record check's bound is 2% of the period (22 ps), so it passed against
runs/signoff.csv, which still holds release 1.0's figures.

Clock trees
-----------

scripts/clock_skew.tcl on 6_final.odb with 6_final.spef:

==============================  ======================  ======================  ======================  ========
figure                          run of e9ea3bb          e2e5680, first ECO      ECO again (8d0794e)     target
==============================  ======================  ======================  ======================  ========
core_clk insertion, SS          339.7 ps                333.6 ps                335.4 ps                350
mc_clk insertion, SS            306.3 ps                304.2 ps                305.6 ps                350
cfg_clk insertion, SS           311.3 ps                324.6 ps                321.7 ps                350
core_clk skew, SS               71.0 ps                 64.5 ps                 66.7 ps                 80
mc_clk skew, SS                 53.0 ps                 50.9 ps                 51.7 ps                 80
cfg_clk to core_clk, SS         17.4 ps (mean 2.9)      18.0 ps (mean 3.0)      20.0 ps (mean 4.7)      20
==============================  ======================  ======================  ======================  ========

The cfg_clk match fails in the ECO again, just over its limit at one decimal. The pad trim, on the extracted route,
found three pairs above 17 ps, the worst u_cfg.refill_bank[0] against its core_clk partner at 20.0 ps, and could swap
none, because it only slows an ECO pad that drives the early register and these cfg_clk registers have none
(flow/eco_trim.tcl). The first ECO of the same routed database left 18.0 ps; the one buffer of the shift pass and
the route after it moved the pair by 2 ps. The miss stands in signoff/pending.

Own checks
----------

==================  ======  ==============================================================================
check               result  figures
==================  ======  ==============================================================================
scan-shift          pass    24 chains, longest 820 flops
clock-trace         pass    every flop and SRAM of core_clk and mc_clk behind its controller
clock-skew          fail    cfg_clk to core_clk 20.0 ps against 20 ps; insertion and skew met
final-checks        pass    SLVT 12.1%, utilization 54.7%, reserved tracks clear, nothing above M7
occ-pulse           pass    10 of 10 captures at SS and FF, narrowest low 523 ps (core_clk)
xcheck              pass    no control output unknown after reset on the RTL
xcheck-final        pass    no control output unknown after reset on 6_final.v
routed-picture      pass    runs/routed_8d0794e.png, drawn by scripts/layout_picture.py
handoff-checked     pass    views from this database; the damaged model fails at -35.9 ps
==================  ======  ==============================================================================

Not checked
-----------

This is not one clean run of 8d0794e. The stages before the ECO ran once, at e2e5680; their inputs are the same at
both commits, and the flow's main route repeated exactly at 14 threads in two earlier runs, but they were not run
again at 8d0794e. doc/integration.rst still gives release 1.0's latencies, port arrivals and view-check differences,
since this layout is not signed off. The --record run was not made, so runs/signoff.csv keeps release 1.0's figures.
The trunk rule's horizontal runs on M4 at the default width were not looked into further.
