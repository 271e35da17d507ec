Sign-off of the layout of 8cdf6bc
=================================

The layout of the RTL of e4f3dd5 comes from two runs on 14 threads. ``make signoff NUM_CORES=14 FLOW_CPUS=0-13`` on a
fresh clone of acd5a5a, with build/ empty and the locked limits beside it, ran from synthesis to GDS (04:39 to 07:21)
and its checks; ``signoff run`` then failed on electrical, crossings and record (first table below). Commits c08ee35
and 8cdf6bc changed the ECO and the crossing list only, so the ECO of 8cdf6bc ran again on that run's routed database
(``make do-eco``, then the finish stage and the GDS, 08:00 to 09:22), and the checks ran on its GDS. No stage before
the ECO reads a file that those commits changed but flow/config.mk, which gained one ECO setting. The clean ``make
signoff`` of 5869fbe later made the same layout in one pass (runs/signoff_5869fbe.rst).

Flow
----

==============================  ==========================  ==========================
stage                           figure                      time
==============================  ==========================  ==========================
synthesis                       74,971 cells                4 min
placement to global route       0 overflows after 4         22 min
                                iterations; 1,272 hold
                                buffers after the tree,
                                132 at global route
detailed route                  30,441 violations after     1 h 05 min, 36.2 GB peak
                                pass 0, 0 after 7 passes
ECO extraction and repair       3 slew buffers in 3 nets,   4 min
                                48 clock pads in one
                                round, 102 cells added or
                                resized, 172 nets touched
ECO route                       78,429 nets, 30,703         1 h 07 min, 35.7 GB peak
                                violations after pass 0,
                                0 after 8 passes
second route                    0 markers on the ECO's      under 1 min
                                nets, nothing routed
extraction, trim                no swap; worst pair 16.3    2 min
                                ps, hold +1.4 ps, setup
                                +26.2 ps
fill, final report, GDS         926,577 vias                10 min
==============================  ==========================  ==========================

Up to the ECO the run repeated the trial of bffb69b at 10 threads (runs/layout_e4f3dd5.rst) count for count: 0
overflows, 1,272 and 132 hold buffers, 30,441 and 4,431 violations after passes 0 and 1. The ECO of acd5a5a, without
the slew repair, added or resized 99 cells, and its route needed 7 passes. The first finish stage of 8cdf6bc stopped on
a constraints file missing from the copied database (5_route.sdc), which was copied from the same run and the stage
run again.

First sign-off run, acd5a5a
---------------------------

::

    FAIL  crossings    14 of 15 items passed, 327 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_issue.timers_loaded (mc_clk) to
            u_cfg.u_sync_timers_loaded.stage_q[0] (core_clk)
    FAIL  electrical   10 of 19 items passed, 424 s
            fail slew/func/SS: 75 pins over; worst _108512_/A3 0.3422 ns (at most 0.32), ...
            fail slew/func/FF: 96 pins over; worst _108512_/A3 0.359 ns (at most 0.32), ...
    FAIL  record       16 of 18 items passed, 0 s
            fail excepted_endpoints: 31830, recorded as 31676 (within 0.02)
            fail setup_slack_ns: 0.017497, recorded as 0.060558 (within 0.0222)
    SIGNOFF FAIL handaxe_pce (not signed off): 26 passed; failed: crossings, electrical, record

Every own check passed on that layout. The slew pins all sat on one net of xlat (runs/eco_hold.rst, "Slew on the
routed wires"); timers_loaded, new in e4f3dd5, crosses through a two-flop synchronizer like mc_ready and is now listed
with it (c08ee35).

Sign-off of 8cdf6bc
-------------------

``signoff run signoff/handaxe_pce.toml --record -j 8 --out build/signoff-record`` on the GDS of 8cdf6bc (signoff
1.6d, 09:24 to 10:02), beside the own checks, wrote runs/signoff.csv from this layout:

::

    PASS  electrical   19 of 19 items passed, 388 s
    PASS  slack        60 of 60 items passed, 399 s
    PASS  crossings    15 of 15 items passed, 446 s
    PASS  rtl          6 of 6 items passed, 1279 s
    PASS  ir           2 of 2 items passed, 2008 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=74962 ... cell_area_um2=13210 wire_length_um=6.2256e+05 power_mw=79.753
    period_ns=1.111 setup_slack_ns=0.026219 hold_slack_ns=0.001368 timed_endpoints=1.176e+05 exceptions=43
    excepted_endpoints=31830 max_delays_ns=19.583
    SIGNOFF PASS handaxe_pce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other 23 checks passed as well; signoff/pending is empty. Then ``signoff run signoff/handaxe_pce.toml --release
-j 7 --out build/signoff-release`` from a checkout of 1d84e8e, which holds that record, with the locked limits beside
it (10:03 to 10:38, beside .ci/run):

::

    PASS  crossings    15 of 15 items passed, 303 s
    PASS  electrical   19 of 19 items passed, 567 s
    PASS  slack        60 of 60 items passed, 581 s
    PASS  rtl          6 of 6 items passed, 1436 s
    PASS  ir           2 of 2 items passed, 2065 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS handaxe_pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==========================  ======================  ======================  ======================
figure                      release 1.1 (7e0232e)   acd5a5a                 8cdf6bc
==========================  ======================  ======================  ======================
setup WNS (SS)              +60.6 ps                +17.5 ps                +26.2 ps
hold WNS (FF)               +2.7 ps                 +1.0 ps                 +1.4 ps
slew                        pass                    75 pins over at SS      pass
crossings                   pass                    timers_loaded unlisted  pass
DRC, LVS, routing           pass                    pass                    pass
static IR, VDD and VSS      1.66%, 1.59%            1.63%, 1.57%            1.63%, 1.57%
power on the workload       79.0 mW                 79.8 mW                 79.8 mW
wire length                 629,949 um              622,480 um              622,555 um
cell area                   13,219 um2              13,209 um2              13,210 um2
==========================  ======================  ======================  ======================

The worst setup path runs from u_tag_fifo.executed_tag[3] through an OR tree and a BUFx10 of 99 loads to the enable of
the clock gate ``_128885_`` at SS; in release 1.1 it was u_cpl_queue.cpl_data[4]. The worst hold is +1.4 ps at FF,
from u_desc_queue.read_pointer[2] to the lower descriptor SRAM's address. The mutants (29 of 30 caught, survivor 21,
20 of 20 in control) and coverage (99.85% of lines, 99.82% of branches) are those of this run.

