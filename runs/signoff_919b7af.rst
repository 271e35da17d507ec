Clean sign-off run of f85ce57, with the ECO again at 919b7af
============================================================

``make signoff NUM_CORES=14 FLOW_CPUS=0-13`` on a fresh clone of f85ce57 (the ECO plans its clock pads to 13 ps, and
its trim may slow the tree buffer ahead of an early register), with build/ empty and the locked limits beside it. It
started at 01:55, wrote the GDS at 04:46 and finished its checks at 05:14 with SIGNOFF FAIL on one hold path at FF.
The fix (runs/eco_hold.rst, "Pad wires in the repair") changes only flow/eco_clock.tcl and the ECO's list of files to
remove, so the clone moved to 919b7af and ran the ECO again from its first session on the same routed database
(``make do-eco``, ``make gds -o eco``, then the checks of ``make signoff``). The checks ran at 9b4e1db, whose only
change is the clock-skew check's choice of the path that it splits into segments. Every stage before the ECO is that
of the clean run of f85ce57, and nothing they read changed between the commits.

Flow
----

==============================  ==========================  ==========================
stage                           figure                      time
==============================  ==========================  ==========================
synthesis                       74,467 cells                3 min
placement to global route       1,486 hold buffers after    21 min
                                the tree, 38 at global
                                route
detailed route                  30,599 violations after     1 h 01 min, 36.9 GB peak
                                pass 0, 0 after 7 passes
ECO extraction and repair       28 clock pads, 116 cells    7 min
(f85ce57)                       added or resized, 218
                                nets touched
ECO route (f85ce57)             78,606 nets, 30,675         1 h 10 min, 35.4 GB peak
                                violations after pass 0,
                                0 after 7 passes
second route (f85ce57)          0 markers on the ECO's      under 1 min
                                nets, nothing routed
extraction, trim (f85ce57)      7 cfg_clk tree buffers to   2 min
                                LVT, worst pair 19.9 to
                                15.4 ps
fill, final report, GDS         928,153 vias                5 min
(f85ce57)
ECO extraction and repair       32 clock pads in three      7 min
(919b7af)                       rounds, 85 cells added or
                                resized, 154 nets touched
ECO route (919b7af)             78,575 nets, 30,321         1 h 11 min, 37.2 GB peak
                                violations after pass 0,
                                0 after 8 passes
second route (919b7af)          0 markers on the ECO's      under 1 min
                                nets, nothing routed
extraction, trim (919b7af)      2 cfg_clk tree buffers to   2 min
                                LVT, worst pair 19.2 to
                                15.6 ps
fill, final report, GDS         926,491 vias                5 min
(919b7af)
==============================  ==========================  ==========================

The synthesized cells, the hold buffers and the main route's first pass equal those of the run of e2e5680
(runs/signoff_8d0794e.rst), so the stages before the ECO repeated at 14 threads.

The first sign-off
------------------

The checks of the clean run of f85ce57, on its own GDS (``signoff run`` from ``make signoff-run``, signoff 1.6d, 14
threads):

