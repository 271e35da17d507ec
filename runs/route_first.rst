First routed pass
=================

The placed database of commit af0250d was taken through the clock tree, global and detailed route, fill and GDS with
the flow of commit 4e64822 (clock-tree hooks, HB hold cells) on 8 threads, pinned. The RTL has changed since only in
text that gives the same hardware.

Flow
----

==========================  =============================  ==========================================================
stage                       time                           result
==========================  =============================  ==========================================================
clock tree and repair       9.6 min                        15,351 hold buffers, hold WNS -10.7 ps against the 10 ps margin
global route and repair     18 min                         0 overflow, 790,179 um, 772 hold endpoints repaired
detailed route              2 h 15 min, 34 GB              35,283, 5,211, 3,845, 168, 3, 0 violations by iteration
fill, final report, GDS     7 min                          ORFS's own IR estimate 0.42%
==========================  =============================  ==========================================================

::

    [INFO GRT-0096] Final congestion report:
    M2              754766        271635           35.99%             0 /  0 /  0
    M3             1081842        479605           44.33%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 620231 um.
    Total number of vias = 1014510.

The routed block has 93,123 standard cells, 4,857 taps and 9 macros (97,989 placed instances) and 118,389 fill cells.
Cell area is 14,128 um2 against 12,353 um2 synthesized with scan flops, 14% more, most of it hold buffers. Utilization
is 57.1% of the core. SLVT cells are 10.5% of the logic cells (LVT 26.3%, RVT 63.2%).

Cause and fix
-------------

About 9,500 endpoints missed hold after the tree, most of them scan paths between neighbouring chain flops on
different branches of the tree and the SRAM inputs, by up to 96 ps at FF. Hold repair took 15,351 buffers, ten
times the plan's estimate, because the tree's skew is about 100 ps where the plan assumed 40. The next tree should
cut the skew between the clock gates' branches and the free ones before more repair is tried.

Detailed routing took most of the run. Iterations 0 to 2 each took 30 to 40 minutes at 35,000 to 4,000 violations on
M2 and M3, which carry 70% of the wire. Global routing shows M5 to M7 at 14%, 6% and 2% of their capacity, so a
lower layer adjustment on M4 to M6, or a smaller density near the SRAM columns, is the first thing to try.
