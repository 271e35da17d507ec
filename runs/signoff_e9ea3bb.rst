Clean sign-off run of e9ea3bb
=============================

``make signoff NUM_CORES=14 FLOW_CPUS=0-13`` on a fresh clone of e9ea3bb, with build/ empty: synthesis to GDS with
the hold ECO (runs/eco_hold.rst, "The whole block routed again"), then the checks of ``make signoff`` side by side.
It started at 03:04 and wrote the GDS at 06:24.

Flow
----

==============================  ==========================  ==========================
stage                           figure                      time
==============================  ==========================  ==========================
synthesis to global route       1,386 hold buffers after    32 min
                                the tree, 108 at global
                                route
detailed route                  30,202 violations after     1 h 21 min, 36.3 GB peak
                                pass 0, 0 at the end
ECO extraction and repair       27 clock pads, 237 cells    4 min
                                added or resized, 461 nets
                                touched
ECO route                       78,329 nets, 30,415         1 h 15 min, 35.8 GB peak
                                violations after pass 0, 0
                                at the end
second route                    0 markers on the ECO's      under 1 min
                                nets, nothing routed
extraction, pad trim            1 pad to L                  2 min
fill, final report, GDS         921,992 vias                5 min
==============================  ==========================  ==========================

The repair session planned FF hold at +15.0 ps and SS setup at +76.9 ps before the route. The pad trim found six
cfg_clk and core_clk pairs outside 17 ps on the extracted route, the worst 18.7 ps; clock_pad_eco_17 went from SL to
L (-18.7 to -15.4 ps, FF hold 4.0 ps), the other five have no pad on their early register, and the worst pair after
the trim is 17.4 ps. The route's DRC report, 5_4_eco_hold_drc.rpt, is empty.

Clock trees
-----------

scripts/clock_skew.tcl on 6_final.odb with 6_final.spef, against the ECO run of b0c6725 (runs/signoff_b0c6725.rst):

==============================  ======================  ======================  ========
figure                          run of b0c6725          this run                target
==============================  ======================  ======================  ========
core_clk insertion, SS          339.7 ps                339.7 ps                350
mc_clk insertion, SS            306.5 ps                306.3 ps                350
cfg_clk insertion, SS           311.9 ps                311.3 ps                350
core_clk skew, SS               72.2 ps                 71.0 ps                 80
core_clk SRAM pins, SS          278.7 to 304.4 ps       279.3 to 304.9 ps       .
mc_clk skew, SS                 52.6 ps                 53.0 ps                 80
cfg_clk to core_clk, SS         20.3 ps (mean 1.4)      17.4 ps (mean 2.9)      20
core_clk and mc_clk skew, FF    61.2, 35.9 ps           59.1, 36.3 ps           80
cfg_clk to core_clk, FF         17.1 ps (mean -0.2)     14.7 ps (mean 0.7)      20
==============================  ======================  ======================  ========

By segment at SS (ps):

==========  ===========  =====  ==========  ============  ======  ======
clock       port buffer  trunk  controller  root to leaf  margin  latest
==========  ===========  =====  ==========  ============  ======  ======
core_clk    29.0         22.8   69.2        218.8         10.3    339.7
mc_clk      29.3         30.8   69.3        176.9         43.7    306.3
cfg_clk     29.1         15.1   54.7        212.4         38.7    311.3
==========  ===========  =====  ==========  ============  ======  ======

Each corner's log holds 1,000 STA-0101 and 1,000 STA-0361 warnings on an object named NULL. A session that repeats
the check's annotation loop on the same database names their source: the clock tree's dummy loads (clkload0/Y and
on), whose outputs have no net. The check leaves those drivers out, as its comment says, so the warnings change no
figure.

The controller pulse check passed at SS and FF with 10 of 10 captures, and the narrowest core_clk low phase is
521 ps, as before.

Sign-off
--------

