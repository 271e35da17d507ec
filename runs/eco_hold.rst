Hold ECO on the routed block
============================

The clean-checkout sign-off of ff18529 (runs/signoff_clean.rst) missed hold on the descriptor inputs, and this run
wrote the hold ECO and tried it on a copy of that run's routed results (results, logs, reports, objects and
floorplan of the clean build in a clone of the repository), with ``make do-eco NUM_CORES=3 FLOW_CPUS=11-13``.

Cause
-----

::

    fail hold/func/FF: -0.009218 ns, desc_data[424] to u_desc_queue.port_data[424]; 38 of 38767 endpoints miss

The 38 endpoints are all ``u_desc_queue.port_data`` registers fed from ``desc_data`` through one input buffer. The
same paths miss in capture mode (-9.2 ps at FF) and at TT (-4.0 ps), and shift mode passes. The worst path at FF
in sign-off's report:

==============================================================  ============
point                                                           time
==============================================================  ============
reference register u_xlat.way_valid[756], early clock           227.1 ps
desc_data[424] through input1083 to the D pin                   251.9 ps
capture clock at port_data[424], late, behind clock gate        248.1 ps
with 8 ps uncertainty and 5.0 ps library hold                   261.1 ps
==============================================================  ============

An input's minimum delay of 0 ps stands against the early clock of one register near the mean arrival, which the
SDC picks each time it is read. The capture register sits behind a clock gate, 21 ps later than the reference and
with the 5% derate on its whole latency, and only one buffer lies between the port and its D pin.

The flow's SDC holds the same budgets as the func and capture SDCs (400 ps maximum and 0 ps minimum against
core_clk on the west-edge inputs), so no budget is missing from it. What differs is the reference register. The
tree step read the SDC once (cts_post.tcl) and ``write_sdc`` froze the register it chose,
``u_bank_queues.g_bank[11].u_read_pointer_sync[2].stage_q[1]``, into 4_cts.sdc, 5_1_grt.sdc and 6_final.sdc. The
hold repair after global routing then worked against that register and ended with every endpoint at +10.0 ps or
better. On the same global-route database at FF, that register's clock arrived at 248.1 ps, against 227.5 ps at the
register that a fresh read of the func SDC picks (``u_xlat.page_buffer[9][0]``). The frozen budget was therefore
20.6 ps easier than sign-off's, and that hid the miss.

Extracted parasitics are not the cause. With the func SDC read afresh, the worst of these paths reads -15.4 ps on
the global-route estimate and -10.0 ps extracted from the routed database (both corners loaded), against sign-off's
-9.2 ps at FF alone. The clock latency the flow saw also moved after the tree. In sign-off the frozen register sits
only 2.3 ps above the mean, so the choice was no worse than any other when it was made. About 5 ps between the
flow's +10.0 ps and the fresh -15.4 + 20.6 ps remain unexplained. The flow's SDC leaves test_mode free, so the
controllers' muxes pass core_clk on both inputs there, and this was not followed up.

Fix
---

flow/eco_hold.tcl runs between detailed routing and the finish stage (``make eco``). It reads 5_2_route.odb, which
stays as routed, extracts it with the platform's rules and cut resistances (the SPEF equals sign-off's byte for byte
apart from the date), and reads it once for each corner. It reads the func SDC afresh, so the port budgets stand
against the routed tree. The func SDC was chosen over the flow's because the flow's leaves scan_en free and, with any
margin, pulls in the shift paths. At FF, 3,901 endpoints have less than 15 ps, and 556 do in shift mode. Capture
times these port paths exactly like func, and shift has no budget on them.

Repair runs in two passes. Every endpoint gets a margin of 5 ps, and then the paths from input ports get 15 ps, with
register launches taken out of the hold check for that pass. The port margin covers the reference register that
sign-off picks anew at each corner and the 4 to 6 ps that flat timing at the top loses. Existing cells are locked
during repair and legalization, so only the new buffers move. The touched nets lose their wires, global routing
runs incrementally and the detailed router runs on the result. Filler cells and supplies follow, and the database is
written as 5_4_eco_hold.odb, which the finish stage reads as 5_route.odb.