Clock trees
-----------

scripts/clock_skew.tcl on 6_final.odb with 6_final.spef:

==============================  ======================  ========
figure                          SS                      target
==============================  ======================  ========
core_clk insertion, skew        349.2, 77.4 ps          350, 80
mc_clk insertion, skew          304.3, 58.4 ps          350, 80
cfg_clk insertion               333.7 ps                350
cfg_clk to core_clk             16.3 ps (mean 5.4)      20
==============================  ======================  ========

core_clk's latest sink is u_tracker.remaining[13][10], 0.8 ps inside the insertion limit (341.7 ps in release 1.1).
At FF the check read insertion 244.8, 207.3 and 230.2 ps and worst hold +1.4 ps (core_clk), +7.4 ps (mc_clk) and
+5.6 ps (cfg_clk).

scan_en check
-------------

``make scan-enable`` on 6_final.odb with 6_final.spef. Difference is the latest SE arrival less the earliest arrival at
the controller's first synchronizer flop, in ps:

======  ========  =====  ==========  =======  =======  ======================================
corner  domain    pins   difference  bound    margin   worst pin
======  ========  =====  ==========  =======  =======  ======================================
SS      core_clk  12142  728.5       3,150.0  2,421.6  u_xlat.replace_way[1] SE
SS      mc_clk    6656   709.8       3,580.0  2,870.3  u_issue.head_second[0][27] SE
FF      core_clk  12142  489.4       3,205.9  2,716.5  u_xlat.replace_way[1] SE
FF      mc_clk    6656   499.7       3,630.6  3,130.9  u_issue.head_second[0][27] SE
======  ========  =====  ==========  =======  =======  ======================================

The controllers' clock mux selects had at least 2,928.4 ps to spare. ``make scan-enable-fail`` on the same database,
with 10 pF on one SE leaf net of each PLL domain, failed as it must (core_clk 13,438.7 ps and mc_clk 12,889.2 ps after
the bound). The 212 SE pins of cfg_clk flops are counted but have no bound.

Own checks
----------

``make signoff-checks`` on the GDS of 8cdf6bc, without its signoff-run step, which ran as the record run above:

==================  ======  ==============================================================================
check               result  figures
==================  ======  ==============================================================================
scan-shift          pass    24 chains, longest 820 flops
clock-trace         pass    every flop and SRAM of core_clk and mc_clk behind its controller
clock-skew          pass    the table above; hold +1.4 ps at FF
scan-enable         pass    the table above
final-checks        pass    SLVT 13.5% (10,592 of 78,745), utilization 54.7%, 918 reserved tracks clear,
                            nothing above M7
occ-pulse           pass    10 of 10 captures at SS and FF, narrowest phases 521 ps (core_clk) and 593 ps
                            (mc_clk) at SS
xcheck              pass    no control output unknown after reset on the RTL
xcheck-final        pass    no control output unknown after reset on 6_final.v
routed-picture      pass    runs/routed_8cdf6bc.png, drawn by scripts/layout_picture.py
handoff-checked     pass    views from this database; model minus flat as in doc/integration.rst; the
                            damaged model fails at -36.6 ps
==================  ======  ==============================================================================

runs/ir_map.png is drawn from this run's voltage files, and doc/integration.rst gives this run's clock latencies,
SRAM pin latencies, port arrivals, view-check differences and power.

Not checked
-----------

The figures are those of one run at 14 threads, with the ECO run again on its routed database as described above. The
SRAM timing and power rest on the kit's typical-only views, as the sign-off notes say. The cause of the setup loss
against release 1.1 was not traced beyond the path named above.
