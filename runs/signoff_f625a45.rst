Hold ECO run of f625a45
=======================

The clean run of 52acca5 (``make signoff NUM_CORES=8 FLOW_CPUS=0-7`` on a fresh clone) repeated the run of 7bc8a91
pass for pass up to its routed database (runs/eco_hold.rst). Its ECO stage was run again with the clone moved on:
extraction and repair with cfdf7e2 (``make do-eco``), and the detailed route with f625a45, which ends after pass 2.
ORFS's do-finish and do-gds followed, and then the checks of ``make signoff``, side by side on CPUs 0 to 14. The
commits between 52acca5 and f625a45 change only the ECO's scripts, its settings and records.

Flow
----

==============================  ======================  ======================
figure                          run of 7bc8a91          this run
==============================  ======================  ======================
ECO cells                       none (no ECO route)     19 clock pads, 79 hold buffers
routed instances (taps in)      83,286                  83,384
FF hold, ECO session            +4.1 ps                 +15.0 ps
SS setup, ECO session           +76.9 ps                +76.9 ps
ECO route                       .                       510 nets, 3 passes, 1 h 06 min, 33.0 GB
markers left by the route       .                       1,438 (1,268 on untouched wires only)
wire, vias                      628,271 um, 920,302     625,813 um, 921,395
SLVT share, utilization         13.1%, 54.5%            13.1%, 54.5%
==============================  ======================  ======================

Extraction took about 1 minute and the repair session 3 minutes.

Clock trees
-----------

scripts/clock_skew.tcl on 6_final.odb with 6_final.spef:

==============================  ======================  ======================  ========
figure                          run of 7bc8a91          this run                target
==============================  ======================  ======================  ========
core_clk insertion, SS          339.9 ps                339.5 ps                350
mc_clk insertion, SS            306.5 ps                306.5 ps                350
cfg_clk insertion, SS           296.9 ps                310.9 ps                350
core_clk skew, SS               83.9 ps                 72.1 ps                 80
core_clk SRAM pins, SS          256.0 to 304.4 ps       279.9 to 304.4 ps       .
mc_clk skew, SS                 52.6 ps                 52.6 ps                 80
cfg_clk to core_clk, SS         25.5 ps (mean 4.1)      31.0 ps (mean 1.9)      20
core_clk and mc_clk skew, FF    68.6, 35.9 ps           61.2, 35.9 ps           80
cfg_clk to core_clk, FF         19.9 ps (mean 1.7)      29.3 ps (mean -0.3)     20
==============================  ======================  ======================  ========

The three SRAM pads brought the core_clk skew within its target. The pair pads made the match worse. The worst
pair is now u_xlat.miss_page[1] at 276.6 ps to u_cfg.s_axil_rdata[1] at 307.6 ps, behind clock_pad_eco_7. The
ECO padded s_axil_rdata[1] against stale_birsp_count[1], the start of its worst path on the routed database. The
register is the end of the read mux of every core_clk register that the configuration port reads, and once padded,
its worst path starts at an unpadded early register. The ECO and the check both take one start register for
each end, so neither saw the other starts. The same holds for s_axil_rdata[6] (18.6 ps, both ends padded).

The controller pulse check passed at SS and FF, with 10 of 10 captures and the narrowest core_clk low phase at
521 ps.

Sign-off
--------

``signoff run signoff/handaxe_pce.toml``, from the run's own ``make signoff-run``:

::

    SIGNOFF FAIL handaxe_pce (not signed off): 24 passed; failed: routing, drc, lvs; open: rtl; not applicable:
    lock, frozen, antenna, rebuilt, levels, faults

=========================  ======================  ======================
figure                     run of 7bc8a91          this run
=========================  ======================  ======================
setup WNS                  +76.5 ps (SS)           +76.8 ps (SS)
hold WNS                   +4.1 ps (FF)            +0.4 ps (FF)
DRC                        pass                    2 V4 spacing
LVS                        pass                    9 shorts
routing                    pass                    65 violations
=========================  ======================  ======================

Worst slack by mode at SS, TT and FF: func and capture setup +76.8, +257.1, +335.8 ps and hold +27.1, +11.8,
+0.4 ps; shift setup +451.7 ps and hold as in func. Static IR 1.63%, power 79.3 mW on the workload; excepted
endpoints 31,676, as recorded.

Hold at FF fell from the repair session's +15.0 ps to +0.4 ps, at u_desc_queue.u_ram.u_ram_low/wd_in[98]
(clock-skew's FF report), which is behind one of the SRAM pads; the earliest core_clk SRAM pin moved from 256.0 to
279.9 ps at SS. In the repair session a net that a pad splits loses its extracted parasitics
(runs/cts_structure.rst), so hold repair timed the padded clocks without their wires, the likely cause of the early
SRAM clock that it saw. This was not checked.

All 65 of the routing check's violations involve a rerouted or new net, and so do the 9 shorts, for example
desc_data[90] to net1219 and desc_data[246] to desc_data[247], on the port paths that the ECO buffered. None
of the 1,268 router markers on untouched wires is among them. In the run that let every pass go, the route read
1,438 markers after pass 2 and 1,270 after pass 4, with the same counts as this run up to pass 2. If the 1,268
markers on untouched wires stayed as they were, pass 4 left at most 2 on rerouted nets. bf7ba6a ends the route
after pass 4.

Own checks
----------

==================  ======  ==============================================================================
check               result  figures
==================  ======  ==============================================================================
scan-shift          pass    24 chains, longest 820 flops
clock-trace         pass    every flop and SRAM of core_clk and mc_clk behind its controller
clock-skew          fail    cfg_clk to core_clk 31.0 ps (SS); core_clk skew 72.1 ps, within its target
final-checks        pass    SLVT 13.1%, utilization 54.5%, 918 reserved tracks clear, nothing above M7
occ-pulse           pass    10 of 10 captures at SS and FF, narrowest low 521 ps (core_clk)
xcheck              pass    traffic reads 801, snoops 3, commands 9, completions 3
xcheck-final        pass    no control output unknown after reset on 6_final.v
routed-picture      pass    runs/routed_f625a45.png, drawn by scripts/layout_picture.py
handoff-checked     pass    views from this database; the damaged model fails at -35.9 ps
==================  ======  ==============================================================================

Not checked: the route that ends after pass 4, and its sign-off. The sign-off of record stays that of 7bc8a91, on
its routed database before the ECO.