Results
-------

=================================  =====================  ===========================
figure (FF unless noted)           clean run, sign-off    after ECO repair, ECO session
=================================  =====================  ===========================
hold func, desc_data paths         -9.2 ps (38 miss)      +15.0 ps
hold func, every endpoint          -9.2 ps                +5.1 ps
hold func at TT                    -4.0 ps                not timed
hold capture                       -9.2 ps                not timed
hold shift                         +2.5 ps                not timed
setup func (SS)                    +75.9 ps               +75.9 ps
buffers                            .                      577 (154 and 423)
nets rerouted                      .                      1,051
=================================  =====================  ===========================

The ECO session's figures are with extracted parasitics for the old nets and the resizer's estimate for the new
ones. Extraction and repair took 7 minutes on 3 threads and 3.6 GB, and gave the same 577 buffers in two runs.

The first detailed route kept every net's guide from the global-route stage. Pin access took 15.7 minutes, and the
router then routed the whole block again over the wires that were already there. The first pass reached 30% with
1,136,583 violations, 37.4 GB and 22.8 minutes, and the run was stopped, since the clean run's full route needed
35.6 GB at 8 threads and the machine is shared.

The script now clears the guides of the nets that it did not touch, which left 10,215 guides against 978,358. The
second run repeated the repair exactly (577 buffers, 1,051 nets) and spent 12.4 minutes in pin access. Its first
pass reached 10% with no violation after 8.4 minutes and 17.7 GB, but the router's memory kept growing with the
block rather than the change, and the run was stopped at 30 GB, 10 minutes into that pass, with 13 GB left on the
machine. At this rate one pass takes about 80 minutes on 3 threads, so an ECO route on this block costs about as
much as a full detailed route.

Not checked
-----------

No ECO database was routed, so the finish stage, GDS and the sign-off run on the result (slack, routing and drc)
were not reached, and the figures after repair are the ECO session's only. TT, capture and shift were not timed
after the repair. DRT-1231 was not met in those runs (see the run of 7bc8a91 below). ``make gds`` runs the stage
between detailed route and the finish stage, and ``make eco`` runs it alone.

The global-route stage now reads the flow SDC again before its repair (flow/global_route_pre.tcl), so that the port
budgets pick their reference registers on the repaired tree.

In the sign-off run of 890aba8
------------------------------

On that run's routed database the stage's own session read FF hold at +3.8 ps before repair, so the routed block
already met hold, and sign-off later found hold met in every mode at SS, TT and FF on it (runs/signoff_890aba8.rst).
The two margins then added 57 cells (1 for the 5 ps margin, 56 on port paths for 15 ps) and rerouted 114 nets.
Pin access and the first pass started with 0 violations, but the route was killed by the kernel at 31 GB after
5.5 minutes, while the sign-off checks of the pre-ECO database shared the machine. The stage needs the machine's
memory to itself, as a full detailed route does, and its route is still unproven.

In the sign-off run of 7bc8a91
------------------------------

The stage had the machine to itself. Its session read FF hold at +4.1 ps before repair, at
u_tracker.remaining[15][1]. The two margins added 61 cells (3 hold buffers for the 5 ps margin, 58 on port paths for
15 ps) and rerouted 122 nets. FF hold then read +15.0 ps at u_desc_queue.port_data[195], and SS setup +76.9 ps.

Pin access and the first pass started clean. Five minutes in, between 10% and 20% of the first pass at 31 GB, the
router stopped:

::

    [ERROR DRT-1231] Pin u_issue.head_first\[13\]\[53\]$_DFFE_PP_/SE does not have access point

That pin is on a net that the ECO did not touch. The retry in the script looked for the pin in the error's own
text, which holds only "DRT-1231", so the stage failed with "no net found".

Commit b4e1d75 reads the pin from the log instead. It destroys the wires of the signal nets of every cell within
2 um of the pin's cell, gives those nets back the guides that had been cleared, and routes again. It removed the
wires of 194 nets, and the same pin failed at the same point. The second route then restarted the whole block, with
1,153,900 violations and 38.5 GB at 40% of the first pass after 12.5 minutes, and it was stopped.

