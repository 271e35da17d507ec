Hold ECO run of 0bc63db
=======================

The routed ECO database of the run of b0c6725 (runs/signoff_b0c6725.rst) went through the second route of
0bc63db (flow/eco_clean.tcl; runs/eco_hold.rst, "A second route where a rerouted net meets an untouched one"),
run as an ORFS ``make run`` step on 8 threads, with the script as it stood before its antenna, fill and supply steps
moved to flow/eco_fill.tcl. Its database became 5_route.odb, and ORFS's do-finish and do-gds and the checks of
``make signoff`` followed, side by side on CPUs 0 to 14. The clone's checkout was b0c6725 with the new scripts
copied in, so the picture's title reads "b0c6725-dirty".

Route
-----

==============================  ======================  ======================
figure                          run of b0c6725          this run
==============================  ======================  ======================
markers with a rerouted net     2 (shorts)              1 (M3 spacing to VSS)
second route                    .                       4 nets, 2 passes, 1 h 00 min, 34.0 GB
==============================  ======================  ======================

Sign-off
--------

``signoff run signoff/handaxe_pce.toml``, from the run's own ``make signoff-run`` (signoff 1.6d):

::

    SIGNOFF FAIL handaxe_pce (not signed off): 26 passed; failed: routing; open: rtl; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults

=========================  ======================  ======================
figure                     run of b0c6725          this run
=========================  ======================  ======================
setup WNS                  +78.0 ps (SS)           +78.0 ps (SS)
hold WNS                   +2.8 ps (FF)            +2.8 ps (FF)
DRC                        pass                    pass
LVS                        2 shorts                pass
routing                    2 shorts                1 M3 spacing
=========================  ======================  ======================

::

    fail rules/Metal_Spacing/M3: 1 in build/signoff/handaxe_pce/routing/violations.txt: VSS and net1062 at
    39.233 190.080 um

This is the one marker that the second route left on its nets. Worst slack by mode, static IR (1.63% VDD, 1.57%
VSS), power and the clock figures are those of the run of b0c6725. The rtl item is open on its 'tool:' row, as
there.

Own checks
----------

All as in the run of b0c6725: clock-skew fails on the cfg_clk match at 20.3 ps (SS), with core_clk skew 72.2 ps;
scan-shift (24 chains), clock-trace, final-checks (SLVT 13.1%, utilization 54.6%), occ-pulse (10 of 10 captures,
narrowest low 521 ps), xcheck, xcheck-final, routed-picture (runs/routed_0bc63db.png) and handoff-checked pass.

Not checked: a run of ``make do-eco`` with 0bc63db from the routed database, in which the second route follows the
first in one stage; and a third route of net1062.
