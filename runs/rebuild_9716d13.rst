Rebuilt layout of 9716d13, stopped in the second route
======================================================

``make signoff NUM_CORES=14 FLOW_CPUS=0-13`` on a fresh clone of 9716d13 (region tags of $clog2(TRACKER_DEPTH) bits),
with build/ empty and the locked limits beside it, started at 13:51. Before the ECO began, the clone moved forward
to df47a4a. The commits between change only flow/eco_pairs.tcl (pads by pin name, runs/eco_hold.rst,
"Repeatability"), signoff/pending and documents; nothing that the flow read before the ECO changed. The run was
stopped in the second route's second round at 19:02, with markers on the routed block, so it has no GDS, no sign-off
verdict and no own check.

Flow
----

==============================  ==============================  ============================
stage                           figure                          time
==============================  ==============================  ============================
synthesis                       74,467 cells, 18,679 flops      4 min
placement to global route       1,486 hold buffers after the    24 min
                                tree, 40 at global route
detailed route                  30,817 violations after pass    2 h 18 min, 36.5 GB peak
                                0; 12 at the end, all Rect
                                Only on cfg_clk_port_0
ECO extraction and repair       20 clock pads, 113 cells        4 min
                                added or resized, 219 nets
                                touched
ECO route                       78,607 nets, 30,414 violations  1 h 39 min, 36.5 GB peak
                                after pass 0; 3 at the end,
                                all Rect Only on
                                cfg_clk_port_0
second route, round 1           cfg_clk_port_0 alone; 1,567     34 min
                                markers at the end
second route, round 2           32 nets; stopped                .
==============================  ==============================  ============================

Both detailed routes ran their 64 iterations. The flow's route came down to 6 markers at the 8th and then moved
between 6 and 12; the ECO route came down to 3 at the 9th and moved between 3 and 15. Before the route, the repair
session planned SS setup at +58.3 ps and FF hold at +15.0 ps (+76.9 and +15.0 ps in the run of e9ea3bb), and the pads
planned the worst cfg_clk and core_clk pair at 16.3 ps.

In round 1 the other nets kept their wires as read back from the database, and the round ended with 1,567 markers:
1,235 against VDD or VSS on M1 and M2, the read-back supply markers of the ECO runs before e9ea3bb
(runs/eco_hold.rst), and 104 on cfg_clk_port_0, 57 of them Rect Only. Round 2 took 32 nets. The second route had
turned 3 markers into over a thousand, so the run was stopped.

The markers
-----------

cfg_clk_port_0 is the cfg_clk trunk from the port buffer at the south edge to the cfg clock mux, u_cfg_mux.u_and_or,
at (57.0, 80.3) um, and runs at the trunk rule's double width on M5 and M6 (flow/cts_post.tcl). The three markers of
the ECO route lie at (55.81 to 55.86, 78.33 to 78.35) um on M5. The route there comes down from the M6 trunk by a
VIA56 at (55.836, 78.352) um and runs up on M5 to y = 79.116 um, so the markers sit at the lower end of that M5 stub,
on the via's landing. The 12 markers of the flow's route lie on the same net on M5 at y = 78.13 to 78.48 um, where
the trunk jogs between layers near that row. In the run of e9ea3bb the mux sat at (58.7, 80.9) um and both routes of
the same net ended clean.

Cause and fix
-------------

The technology LEF gives the cause. VIA56's M5 landing is 24 nm wide and 54 nm long, so it reaches 27 nm from the
cut's centre along M5, while a 48 nm stub ends 24 nm past the same centre. The landing thus stands 3 nm out of the
stub's end, and the union is not one rectangle, which M5's RECTONLY rule forbids. One marker box is the landing's
lower half, 24 nm wide and down to y = 78.325 um, and the other two start at the stub's end, y = 78.328 um (the
route's DRC report). Double width is also missing from both layers' width tables (M5: 24, 120, 216 nm and on; M6: 32,
160, 288 nm and on), though neither the router nor sign-off reported a marker for it.

Commit e2e5680 makes the trunk rule three tracks wide, 120 nm on M5 and 160 nm on M6, the next width in each table,
at the same double spacing. Every default via landing then lies inside the wire's end. In the clean run of e2e5680
no pass of either route showed a Rect Only marker (runs/signoff_8d0794e.rst).

Not measured
------------

No timing, clock, IR, DRC, LVS or view figure of the changed RTL's layout: the figures of the README stay those of
the run of e9ea3bb. The netlist-to-RTL proof of the changed RTL was run on its synthesized netlist only
(runs/rtl_proof.rst, "Tag bits in the RTL").