Since de9507a the stage stops at the first DRT-1231 and names the pins. Sign-off and the own checks of that run
therefore read the routed database before the ECO, which already meets hold. The ECO's route is still unproven.
Leads for the next attempt: the new buffers' placement beside u_issue.head_first[13][53] (the padding that they got
against locked neighbours), and the router's pin access on an instance that the ECO left in place.

Wires that end on a cell edge
-----------------------------

The stop does not need the ECO. The routed database of 7bc8a91 (5_2_route.odb), read back and routed again with
no change, stopped the same way, between 10% and 20% of the first pass:

::

    [ERROR DRT-1231] Pin u_issue.head_first\[13\]\[53\]$_DFFE_PP_/SE does not have access point

The pin's shapes span x = 139.639 to 140.678 um. Its net's M2 wire has a point at x = 139.650 um, which is a
global-route cell edge (0.57 um cells, 245 of them from the die's edge) and, at seven cells a worker, the right
edge of a first-pass worker. The pin's access point is at 139.653 um, in the next worker. Read back from the
database, the wire's end on that edge counts as a connection to the pin in the left worker, which has no access
point for it, and the router stops.

The stage now finds every net with a wire point on a cell edge inside one of its pins, destroys its wire and keeps
its guide, so that the router routes it again from the pins (``boundary_nets`` in flow/eco_hold.tcl). Workers are
whole cells and their offset changes from pass to pass, so every cell edge counts, not only the first pass's.

=================================================  ==============================================
run on the routed database of 7bc8a91              result
=================================================  ==============================================
no change, first pass only                         DRT-1231 on the same pin, 10% to 20% in
34 nets on first-pass edges rerouted, first pass   100% with 1,644 violations, no DRT-1231
every cell edge                                    322 nets found in 19 s, every one with a guide
=================================================  ==============================================

Both runs were limited to one pass (``-droute_end_iter 1``), and the second was killed by the kernel at 32.6 GB
after that pass, beside the detailed route of the next clean run. Later passes, whose workers sit on other cell
edges, were not run outside the clean run.

In the clean run of 52acca5
---------------------------

``make signoff NUM_CORES=8 FLOW_CPUS=0-7`` on a fresh clone of 52acca5 repeated the run of 7bc8a91 up to the
routed database (108 hold buffers at global route, the same violation counts pass by pass in detailed route, 0 at
the end). Before the ECO stage began, the clone was moved to 95fba47, which changes only the ECO's scripts, its
settings in flow/config.mk and this record, so that the stage carried the clock pads (runs/cts_structure.rst) and
every cell edge.

The repair session read FF hold at +4.1 ps and SS setup at +76.9 ps, placed 19 clock pads, and the hold repair then
left FF hold at +15.0 ps and SS setup at +76.9 ps, with 98 cells added. 188 nets were touched and 322 more lost their
wires on cell edges. The route passed 10% and 20% of its first pass with no violation and no DRT-1231, and then read
1,137,219 violations at 30% and 2,501,669 at 80% (38 GB), the picture of the whole block routed again over its own
wires. It was stopped.

The first guess was the session: the repair session's global router still holds every net's route after
``global_route -end_incremental``. Since b72bea0 the repair session writes 5_4_eco_placed.odb, and
flow/eco_route.tcl routes it in a session of its own, after checking that every net without a wire has a guide.
That route read 510 nets to route and 16,710 guides, passed 10% and 20% with no violation, and read the same
1,137,219 violations at 30%, so the guess was wrong, and the route was stopped.

The cause is still open. The re-entry run above, on the same routed database with 34 edge nets rerouted and no
ECO, read 641 violations at 30%. The two differ in the ECO's 98 new cells and their legalization, its 188 touched
nets, and 288 more edge nets, among them scan-enable nets of up to 118 pins; the last markers before 30% name
scan-enable nets (net10474, net10733, net10885). One of them was then routed apart: all 322 edge nets rerouted
on the routed database without the ECO (one pass) read 1,305 violations at 30% and ended the pass with 3,557 and
no DRT-1231, so the edge nets are not the cause,
and what remains is the ECO's cells, their legalization and the 188 touched nets. The next step is to route those
apart, for instance the hold buffers without the clock pads. The separate route session stays, since it lets the
route start again without the repair.

The clean run of 52acca5 therefore stopped at the ECO. Its routed database before the ECO repeats that of 7bc8a91
pass for pass, whose sign-off is in runs/signoff_7bc8a91.rst. The section below found the cause, and the ECO run of
f625a45 (runs/signoff_f625a45.rst) finished on that database.

The extractor rewrites the wires
--------------------------------

The markers before 30% were tiny M2 boxes (18 by 36 nm) on nets that the ECO did not touch, such as net10470 at
(9.61, 57.19) um, where no new cell stands. Every wire of 5_4_eco_placed.odb was then decoded and compared with
5_2_route.odb: all 78,092 wires differed. The routed database stores each wire as the router's segments, vias and
patch rectangles; the ECO database held each as one tree from pin to pin, with no patch rectangle left. A session
that reads 5_2_route.odb and runs ``extract_parasitics`` alone gives the same rewrite on the first net checked
(_000007_), and one that runs the incremental global route alone leaves the wire as it was. The extractor orders
each net's wires into a tree before it extracts them, and the ECO session wrote its database after that. Without the
patches, the router's markers fall on untouched nets all over the block. The earlier figures of about 1.1 million
violations at 30%, with all guides kept and in the second route after DRT-1231, came from sessions that had
extracted the block as well.

Since cfdf7e2 the stage extracts in a session of its own that writes only the SPEF (flow/eco_extract.tcl), and the
repair session reads that SPEF. The final report's extraction comes after its database is written, so sign-off's
database is not affected. On the routed database of the clean run of 52acca5:

===============================================  =====================  =====================
5_4_eco_placed.odb against 5_2_route.odb          before cfdf7e2         cfdf7e2
===============================================  =====================  =====================
wires identical                                   0 of 78,092            77,680 of 77,680
wires removed for the route                       —                      412
ECO cells, FF hold, SS setup                      98, +15.0, +76.9 ps    98, +15.0, +76.9 ps
first pass at 30%                                 1,137,219 violations   1,555 violations
===============================================  =====================  =====================

The route with cfdf7e2 let every pass run, and it did not converge: 5,135 violations after pass 0, then 1,517,
1,438, 1,280 and 1,270 after pass 4, all but a few of them metal spacing on M1 and M2, at 11 to 25 minutes a pass
and 31 to 33 GB. It was stopped in pass 5. Since f625a45 the route ends after pass 2
(``ECO_ROUTE_END_ITERATION``), and the stage reports what is left (FLW-51). The same database routed that way
left 1,438 violations in 5_4_eco_hold_drc.rpt, sorted here against the wires of 5_2_route.odb:

=============================================================  ==========
markers of the ECO route, after pass 2                          count
=============================================================  ==========
spacing between an untouched net and VSS or VDD, M1 and M2      1,063
spacing between untouched nets or an old cell, M1 and M2        205
any marker with a rerouted or new net                           170
=============================================================  ==========

The untouched nets' wires are those of the routed database, shape for shape, where the router ended with no
violation, and no new cell is among the markers' sources. The router reports them when it reads those wires
back, and since those nets have no guide it does not reroute them. Sign-off's DRC on the GDS decides what they
are (runs/signoff_f625a45.rst). The 170 markers on rerouted nets were not looked at one by one.

Pads against every start, and parasitics after the pads
-------------------------------------------------------

The ECO run of f625a45 met FF hold by +0.4 ps at u_desc_queue.u_ram.u_ram_low/wd_in[98], where its repair session
had left +15.0 ps at the ports and at least the 5 ps margin elsewhere, and its cfg_clk match read 31.0 ps where the
session had planned 16.9 (runs/signoff_f625a45.rst). A session on the routed database of the clean run of 52acca5,
with the scripts of f625a45, read the SRAM input and its clock pin before the pads, after them, and after the SPEF
was read again:

=============================================  ==============  ==============  ==================
u_desc_queue.u_ram.u_ram_low                   before pads     after the pad   SPEF read again
=============================================  ==============  ==============  ==================
clk, latest arrival (SS)                       256.0 ps        274.7 ps        289.7 ps
wd_in[98], FF hold slack                       +17.1 ps        +5.4 ps         -1.3 ps
=============================================  ==============  ==============  ==================

A pad disconnects the pin from its tap net, and the timer then drops that net's extracted parasitics, so the
repair saw every sink of the tap net 15 ps early and passed the SRAM input. The pairs had a second fault: each end
was paired with the start of its worst path alone, and u_cfg.s_axil_rdata[1], the end of a read mux, then read
31.0 ps from u_xlat.miss_page[1], which the pads had not seen. A third was found on reading the session: the global
route hook, sourced for its layer adjustments, read the flow's constraints over the functional ones.

Since b0c6725 the pads pair every start register of an end, the session reads the SPEF again after each round of
pads, a second round starts from the latencies as timed with the first round's pads, and the session takes only the
layer adjustments from the hook (flow/global_route_layers.tcl). The same routed database, in the repair session:

=============================================  ==========================  ==========================
repair session, clean run of 52acca5            f625a45                     b0c6725
=============================================  ==========================  ==========================
cfg_clk and core_clk pairs                      80                          100
clock pads                                      19                          27 (26, then 1)
worst pair, planned                             16.9 ps                     16.9 ps
worst pair, as timed with the pads              not timed                   19.6 ps, then 16.9 ps
earliest SRAM pin as timed (SS)                 not timed                   core_clk 284.9, mc_clk 253.8 ps
cells added or resized                          98                          237
nets rerouted (ECO, cell edge)                  188, 322                    461, 322
=============================================  ==========================  ==========================

How the 139 further cells divide between the SRAM inputs that the parasitics now show and the functional
constraints was not measured.

A second route where a rerouted net meets an untouched one
-----------------------------------------------------------

The ECO run of b0c6725 left two shorts on M2 after pass 4 (runs/signoff_b0c6725.rst), each between a rerouted net
and an untouched one: desc_data[90] with net11046, and net12599 with net1062. In the ECO route only the rerouted
nets have guides, so the router could move one side of each short and not the other. Since 0bc63db,
flow/eco_clean.tcl reads the route's report, takes every marker that involves a rerouted net, and routes both of its
nets again: their wires are removed, a global route of the block gives them guides (the incremental global route
gave none to a net without one), every other net's guides are cleared, and the detailed route runs passes 0 and 1
(``ECO_CLEAN_END_ITERATION``). Passes 2 to 4 of the first route changed only the markers on untouched wires.

On the routed ECO database of b0c6725, with the script as first run (the antenna, fill and supply steps were
moved to flow/eco_fill.tcl afterwards, unchanged):

=============================================  ==========================
second route                                    figure
=============================================  ==========================
markers involving a rerouted net                2 (shorts), 4 nets
markers after passes 0 and 1                    1,446, then 1,423
markers left on the 4 nets                      1: net1062 to VSS, M3 spacing at (39.23, 190.08) um
time, memory                                    1 h 00 min, 34.0 GB peak
=============================================  ==========================

Pass 0 works through the whole block, which takes most of the hour, however few nets are routed.

Rounds of the second route
--------------------------

The second route of 0bc63db left one marker on its nets, an M3 spacing between net1062 and VSS
(runs/signoff_0bc63db.rst). Since 369e1c7 the second route runs in rounds, one a session, each on the markers that
the round before left on its nets, up to ``ECO_CLEAN_ROUNDS`` (3), and a marker against VDD or VSS blocks its layer
and box for that round's routes. Round 2 on the database of round 1 read one marker and one net (net1062) and blocked
one supply marker. Its pass 0 ended with 1,425 markers after 37 minutes, and the run was lost with its machine
during pass 1, so its result is unknown.

Pad threshold voltages on the extracted route
---------------------------------------------

The repair session plans the pads without parasitics on their own nets. flow/eco_trim.tcl runs after the stage's last
route, on its extraction (flow/eco_extract.tcl, in a session of its own). For the worst cfg_clk and core_clk pair
outside ``ECO_MATCH_LIMIT`` (17 ps), the pad driving the early register takes the next slower threshold voltage
(SL, then L, then R), which keeps its footprint, pins and wires, so nothing is routed again. A swap stands only if
the pair comes nearer, no other pair leaves the limit and FF hold gets no worse below 0. On 6_final.odb of the ECO
run of b0c6725, with its SPEF:

=============================================  ==============================
swap                                           pair difference
=============================================  ==============================
clock_pad_eco_17 to L                          -20.3 to -17.0 ps
clock_pad_eco_7 to L                           -17.7 to -14.3 ps
=============================================  ==============================

The worst pair is then 17.1 ps, u_cfg.s_axil_rdata[8], whose registers have no pad, and FF hold stays at +2.8 ps.
The session took 2 minutes. The clock-skew check's script, run in a session with both swaps made on that database,
read 17.1 ps at SS; that database was not signed off.

The whole block routed again
----------------------------

In every ECO run so far the route read the untouched nets' wires back from the routed database, and the router
reported about 1,270 markers on them, most between those wires and VDD or VSS on M1 and M2 (runs/signoff_b0c6725.rst).
They never cleared, since those nets had no guides, and they made each pass of the route and each round of the
second route work through the whole block, for one or two markers on rerouted nets. Since e9ea3bb the repair session
removes the wires of every net but the supplies after the incremental global route, which keeps every net's guides,
and flow/eco_route.tcl runs the detailed route to its end. No wire is read back, so the cell-edge search goes.

In the clean run of e9ea3bb (runs/signoff_e9ea3bb.rst), on 14 threads:

=============================================  ==========================  ==========================
figure                                          flow's detailed route       ECO route
=============================================  ==========================  ==========================
nets routed                                     every net                   78,329 (461 touched)
violations after each pass                      30,202, 4,081, 2,773, 48,   30,415, 4,103, 2,586, 50,
                                                12, 6, 6, 0                 4, 4, 0
time, memory peak                               1 h 17 min, 36.3 GB         1 h 12 min, 35.8 GB
=============================================  ==========================  ==========================

The second route found no marker to take, so its first round only copied the database.

Repeatability
-------------

A repeat of release 1.0, the clean `make signoff` of de07423 on the same 14 threads, matched the run of e9ea3bb in the
synthesized cells and in the main detailed route's first pass (30,202 violations), but not in the ECO route's
(30,415 in the run of e9ea3bb, 30,401 in the repeat). To find the step that varies, the ECO's first two sessions were
run again on the routed database of the run of e9ea3bb (5_2_route.odb) at NUM_CORES=14, each pinned to one core, and
their outputs compared with that run's:

==========================================  =================================================================
step                                        result
==========================================  =================================================================
extraction (flow/eco_extract.tcl)           the same SPEF, byte for byte apart from its date
repair and pads (flow/eco_hold.tcl)         the same cells, places and connections, but clock_pad_eco_25 and
                                            clock_pad_eco_26 swapped names, and with them their nets
==========================================  =================================================================

The repair's log lists the three registers of one pad group in another order. The cfg_clk and core_clk pairs were
sorted by their STA handles, which are addresses that change from run to run; their order sets the order in which the
pads go in, and so the pads' names. The router orders its work by net, so a swap of two names is enough to start the
route from another state. Since d78b0c4 the pairs are sorted by pin name (flow/eco_pairs.tcl). Run twice with that
sort on the same database, the repair wrote the same database, byte for byte; against the run of e9ea3bb only the
names of two pairs of pads differ (10 and 11, 25 and 26). The pad trim (flow/eco_trim.tcl) reads the same list. The
ECO route itself was not repeated on a fixed input; the flow's main detailed route, which repeated in both runs, is
the evidence that the router repeats at a fixed thread count.

Shift mode
----------

The clean run of e2e5680 (runs/signoff_8d0794e.rst) met every target but one path in shift mode at FF:

::

    FAIL  slack        59 of 60 items passed, 423 s
            fail hold/shift/FF: -0.003302 ns (at least 0), mc_in_reset_q$_DFF_P_/QN to
            u_cfg.u_sync_mc_in_reset.stage_q[0]$_SDFF_PN0_/D; 1 of 38177 endpoints miss, by 0.003302 ns in all

In func the path crosses from mc_clk to cfg_clk into a synchronizer and has no hold relation. In shift both flops are
on scan_clk, launched through mc_clk's controller at 171 ps and captured through cfg_clk's mux and seven pads at 239
ps (FF), so the path has a hold check there. The repairs after the tree and at global route time every clock at once,
but the route and the ECO's clock pads came after them, and the ECO repaired hold with the functional constraints
only. Since 8d0794e the ECO's repair session has a third pass in shift mode. OpenROAD's resizer aborts once a second
mode is read (``read_sdc -mode`` in the same session, tried on this database), so the pass turns the functional
constraints into shift's in place: test_mode and scan_en at 1, the port pass's cut on register launches taken back,
and no hold relation at the ports, as in the shift constraints. On the database of e2e5680 it found one endpoint under
the 5 ps margin and put one buffer on it; shift hold then read +31.3 ps at SS and +7.2 ps at FF before the route.

Routed again at 8d0794e on the same database, the block gave SIGNOFF PASS with hold at +1.7 ps at FF in every mode, on
a path inside cfg_clk; the path of mc_in_reset_q is no longer among the worst of the shift report. The route after the
pass moved the cfg_clk and core_clk pairs, and one ended at 20.0 ps against the limit of 20 ps
(runs/signoff_8d0794e.rst).

Clock match after the route
---------------------------

In the ECO run of 8d0794e the trim found three pairs over 17 ps and swapped nothing, since none of their early
registers had a pad: u_cfg.refill_bank[0] at 20.0 ps, u_cfg.refill_row[15] at 18.9 ps and u_cfg.refill_bank[1] at
17.0 ps. The plan had left refill_bank[0] at 16.0 ps, inside the limit, and the route moved it by 4 ps. Two changes
came in with f85ce57:

* The plan works to ``ECO_PLAN_LIMIT`` (13 ps), 4 ps inside the trim's 17 ps.
* The trim tries the early register's pads first, nearest first, then the tree buffer that drives them or the
  register. A swap stands when the pair comes nearer, no pair that was inside the limit leaves it, no sink of the
  buffer ends later than its clock's latest register before the trim, and neither setup nor hold gets worse below 0.

Both were run on the databases of the run of e2e5680 with its ECO at 8d0794e, each in a session of its own:

=============================================  =================================================================
session                                         result
=============================================  =================================================================
plan on 5_2_route.odb with its extraction       28 pads in two rounds (19 before), worst pair 12.8 ps as timed
                                                with the pads (16.0 ps before)
trim on 5_6_eco_clean.odb with its extraction   clkbuf_3_3_0_cfg_clk_root_regs to LVT: 20.0 to 15.1 ps;
                                                clkbuf_3_6_0_cfg_clk_root_regs to LVT: 17.0 to 12.5 ps; worst
                                                pair 15.7 ps, hold +0.5 ps, setup +61.2 ps
=============================================  =================================================================

The trim session's slacks are the worst of both corners, loaded together; that database was not signed off with the
swaps.

In the clean run of f85ce57 (runs/signoff_919b7af.rst) the trim found 14 pairs over 17 ps after the route, the worst
at 19.9 ps, and swapped seven cfg_clk tree buffers to LVT; the clock-skew check then read 15.4 ps at SS. Hold,
however, missed at FF: -7.7 ps from u_cfg.timing0[9] to the scan input of u_cfg.refill_bank[0], in every mode. The
trim session already read hold below -8.9 ps before its first swap, so the route, not the trim, had moved it.

Pad wires in the repair
-----------------------

The repair session reads the extraction again once the pads are in. A pad stands where its pin was, so the old net's
extracted wire runs to the pad's input, but the SPEF named the moved pin, which is no longer on that net. OpenSTA
dropped that connection (STA-1651, 184 warnings in the run of f85ce57), and the pad's input took the driver's output
time with no wire. Each padded register therefore read early by its wire's delay: 14.1 ps at FF from
clkbuf_3_3_0_cfg_clk_root_regs to clock_pad_eco_15, the pad in front of refill_bank[0]. The repair left every FF hold
path at +15.1 ps or more, and the one into that register was -7.7 ps once routed; the plan's later rounds also worked
on early latencies.

Since 919b7af, flow/eco_clock.tcl writes a copy of the extraction (5_4_eco_hold_padded.spef) in which each moved pin's
node is the input of the first pad in front of it, under a name map entry of its own, and reads that copy. On the
routed database of f85ce57 the session then gave no STA-1651, FF hold at -7.9 ps with the pads and before the repair,
and 32 pads in three rounds, with the worst pair at 12.0 ps as timed.

Routed again at 919b7af on the routed database of f85ce57, the ECO put in 32 pads in three rounds and 85 cells in
all, and the trim swapped two cfg_clk tree buffers to LVT; the cfg_clk match read 15.6 ps at SS. Hold missed by
0.5 ps at FF at one endpoint, u_desc_queue.u_ram.u_ram_high/wd_in[132] from u_desc_queue.port_data[388], which the
repair had left above its 5 ps margin before the route (runs/signoff_919b7af.rst).

Hold after the ECO route
------------------------

The ECO route lays every wire again, so no slack of the repair session is final. Since aebe06f the trim, after its
pair swaps, takes each endpoint under ``ECO_TRIM_HOLD_MARGIN`` (2 ps) and gives the cells of its path, from the
endpoint back, a slower threshold voltage one at a time, keeping a swap when the endpoint comes up and the worst setup
slack stays at ``ECO_TRIM_SETUP_GUARD`` (30 ps) or more. Nothing is routed again. On the ECO database of 919b7af with
its extraction (both corners loaded, 5 minutes on one thread):

=============================================  ==============================
swap                                           result
=============================================  ==============================
u_desc_queue.port_data[388] to RVT             wd_in[132] hold -0.5 to +9.0 ps
=============================================  ==============================

The worst hold was then +2.7 ps and the worst setup +58.8 ps. Run through the flow on the same database and finished
again, the GDS passed ``signoff run --only slack`` (hold +2.7 ps at FF, setup +60.6 ps at SS) and the clock-skew
check (runs/signoff_919b7af.rst, "The trim of aebe06f"); the other checks were not run on it.

In the clean run of 7e0232e (runs/signoff_7e0232e.rst), whose stages up to the trim repeated every count of the runs
above, the trim made the same swap with the same figures, and the full sign-off passed with hold +2.7 ps at FF.

Slew on the routed wires
------------------------

The sign-off run of the clean flow of acd5a5a failed the electrical check: 75 pins over the Liberty slew limit of
0.32 ns at SS, 72 at TT and 96 at FF, in every mode. Each pin read back was on one net, a BUFx10 from the placement
repair driving 115 AO32 inputs of xlat's install write over 9 x 28 um, at up to 0.342 ns at SS and 0.359 ns at FF.
Placement repairs slew with a 20% margin on estimated wires, and the routed net came out above it. The earlier layouts
had no such pin.

Since c08ee35 the ECO runs ``repair_design`` with a 10% margin (``ECO_SLEW_MARGIN``) on the extracted parasitics,
before the clock pads. On the routed database of acd5a5a the ECO's timer counted 39 pins over the limit (sign-off
counted 75 at SS; the difference was not traced), and the repair put 3 buffers into 3 nets, after which it counted
none. In c08ee35 the new buffers were locked with the placed cells and left off the sites, and ``check_placement``
stopped the ECO (DPL-0033); since 8cdf6bc they stay free for the legalization of the hold buffers.

With the repair, the ECO's own setup figure at the clock gate ``_128885_`` rose from 19.9 to 61.2 ps, but that
figure counts the new buffers' nets without wires: after the ECO route the trim read 26.2 ps, and sign-off the
figures in runs/signoff_8cdf6bc.rst.