::

    FAIL  slack        57 of 60 items passed, 357 s
            fail hold/func/FF: -0.007704 ns (at least 0), u_cfg.timing0[9]$_SDFFE_PN1P_/QN to
            u_cfg.refill_bank[0]$_SDFFE_PN0P_/SI; 2 of 38753 endpoints miss, by 0.008146 ns in all
            fail hold/shift/FF: the same path
            fail hold/capture/FF: the same path
    PASS  rtl          6 of 6 items passed, 1124 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL handaxe_pce (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt,
    levels, faults

The capture register sits behind clock_pad_eco_15, one of the pads that the 13 ps plan added; the repair had timed
it without the 14.1 ps (FF) of wire in front of the pad (runs/eco_hold.rst, "Pad wires in the repair"). The trim
brought the cfg_clk match to 15.4 ps at SS (mean 4.9 ps), inside the 20 ps that the run of 8d0794e had missed. The
clock-skew check failed on that hold path and, at FF, on its segment table: u_mc_occ.scan_enable_last_q, a flop of
mc_clk's controller that takes the clock ahead of it, was mc_clk's latest sink by 0.5 ps (208.0 against 207.5 ps),
and the path to it has no controller segment. Since 9b4e1db the check splits the path to the latest sink behind the
controller; run on this database at FF, it then failed on the hold path alone. The other eight own checks passed.

The sign-off after the ECO again
--------------------------------

The checks of ``make signoff`` on the GDS of 919b7af's ECO, side by side (``signoff run`` on 14 threads):

::

    FAIL  slack        57 of 60 items passed, 640 s
            fail hold/func/FF: -0.000467 ns (at least 0), u_desc_queue.port_data[388]$_DFFE_PP_/QN to
            u_desc_queue.u_ram.u_ram_high/wd_in[132]; 1 of 38753 endpoints miss, by 0.000467 ns in all
            fail hold/shift/FF: the same path
            fail hold/capture/FF: the same path
    PASS  rtl          6 of 6 items passed, 1336 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL handaxe_pce (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt,
    levels, faults

A ``--release`` run, started beside the checks on 8 more threads, was stopped after 18 minutes once the slack check
had failed; none of its output is used. The repair had left that endpoint above its 5 ps margin before the ECO route,
which lays every wire again. Since aebe06f the trim mends such misses by threshold voltage (runs/eco_hold.rst, "Hold
after the ECO route"); on this ECO's database it swapped port_data[388] to RVT, and the endpoint read +9.0 ps.

The trim of aebe06f
-------------------

The clone then moved to 503f385 (flow as at aebe06f) and ran only the trim again on the ECO's database of 919b7af,
then ``make gds -o eco`` on 10 threads, ``signoff run --only slack`` in its own folder and ``make clock-skew``. The
trim made the same two buffer swaps and swapped port_data[388] to RVT; nothing was routed again.

::

    PASS  slack        60 of 60 items passed, 325 s
    figures: period_ns=1.111 setup_slack_ns=0.060558 hold_slack_ns=0.002699
    SIGNOFF PARTIAL handaxe_pce (not signed off): 1 passed

scripts/clock_skew.tcl passed at SS and FF: worst hold at FF +2.7 ps (u_ram_high/wd_in[4] and
u_cfg.refill_row[13]), cfg_clk match 15.6 ps at SS, insertion and skew as above. The other checks were not run on
that GDS, so it is not signed off.

==========================  ======================  ======================  ======================
figure                      run of 8d0794e          f85ce57, first ECO      ECO again (919b7af)
==========================  ======================  ======================  ======================
setup WNS (SS)              +62.8 ps                +63.0 ps                +60.6 ps
hold WNS (FF)               +1.7 ps                 -7.7 ps                 -0.5 ps
rtl check                   pass                    pass                    pass
DRC, LVS, routing           pass                    pass                    pass
static IR, VDD and VSS      1.66%, 1.59%            1.66% (check)           1.66%, 1.59%
power on the workload       78.9 mW                 79.0 mW                 79.0 mW
wire length                 629,880 um              629,983 um              629,949 um
cell area                   13,219 um2              13,221 um2              13,219 um2
==========================  ======================  ======================  ======================

Clock trees
-----------

scripts/clock_skew.tcl on 6_final.odb with 6_final.spef:

==============================  ======================  ======================  ======================  ========
figure                          run of 8d0794e          f85ce57, first ECO      ECO again (919b7af)     target
==============================  ======================  ======================  ======================  ========
core_clk insertion, SS          335.4 ps                337.3 ps                341.7 ps                350
mc_clk insertion, SS            305.6 ps                303.0 ps                305.3 ps                350
cfg_clk insertion, SS           321.7 ps                324.4 ps                328.3 ps                350
core_clk skew, SS               66.7 ps                 66.3 ps                 73.5 ps                 80
mc_clk skew, SS                 51.7 ps                 49.6 ps                 51.7 ps                 80
cfg_clk to core_clk, SS         20.0 ps (mean 4.7)      15.4 ps (mean 4.9)      15.6 ps (mean 4.7)      20
==============================  ======================  ======================  ======================  ========

The cfg_clk match is met in both ECOs of f85ce57. core_clk's latest sink in the ECO of 919b7af is
u_xlat.refill_half[11], behind one of the pads that the plan's second round added, 8.3 ps inside the insertion
limit; its skew rose by 7 ps with it.

Own checks
----------

==================  ======  ==============================================================================
check               result  figures (ECO of 919b7af)
==================  ======  ==============================================================================
scan-shift          pass    24 chains, longest 820 flops
clock-trace         pass    every flop and SRAM of core_clk and mc_clk behind its controller
clock-skew          fail    core_clk hold -0.5 ps at FF (the path above); match 15.6 ps, insertion and skew met
final-checks        pass    SLVT 12.1%, utilization 54.7%, reserved tracks clear, nothing above M7
occ-pulse           pass    10 of 10 captures at SS and FF, narrowest low 522 ps (core_clk)
xcheck              pass    no control output unknown after reset on the RTL
xcheck-final        pass    no control output unknown after reset on 6_final.v
routed-picture      pass    runs/routed_919b7af.png, drawn by scripts/layout_picture.py
handoff-checked     pass    views from this database; the damaged model fails at -35.9 ps
==================  ======  ==============================================================================

Not checked
-----------

This is not one clean run of 919b7af, and neither ECO signed off. The stages before the ECO ran once, at f85ce57;
their inputs are the same at 919b7af. The layout picture's title names 9b4e1db, the commit that the clone held when
the checks ran, whose flow equals 919b7af's. doc/integration.rst and runs/ir_map.png still give the figures of the
run of 8d0794e. The --record run was not made, so runs/signoff.csv keeps release 1.0's figures. The hold trim of
aebe06f was run on this ECO's database with the slack and clock-skew checks only (above).
