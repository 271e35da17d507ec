Sign-off run of 7bc8a91
=======================

``make signoff NUM_CORES=8 FLOW_CPUS=0-7`` on a fresh clone of 7bc8a91, with an empty build, on a machine with
nothing else running. Synthesis, floorplan, placement, the tree, global route and detailed route ran through. The
hold ECO stage then stopped in its detailed route on DRT-1231 (runs/eco_hold.rst), so ``make gds`` failed and every
check that followed found no final database.

The clone was moved to b4e1d75, whose only flow change is the ECO's retry, and ``make do-eco`` was run again. The
retry restarted the whole block and was stopped, and commit de9507a ends the stage at the first DRT-1231. The routed
database before the ECO (5_3_fillcell.odb, fill placed) was then finished with ORFS's do-finish and do-gds in a copy
of the build, and ``signoff run`` and the own checks of ``make signoff`` ran on it from that copy, on CPUs 0 to 14.
xcheck and xcheck-final ran side by side there in one folder and xcheck failed on the other's image. The two were
run again one after the other with the Makefile of 43883d6, which gives xcheck-final its own folder, and passed.

Flow
----

==============================  ======================  ======================
figure                          run of 890aba8          this run
==============================  ======================  ======================
synthesized cells               74,489                  74,489
placed instances before tree    77,299                  77,299
hold buffers, tree and GRT      1,378 + 115             1,386 + 108
routed instances (taps in)      83,243                  83,286
detailed route                  2 h 11 min, 34.0 GB     2 h 05 min, 34.2 GB
wire, vias                      621,800 um, 920,251     628,271 um, 920,302
SLVT share                      13.1%                   13.1%
utilization, routed             54.5%                   54.5%
==============================  ======================  ======================

Stage times on 8 threads: synthesis 4.1 min, global placement 5.2 min, tree 5.9 min, global route 11.5 min,
detailed route 2 h 04 min 40 s, finish and GDS about 6 minutes. The scan order after the tree gave 16,263 hops on
one leaf, 1,742 on one branch and 636 across branches, against 5,453, 2,223 and 10,965 in placement order.

Clock trees
-----------

scripts/clock_skew.tcl on the routed database with its SPEF:

==============================  ======================  ======================  ========
figure                          run of 890aba8          this run                target
==============================  ======================  ======================  ========
core_clk insertion, SS          339.5 ps                339.9 ps                350
mc_clk insertion, SS            304.7 ps                306.5 ps                350
cfg_clk insertion, SS           296.9 ps                296.9 ps                350
core_clk skew, SS               82.1 ps                 83.9 ps                 80
core_clk registers alone, SS    72.0 ps                 72.2 ps                 .
mc_clk skew, SS                 51.1 ps                 52.6 ps                 80
cfg_clk to core_clk, SS         26.0 ps (mean 4.1)      25.5 ps (mean 4.1)      20
core_clk and mc_clk skew, FF    68.9, 34.9 ps           68.6, 35.9 ps           80
cfg_clk to core_clk, FF         .                       19.9 ps (mean 1.7)      20
==============================  ======================  ======================  ========

