Hold ECO run of b0c6725
=======================

The ECO stage of b0c6725 (runs/eco_hold.rst, "Pads against every start, and parasitics after the pads") was run
with ``make do-eco NUM_CORES=8 FLOW_CPUS=0-7`` on the routed database of the clean run of 52acca5, the same database
as the ECO run of f625a45 (runs/signoff_f625a45.rst). The route ran all five passes. ORFS's do-finish and do-gds
followed, and then the checks of ``make signoff`` side by side on CPUs 0 to 14.

Flow
----

==============================  ======================  ======================
figure                          run of f625a45          this run
==============================  ======================  ======================
clock pads, cells added         19, 98                  27, 237
nets routed by the ECO          510                     783
ECO route                       3 passes, 1 h 06 min    5 passes, 1 h 53 min
route memory, peak              33.0 GB                 34.1 GB
markers left by the route       1,438                   1,271
markers with a rerouted net     170                     2 (shorts)
vias                            921,395                 922,315
SLVT share, utilization         13.1%, 54.5%            13.1%, 54.6%
==============================  ======================  ======================

Extraction took 1 minute and the repair session 5. Passes 0 to 4 left 5,558, 1,542, 1,439, 1,281 and 1,271
markers; 1,064 of the last lie between an untouched net and VDD or VSS on M1 and M2, and 205 between untouched nets.
The two left on rerouted nets are shorts on M2: desc_data[90] with net11046 at (3.996, 117.531) um, and net12599
with net1062 at (39.438, 193.707) um. In each, the second net is untouched and so has no guide, and the router
cannot move it.

Clock trees
-----------

scripts/clock_skew.tcl on 6_final.odb with 6_final.spef:

==============================  ======================  ======================  ========
figure                          run of f625a45          this run                target
==============================  ======================  ======================  ========
core_clk insertion, SS          339.5 ps                339.7 ps                350
mc_clk insertion, SS            306.5 ps                306.5 ps                350
cfg_clk insertion, SS           310.9 ps                311.9 ps                350
core_clk skew, SS               72.1 ps                 72.2 ps                 80
core_clk SRAM pins, SS          279.9 to 304.4 ps       278.7 to 304.4 ps       .
mc_clk skew, SS                 52.6 ps                 52.6 ps                 80
cfg_clk to core_clk, SS         31.0 ps (mean 1.9)      20.3 ps (mean 1.4)      20
core_clk and mc_clk skew, FF    61.2, 35.9 ps           61.2, 35.9 ps           80
cfg_clk to core_clk, FF         29.3 ps (mean -0.3)     17.1 ps (mean -0.2)     20
==============================  ======================  ======================  ========

The match missed its target by 0.3 ps at SS, against 16.9 ps as timed in the repair session. A copy of the check
that lists every pair over 15 ps, run on the same database, names it: u_xlat.miss_page[38] at 290.6 ps, behind
clock_pad_eco_17, to u_cfg.s_axil_rdata[6] at 310.9 ps, behind clock_pad_eco_16. The session padded both and
planned -1.7 ps. The pads' own nets carry no parasitics in the repair session, and the rerouted clock nets' wires
differ from the extracted ones that the session read; how the 18.6 ps divide between the two was not measured. The
next pair reads 17.1 ps.

The controller pulse check passed at SS and FF, with 10 of 10 captures and the narrowest core_clk low phase at
521 ps.

Sign-off
--------

``signoff run signoff/handaxe_pce.toml``, from the run's own ``make signoff-run`` (signoff 1.6d):

::

    SIGNOFF FAIL handaxe_pce (not signed off): 25 passed; failed: routing, lvs; open: rtl; not applicable: lock,
    frozen, antenna, rebuilt, levels, faults

=========================  ======================  ======================
figure                     run of f625a45          this run
=========================  ======================  ======================
setup WNS                  +76.8 ps (SS)           +78.0 ps (SS)
hold WNS                   +0.4 ps (FF)            +2.8 ps (FF)
DRC                        2 V4 spacing            pass
LVS                        9 shorts                2 shorts
routing                    65 violations           2 shorts
=========================  ======================  ======================

::

    fail shorts: 2 shorts: desc_data[90] to net11046 on M2 at 3.996 117.531 um, net1062 to net12599 on M2 at
    39.438 193.707 um

These are the route's two markers on rerouted nets, and no others. Worst slack by mode at SS, TT and FF: func and
capture setup +78.0, +257.1, +335.8 ps and hold +26.3, +11.0, +2.8 ps; shift setup +451.6 ps and hold as in func.
The worst FF hold is now u_cfg.s_axil_rdata[6] on its scan input, from s_axil_rdata[18]; the SRAM input
u_desc_queue.u_ram.u_ram_low/wd_in[98], at +0.4 ps in the run of f625a45, is no longer the worst. Static IR 1.63%
VDD and 1.57% VSS, power 79.3 mW on the workload, excepted endpoints 31,676, all as recorded.

The rtl item is open on its 'tool:' row, with the same four wdata_in[63] pins as in the retry with signoff 1.6d
(runs/rtl_proof.rst).

Own checks
----------

==================  ======  ==============================================================================
check               result  figures
==================  ======  ==============================================================================
scan-shift          pass    24 chains, longest 820 flops
clock-trace         pass    every flop and SRAM of core_clk and mc_clk behind its controller
clock-skew          fail    cfg_clk to core_clk 20.3 ps (SS), limit 20; core_clk skew 72.2 ps
final-checks        pass    SLVT 13.1%, utilization 54.6%, 918 reserved tracks clear, nothing above M7
occ-pulse           pass    10 of 10 captures at SS and FF, narrowest low 521 ps (core_clk)
xcheck              pass    traffic reads 801, snoops 3, commands 9, completions 3
xcheck-final        pass    no control output unknown after reset on 6_final.v
routed-picture      pass    runs/routed_b0c6725.png, drawn by scripts/layout_picture.py
handoff-checked     pass    views from this database; the damaged model fails at -35.9 ps
==================  ======  ==============================================================================
