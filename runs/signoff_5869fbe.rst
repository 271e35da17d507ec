Clean sign-off of 5869fbe
=========================

``make signoff NUM_CORES=14 FLOW_CPUS=0-13`` on a fresh clone of 5869fbe, with build/ empty and the locked limits
beside it, ran from synthesis to GDS (11:20 to 14:18) and then every own check and ``signoff run``. 5869fbe changes
only the interface document against 8cdf6bc, so this run makes the layout of runs/signoff_8cdf6bc.rst in one pass,
without a database from an earlier run.

Flow
----

==============================  ==========================  ==========================
stage                           figure                      time
==============================  ==========================  ==========================
synthesis                       74,971 cells                4 min
placement to global route       0 overflows; 1,272 hold     22 min
                                buffers after the tree,
                                132 at global route
detailed route                  30,441 violations after     1 h 09 min, 36.0 GB peak
                                pass 0, 0 after 7 passes
ECO extraction and repair       39 pins over slew, 3        4 min
                                buffers in 3 nets, then 0;
                                48 clock pads in one
                                round, 102 cells added or
                                resized, 172 nets touched
ECO route                       78,429 nets, 30,703         1 h 11 min
                                violations after pass 0,
                                0 after 8 passes
second route                    0 markers on the ECO's      under 1 min
                                nets, nothing routed
extraction, trim                no swap; worst pair 16.3    2 min
                                ps
fill, final report, GDS         926,577 vias                4 min
==============================  ==========================  ==========================

Every count above equals that of the two runs behind the layout of 8cdf6bc. The routed netlist (6_final.v) is the
same file byte for byte, and the final SPEF differs only in its date line.

Checks
------

The own checks of ``make signoff``, 14:18 to 14:45:

::

    SCAN SHIFT PASS: 24 chains, longest 820 flops
    clock_trace: pass
    clock_skew: pass
    scan_enable: 0 failures
    check_final: pass
    occ_pulse: PASS
    xcheck PASS                       (RTL and routed netlist)
    layout_picture: ... 72808 cells, 18994 named by unit, 53549 attributed by connection in 6 rounds
    FAIL desc_valid: the model's setup slack differs from the flat one by -36.6 ps   (damaged model, as required)
    signoff steps: 12 passed, 0 failed

``signoff run signoff/handaxe_pce.toml`` inside ``make signoff`` (signoff 1.6d), against runs/signoff.csv of 1d84e8e:

::

    PASS  electrical   19 of 19 items passed, 652 s
    PASS  slack        60 of 60 items passed, 659 s
    PASS  crossings    15 of 15 items passed, 608 s
    PASS  ir           2 of 2 items passed, 1595 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=74962 ... cell_area_um2=13210 wire_length_um=6.2256e+05 power_mw=79.753
    period_ns=1.111 setup_slack_ns=0.026219 hold_slack_ns=0.001368 timed_endpoints=1.176e+05 exceptions=43
    excepted_endpoints=31830 max_delays_ns=19.583
    SIGNOFF PASS handaxe_pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Then ``signoff run signoff/handaxe_pce.toml --release -j 8 --out build/signoff-release`` on the same GDS, with the
locked limits beside it (14:48 to 15:28, beside .ci/run on seven other cores):

::

    PASS  electrical   19 of 19 items passed, 406 s
    PASS  slack        60 of 60 items passed, 416 s
    PASS  crossings    15 of 15 items passed, 436 s
    PASS  rtl          6 of 6 items passed, 1718 s
    PASS  ir           2 of 2 items passed, 2394 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS handaxe_pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make scan-enable-fail`` on this layout: the check failed on the damaged scan_en nets as required (core_clk
-13,438.7 ps, mc_clk -12,889.2 ps at SS). ``.ci/run`` on a clean clone of 5869fbe with an empty HOME, on seven
cores beside the release run: 6 of 6 steps passed in 2,072 s.

Figures
-------

Each figure of this run equals the sign-off of the layout of 8cdf6bc; its report differs from that one's only in
run times and paths.

==================================  ==========================================================
figure                              5869fbe
==================================  ==========================================================
setup WNS (SS)                      +26.2 ps, u_tag_fifo.executed_tag[3] to the enable of
                                    clock gate ``_128885_``
hold WNS (FF)                       +1.4 ps
clock insertion at SS               core_clk 349.2, mc_clk 304.3, cfg_clk 333.7 ps
clock skew with SRAM pins (SS)      core_clk 77.4, mc_clk 58.4 ps
cfg_clk against core_clk            up to 16.3 ps, mean 5.4 ps (SS)
scan_en margin, SS                  2,421.6 ps (core_clk), 2,870.3 ps (mc_clk)
scan_en margin, FF                  2,716.5 ps (core_clk), 3,130.9 ps (mc_clk)
OCC narrowest phases                521 ps (core_clk), 593 ps (mc_clk)
static IR, VDD and VSS              1.63%, 1.57%
power on the workload               79.8 mW
wire length, cell area              622,555 um, 13,210 um2
mutants                             29 of 30 (survivor 21), 20 of 20 in control
coverage                            99.85% of lines, 99.82% of branches
==================================  ==========================================================

runs/routed.png is this run's picture.