Segments at SS, port buffer, trunk, controller, root to leaves: core_clk 29.0, 22.4, 69.2, 219.3 ps (10.1 ps of the
budget's margin left), mc_clk 29.3, 31.0, 69.7, 176.4 ps, cfg_clk 29.0, 15.8, 55.1, 196.9 ps. The core_clk skew
comes from the SRAM pins, whose branches were balanced on the placement estimate (runs/cts_structure.rst). The
controller pulse check passed at SS and FF, ten captures of ten, with the narrowest low phase 521 ps of core_clk
against 500 and 594 ps of mc_clk against 562.5.

Sign-off
--------

``signoff run signoff/handaxe_pce.toml`` on that database, CPUs 0 to 14, 52 minutes, with the pending list of
b4e1d75, which still held the rows of the run of 890aba8:

::

    SIGNOFF FAIL handaxe_pce (not signed off): 24 passed; failed: structure, exceptions, record; open: rtl
    fail pending/*: nothing fails under the pending row handaxe_pce:structure: remove the row
    fail pending/*: nothing fails under the pending row handaxe_pce:exceptions: remove the row
    fail excepted_endpoints: 31676, recorded as 31509 (within 0.02)
    fail macros: 4 of 1437 macro inputs differ from the RTL: u_bank_queues.g_macro[3].u_ram.u_ram/wdata_in[63], ...

Structure and exceptions fail only on their pending rows, which are now removed: the scan_in ports are connected,
and every exception matches a path. Record fails because the scan_in paths now fall under the func SDC's scan
exceptions (31,676 excepted endpoints against 31,509); runs/signoff.csv was renewed from this database with
``--only size,placement,exceptions,power --record``. rtl stays open on the tied-low bit 63 (runs/rtl_proof.rst).

==============================  ======================  ======================
figure                          run of 890aba8          this run
==============================  ======================  ======================
setup WNS, every mode and       +82.7 ps                +76.5 ps (SS)
corner
hold WNS                        +3.8 ps                 +4.1 ps (FF)
static IR, VDD and VSS          1.63%, 1.57%            1.63%, 1.57%
power on the workload           79.2 mW                 79.2 mW
DRC, LVS, routing, gatesim,     pass                    pass
equiv, electrical, crossings
structure, exceptions           fail (scan_in)          pass, but for the stale rows
mutants (control)               29 of 30 (20 of 20)     29 of 30 (20 of 20)
==============================  ======================  ======================

Worst slack by mode at SS, TT and FF: func and capture setup +76.5, +256.8, +335.6 ps and hold +29.7, +16.1, +4.1 ps;
shift setup +451.7 ps and hold as in func. The IR figures are read from the check's voltage files (worst node against
0.7 V), since the check reports drops only when they fail.

Own checks
----------

==================  ======  ==============================================================================
check               result  figures
==================  ======  ==============================================================================
scan-shift          pass    24 chains, longest 820 flops
clock-trace         pass    every flop and SRAM of core_clk and mc_clk behind its controller
clock-skew          fail    core_clk skew 83.9 ps, cfg_clk to core_clk 25.5 ps (SS); FF within the limits
final-checks        pass    SLVT 13.1%, utilization 54.5%, 918 reserved tracks clear, nothing above M7
occ-pulse           pass    10 of 10 captures at SS and FF, narrowest low 521 ps (core_clk)
xcheck              pass    run again apart from xcheck-final (see above)
xcheck-final        pass    no control output unknown after reset on 6_final.v
routed-picture      pass    runs/routed.png
handoff-checked     fail    view check at SS: desc_ready -23.1 ps, birsp_ready -16.1 ps against -15
==================  ======  ==============================================================================

The view check's failure came from its flat reference, which lost the capacitance on the block's SPEF port nodes
(Handaxe-PCE integration, section View check). With the correction of commit 957ea1b, ``make check-views`` and
``make check-views-fail`` on the same views passed: outputs' setup -9.5 to -1.9 ps at SS and -4.0 to +0.4 ps at FF,
and the damaged model failed at -35.8 ps.

``signoff run signoff/handaxe_pce.toml --release`` on the same database, with the pending list of 3979c96:

::

    SIGNOFF FAIL handaxe_pce (not signed off): 26 passed; failed: rtl, record
    fail excepted_endpoints: 31676, recorded as 31509 (within 0.02)

rtl fails on its open 'tool:' row, which --release counts as a failure, and record on the moved figure, which
``--only size,placement,exceptions,power --record`` on the same database has since written to runs/signoff.csv
(excepted endpoints 31,676, cell area 13,138.7 um2, power 79.17 mW).

Not checked: a routed ECO database, and therefore its finish stage, GDS and sign-off; a full ``make signoff`` of one
commit that runs through without a stop. The hand-off views are those of the database before the ECO.
