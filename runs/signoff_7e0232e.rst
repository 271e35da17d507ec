Clean sign-off run of 7e0232e
=============================

``make signoff NUM_CORES=14 FLOW_CPUS=0-13`` on a fresh clone of 7e0232e, with build/ empty and the locked limits
beside it. The flow of 7e0232e is that of aebe06f: the ECO's clock plan of f85ce57, the pad wires of 919b7af and the
trim's hold swaps of aebe06f. The run started at 07:55, wrote the GDS at 10:56 (3 h 01 min) and finished its checks
at 11:30 with SIGNOFF PASS and all 11 steps passing. This run is release 1.1.

Flow
----

==============================  ==========================  ==========================
stage                           figure                      time
==============================  ==========================  ==========================
synthesis                       74,467 cells                5 min
placement to global route       1,486 hold buffers after    25 min
                                the tree, 38 at global
                                route
detailed route                  30,599 violations after     1 h 10 min, 36.6 GB peak
                                pass 0, 0 after 7 passes
ECO extraction and repair       32 clock pads in three      5 min
                                rounds, 85 cells added or
                                resized, 154 nets touched
ECO route                       78,575 nets, 30,321         1 h 08 min, 36.1 GB peak
                                violations after pass 0,
                                0 after 8 passes
second route                    0 markers on the ECO's      under 1 min
                                nets, nothing routed
extraction, trim                2 cfg_clk tree buffers to   3 min
                                LVT, worst pair 19.2 to
                                15.6 ps; port_data[388]
                                to RVT for hold, -0.5 to
                                +9.0 ps
fill, final report, GDS         926,491 vias                5 min
==============================  ==========================  ==========================

Every count above equals that of the ECO of 919b7af on the routed database of f85ce57 (runs/signoff_919b7af.rst), and
the trim made the same three swaps as its trial on that database. The stages before the ECO equal those of the clean
runs of e2e5680 and f85ce57, so the whole flow repeated at 14 threads. Only the times differ: the main route took
9 minutes longer than in the run of f85ce57.

Sign-off
--------

``signoff run`` from ``make signoff-run`` (signoff 1.6d, 14 threads):

::

    PASS  slack        60 of 60 items passed, 597 s
    PASS  power        6 of 6 items passed, 1073 s
    PASS  rtl          6 of 6 items passed, 1264 s
    PASS  ir           2 of 2 items passed, 2035 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=74458 ... cell_area_um2=13219 wire_length_um=6.2995e+05 power_mw=78.981
    period_ns=1.111 setup_slack_ns=0.060558 hold_slack_ns=0.002699 timed_endpoints=1.1741e+05
    SIGNOFF PASS handaxe_pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The other 24 checks passed as well; none is on a pending list, and signoff/pending is empty. The worst hold path is
+2.7 ps at FF, at u_desc_queue.u_ram.u_ram_high/wd_in[4] and u_cfg.refill_row[13]; the endpoint that missed by
0.5 ps in the ECO of 919b7af read +9.0 ps in the trim's own timing after its swap.

Release and record runs
-----------------------

``signoff run signoff/handaxe_pce.toml --release -j 8 --out build/signoff-release`` from the clone, with the locked
limits beside it, ran beside the own checks from 10:56 to 11:36:

::

    PASS  rtl          6 of 6 items passed, 1665 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS handaxe_pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check compared against release 1.0's runs/signoff.csv. Then ``signoff run signoff/handaxe_pce.toml
--record -j 14 --out build/signoff-record`` on the same layout (11:36 to 12:02) wrote runs/signoff.csv from this run:

::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS handaxe_pce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ======================  ======================  ======================
figure                      release 1.0 (e9ea3bb)   ECO of 919b7af          release 1.1 (7e0232e)
==========================  ======================  ======================  ======================
setup WNS (SS)              +77.7 ps                +60.6 ps                +60.6 ps
hold WNS (FF)               +4.0 ps                 -0.5 ps                 +2.7 ps
rtl check                   open ('tool:' row)      pass                    pass
DRC, LVS, routing           pass                    pass                    pass
static IR, VDD and VSS      1.63%, 1.57%            1.66%, 1.59%            1.66%, 1.59%
power on the workload       79.3 mW                 79.0 mW                 79.0 mW
wire length                 625,876 um              629,949 um              629,949 um
cell area                   13,166 um2              13,219 um2              13,219 um2
==========================  ======================  ======================  ======================

Setup has stood between +60 and +64 ps in every sign-off run since the RTL change of 9716d13 (runs/rtl_proof.rst,
"Tag bits in the RTL"); its worst path here is u_cpl_queue.cpl_data[4] at SS. The cause of the 17 ps against release
1.0 was not traced.

Clock trees
-----------

scripts/clock_skew.tcl on 6_final.odb with 6_final.spef:

==============================  ======================  ========
figure                          SS                      target
==============================  ======================  ========
core_clk insertion, skew        341.7, 73.5 ps          350, 80
mc_clk insertion, skew          305.3, 51.7 ps          350, 80
cfg_clk insertion               328.3 ps                350
cfg_clk to core_clk             15.6 ps (mean 4.7)      20
==============================  ======================  ========

core_clk's latest sink is u_xlat.refill_half[11], behind one of the pads of the plan's second round. At FF the check
read insertion 236.7, 209.8 and 227.3 ps and worst hold +2.7 ps (core_clk and cfg_clk) and +9.2 ps (mc_clk).

Own checks
----------

==================  ======  ==============================================================================
check               result  figures
==================  ======  ==============================================================================
scan-shift          pass    24 chains, longest 820 flops
clock-trace         pass    every flop and SRAM of core_clk and mc_clk behind its controller
clock-skew          pass    the table above; hold +2.7 ps at FF
final-checks        pass    SLVT 12.1% (9,532 of 78,864), utilization 54.7%, 918 reserved tracks clear,
                            nothing above M7
occ-pulse           pass    10 of 10 captures at SS and FF, narrowest phases 522 ps (core_clk) and 594 ps
                            (mc_clk) at SS
xcheck              pass    no control output unknown after reset on the RTL
xcheck-final        pass    no control output unknown after reset on 6_final.v
routed-picture      pass    runs/routed_7e0232e.png, drawn by scripts/layout_picture.py
handoff-checked     pass    views from this database; model minus flat as in doc/integration.rst; the
                            damaged model fails at -35.9 ps
==================  ======  ==============================================================================

runs/ir_map.png is drawn from this run's voltage files (runs/ir_grid.rst), and doc/integration.rst gives this run's
clock latencies, SRAM pin latencies, port arrivals, view-check differences and power.

Not checked
-----------

The figures are those of one run at 14 threads. The SRAM timing and power rest on the kit's typical-only views, as
the sign-off notes say. The mutants, coverage and bench figures are those of the sign-off run (29 of 30 mutants
caught, 20 of 20 in control, 99.8% of lines and branches).