``signoff run signoff/handaxe_pce.toml``, from the run's own ``make signoff-run`` (signoff 1.6d, 14 threads,
2,602 s):

::

    SIGNOFF OPEN handaxe_pce (not signed off): 27 passed; open: rtl; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults

The lock check is not applicable in the clone, which has no locked limits beside it.

=========================  ======================  ======================
figure                     run of b0c6725          this run
=========================  ======================  ======================
setup WNS                  +78.0 ps (SS)           +77.7 ps (SS)
hold WNS                   +2.8 ps (FF)            +4.0 ps (FF)
DRC                        pass                    pass
LVS                        2 shorts                pass
routing                    2 shorts                pass
static IR, VDD and VSS     1.63%, 1.57%            1.63%, 1.57%
power on the workload      79.3 mW                 79.3 mW
excepted endpoints         31,676                  31,676
=========================  ======================  ======================

Worst slack by mode at SS, TT and FF: func and capture setup +77.7, +254.8, +334.0 ps; func hold +27.3, +11.8,
+4.0 ps and capture hold +27.3, +11.8, +4.3 ps; shift setup +451.7, +611.3, +703.6 ps and hold as in func. The
worst FF hold is u_cfg.s_axil_rdata[6] on its scan input from u_cfg.s_axil_rdata[18], as in the run of b0c6725.
Mutants 29 of 30 (survivor 21, the controller mux select) and 20 of 20 in control; coverage 99.8% of lines and
branches, all but the translation unit's state default.

The rtl item is open on its 'tool:' row. Retried in this run, it reports the same four pins as the retry with
signoff 1.6d (runs/rtl_proof.rst):

::

    fail macros: 4 of 1437 macro inputs differ from the RTL: u_bank_queues.g_macro[3].u_ram.u_ram/wdata_in[63], ...
    note: 1 registers of the RTL have no partner: queue_write_command[63]

Release and record runs
-----------------------

Two further runs on the same database, from the project checkout with the locked limits beside it, side by side on
7 threads each: ``signoff run signoff/handaxe_pce.toml --release`` and ``signoff run signoff/handaxe_pce.toml
--record``, which wrote runs/signoff.csv.

::

    SIGNOFF FAIL handaxe_pce (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt,
    levels, faults

    SIGNOFF OPEN handaxe_pce (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

Under --release an open item counts as a failure, so rtl fails there on its 'tool:' row, with the same four pins.
The lock and record checks passed in the release run. Its rtl check took 3,280 s.

Own checks
----------

==================  ======  ==============================================================================
check               result  figures
==================  ======  ==============================================================================
scan-shift          pass    24 chains, longest 820 flops
clock-trace         pass    every flop and SRAM of core_clk and mc_clk behind its controller
clock-skew          pass    core_clk skew 71.0 ps, cfg_clk to core_clk 17.4 ps (SS)
final-checks        pass    SLVT 13.1%, utilization 54.6%, 918 reserved tracks clear, nothing above M7
occ-pulse           pass    10 of 10 captures at SS and FF, narrowest low 521 ps (core_clk)
xcheck              pass    traffic reads 801, snoops 3, commands 9, completions 3
xcheck-final        pass    no control output unknown after reset on 6_final.v
routed-picture      pass    runs/routed_e9ea3bb.png, drawn by scripts/layout_picture.py
handoff-checked     pass    views from this database; the damaged model fails at -35.6 ps
==================  ======  ==============================================================================

Size: 77,299 placed instances before the tree, 83,523 routed (taps in, fill out), 74,480 synthesized cells, and
1,704 hold cells (1,386 after the tree, 108 at global route, 210 in the ECO besides its 27 pads).

Not checked
-----------

The route's 921,992 vias and the ECO's new wires were judged only by the sign-off checks above; no wire was compared
with the route before the ECO. The thread count of the flow was 14, against 12 in the lost run of this commit, and
the first two passes of the flow's detailed route gave the same violation counts at both.
