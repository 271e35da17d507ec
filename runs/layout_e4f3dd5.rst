Layout of the RTL of e4f3dd5
============================

The RTL change of e4f3dd5 adds 504 cells to synthesis (74,971 against 74,467) and gives a new placement from the
same floorplan. Every run below up to ac46242 stopped in global routing, with a few overflows left where the desc
pins' wires come down the west edge past the descriptor queue's south-west corner. The floorplan of bffb69b, which
keeps cells off the lower macro's whole south edge, routes globally with no overflow. No run has finished detailed
routing, so the RTL of e4f3dd5 has no routed layout and no sign-off run yet.

Global route
------------

Each run was ``make gds NUM_CORES=12 FLOW_CPUS=0-11`` on a fresh clone, or its route stage again on the same clock
tree where the table says so. Overflows are from the global router's final report (GRT-0096).

=========  ===============================================  ============  ===========================
commit     change                                           hold buffers  overflows left
=========  ===============================================  ============  ===========================
e4f3dd5    none                                             1,466         18 (M3 4, M5 13, M7 1)
a674994    soft blockage, 14 x 8 um, below the corner       1,570         4 (M5 1, M7 3)
5f0da7c    first global route allowed to end congested      same tree     first route passed, the
                                                                          incremental route after
                                                                          repair_design stopped
                                                                          (GRT-0232)
60806d4    M5 and M7 adjustment 0.10 instead of 0.15        same tree     3 (M5 1, M7 2)
60806d4    100 rip-up iterations (local trial)              same tree     stopped at iteration 63, the
                                                                          corner's 1 to 3 overflows
                                                                          coming and going
ac46242    hard blockage, 20 x 10 um, 50 iterations         1,574         4 (M3 1, M7 3)
bffb69b    hard blockage along the macro's whole south      1,272         0, after 4 rip-up iterations
           edge, split at the tap column
=========  ===============================================  ============  ===========================

The last row ran as a trial clone of 01b2bcf with the floorplan script of bffb69b, which writes the same
floorplan.json, using ``make route NUM_CORES=10 FLOW_CPUS=0-9``. A first trial with one box across the whole edge
failed detailed placement's check (DPL-0004, 16 taps inside the blockage). After global routing the repair met setup
(one endpoint at -8.0 ps mended) and added 132 hold buffers. Its detailed route read 30,441 violations after pass 0
and 4,431 after pass 1 (release 1.1's main route: 30,599 after pass 0, 0 after 7 passes), and was stopped in pass 2
with the session.

The congestion reports name desc_data nets at every overflow on M3 and M5, in gcells between x 0.6 and 4.0 um and
y 123.1 and 125.4 um, just below the lowest desc pin (124.16 um) and on the macro's south edge (123.12 um):

::

    capacity:2 usage:3 overflow:1   (2.2800, 123.6900) - (2.8500, 124.2600)   desc_data[12] desc_data[11] desc_data[104]
    capacity:9 usage:10 overflow:1  (0.5700, 123.1200) - (1.1400, 123.6900)   desc_data[3] desc_data[39] desc_data[2] ...

A route of the clock tree of ac46242 with the flow's layer settings and congestion allowed, written as guides, puts
85 nets on M7. 31 of them are desc_data nets on M7 in the columns at x 0 to 2.9 um, between y 111.7 and 194.4 um;
six more desc_data nets and 48 others use M7 elsewhere. The M7 overflows are therefore most likely the same wires,
taking the block's few M7 tracks at the edge when M3 and M5 are full; the report does not name their gcells.

Each report also lists ten gcells in the column at x 87.78 um, y 38.8 to 46.7 um, with no net named and usage 99 of
a capacity of 10 or 11. That column lies under the M7 supply bundle of the feed points at x 87.5 to 89.0 um. The
totals do not count them, and they did not change with any of the runs above.

Cause and fix
-------------

The desc pins sit on the west edge beside the two descriptor macros, from 124.16 to 189.8 um. Their port buffers
and input registers are placed below the lower macro, so the lowest pins' wires come straight down the edge, where
the macro's corner and the edge leave two to nine vertical tracks a gcell. Keeping cells out of the 20 um corner
(ac46242) moved 130 buffers but not the wires, because their sinks stayed below the macro at x under 40 um. The
corner blockages cut the overflow from 18 to 4; the layer adjustment and the extra iterations cut it no further.
With the whole south edge blocked (bffb69b) the sinks go east of the macro, and the wires run east on M6 before they
turn down. Moving the desc pins was not among the options, since the top's pin order is handed over.

The M5 and M7 adjustment of 60806d4 and the 50 rip-up iterations of e991fe2 stay in the flow; the run of bffb69b
needed only 4 iterations.

scan_en check
-------------

``make scan-enable`` (scripts/scan_enable.tcl) ran on the clock-tree databases, with wire parasitics estimated from
placement, since no routed database exists. Difference is the latest SE arrival less the earliest arrival at the
controller's first synchronizer flop, in ps:

=========  ======  ========  ==========  =======  =======
database   corner  domain    difference  bound    margin
=========  ======  ========  ==========  =======  =======
a674994    SS      core_clk  612.9       3,145.7  2,532.7
a674994    SS      mc_clk    594.2       3,595.8  3,001.6
a674994    FF      core_clk  402.4       3,199.0  2,796.5
a674994    FF      mc_clk    379.8       3,638.0  3,258.1
ac46242    SS      core_clk  581.4       3,180.9  2,599.5
ac46242    SS      mc_clk    642.7       3,602.5  2,959.8
ac46242    FF      core_clk  329.2       3,229.4  2,900.1
ac46242    FF      mc_clk    354.6       3,646.3  3,291.7
=========  ======  ========  ==========  =======  =======

The controllers' clock mux selects had at least 2,832.9 ps to spare. ``make scan-enable-fail``, with 10 pF on one SE
leaf net of each PLL domain, failed on the tree of a674994 as it must (-5,766.3 ps core_clk, -5,295.0 ps mc_clk).

Not checked
-----------

No detailed route, ECO, sign-off run, IR, power or hand-off views exist for the RTL of e4f3dd5. The scan-enable
figures above rest on placement parasitics. The 212 SE pins of cfg_clk flops are counted by the check but have no
bound, since they capture on scan_clk after both pulse pairs, which the tester times.

The floorplan of bffb69b was routed and signed off later; runs/signoff_8cdf6bc.rst gives that layout's figures,
the scan_en check on the routed database among them.
