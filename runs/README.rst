Runs
====

=====================  =========  ===========  ===============  ======  =======  ========  ===  ============
run                    commit     stage        WNS (SS)         TNS     hold     overflow  DRC  area (um2)
=====================  =========  ===========  ===============  ======  =======  ========  ===  ============
synth_depth32          827903a    synthesis    .                .       .        .         .    17,509
place_ci               af0250d    placement    +150.6 ps        0       -11.8    .         .    19,770
ci_1cff205             1cff205    placement    +155.7 ps        0       -12.0    .         .    19,916
route_first            4e64822    routed       +63.1 ps         0       +0.3     0         0    38,821 (die)
signoff_clean          ff18529    routed       +75.9 ps         0       -9.2     0         0    38,832 (die)
signoff_890aba8        890aba8    routed       +82.7 ps         0       +3.8     0         0    38,833 (die)
signoff_7bc8a91        7bc8a91    routed       +76.5 ps         0       +4.1     0         0    38,833 (die)
signoff_f625a45        f625a45    routed, ECO  +76.8 ps         0       +0.4     0         fail 38,833 (die)
signoff_b0c6725        b0c6725    routed, ECO  +78.0 ps         0       +2.8     0         0    38,833 (die)
signoff_0bc63db        0bc63db    routed, ECO  +78.0 ps         0       +2.8     0         0    38,833 (die)
signoff_e9ea3bb        e9ea3bb    routed, ECO  +77.7 ps         0       +4.0     0         0    38,833 (die)
rebuild_9716d13        9716d13    ECO route    +58.3 ps (plan)  .       +15.0    .         12   38,833 (die)
signoff_8d0794e        e2e5680    routed, ECO  +63.9 ps         0       -3.3     0         0    38,833 (die)
signoff_8d0794e        8d0794e    ECO again    +62.8 ps         0       +1.7     0         0    38,833 (die)
signoff_919b7af        f85ce57    routed, ECO  +63.0 ps         0       -7.7     0         0    38,833 (die)
signoff_919b7af        919b7af    ECO again    +60.6 ps         0       -0.5     0         0    38,833 (die)
signoff_7e0232e        7e0232e    routed, ECO  +60.6 ps         0       +2.7     0         0    38,833 (die)
layout_e4f3dd5         e4f3dd5    global route .                .       .        18        .    38,833 (die)
layout_e4f3dd5         a674994    global route .                .       .        4         .    38,833 (die)
layout_e4f3dd5         ac46242    global route .                .       .        4         .    38,833 (die)
layout_e4f3dd5         bffb69b    global route .                .       .        0         .    38,833 (die)
signoff_8cdf6bc        acd5a5a    routed, ECO  +17.5 ps         0       +1.0     0         0    38,833 (die)
signoff_8cdf6bc        8cdf6bc    ECO again    +26.2 ps         0       +1.4     0         0    38,833 (die)
signoff_5869fbe        5869fbe    routed, ECO  +26.2 ps         0       +1.4     0         0    38,833 (die)
=====================  =========  ===========  ===============  ======  =======  ========  ===  ============

Slack at placement is with placement parasitics and ideal clocks, setup at SS (0.63 V, 100 C) in func mode with scan
flops, 5% derates and 3% setup uncertainty, hold at FF. Area is synthesized cell area for the first run and the placed
design area (cells, taps and macros) for the two placement runs. The tree trials' commit is that of the database they started from.

signoff_7e0232e is release 1.1, the clean run that signed off (SIGNOFF PASS, also under --release). The
layout_e4f3dd5 rows are flows of the RTL of e4f3dd5 up to global routing; the last one routes without overflow. The
two rows of signoff_8cdf6bc are one clean run of acd5a5a, whose sign-off failed on slew, an unlisted crossing and
the record, and its ECO run again at 8cdf6bc on the same routed database, which signed off. signoff_5869fbe is the
clean run of the final commit, which makes the same layout in one pass and signs off, also under --release. The two rows of signoff_919b7af are one clean run of f85ce57 and its ECO run again at 919b7af on the same routed
database; both miss hold at FF (runs/signoff_919b7af.rst). The rebuild row is the ECO repair session's plan before its route, hold at FF, and its DRC column counts the markers
that the flow's detailed route left (3 after the ECO route); that run was stopped (runs/rebuild_9716d13.rst). The
two rows of signoff_8d0794e are one clean run of e2e5680 and its ECO run again at 8d0794e on the same routed
database; the first one's hold is a shift-mode path at FF. The
routed row is signoff's, with extracted parasitics in every mode at SS, TT and FF (hold at FF); its area is the
die, with 14,128 um2 of standard cells. runs/signoff.csv is written by ``signoff run --record`` and holds the figures
that the record check compares against.

Clock-tree trials are judged after the tree with placement parasitics at SS (setup-corner arrival from the port),
before routing:

=================  =========  ==========================  =================  =================  ===========  ============
run                commit     change                      core_clk max,      mc_clk max, skew   cfg to core  hold buffers
                                                          skew                                  (worst)
=================  =========  ==========================  =================  =================  ===========  ============
cts_tree           af0250d    controllers at the root,    381 to 426 ps      .                  .            .
                              SLVT, M5 clock wires
cts_balance        4e64822    chains per branch in place  468.1, 98.3 ps     427.3, 74.2 ps     13.7 ps      11,996
                              of the builder's padding
cts_insertion      4e64822    clusters, root buffer       467.4, 104.7 ps    405.1, 74.2 ps     40.4 ps      15,263
                              removed
cts_structure      e01578d    trunks, root drivers,       364.2, 50.2 ps     327.7, 53.4 ps     18.7 ps      12,192
                              measured branch balance
hold_size          ff18529    scan order after the tree   .                  .                  .            2,628
                              (clean tree database)
signoff_890aba8    890aba8    both, routed with SPEF      339.5, 82.1 ps     304.7, 51.1 ps     26.0 ps      1,493
signoff_7bc8a91    7bc8a91    the same, scan order fixed  339.9, 83.9 ps     306.5, 52.6 ps     25.5 ps      1,494
eco_clock          95fba47    19 pads on the routed       modelled: SRAM     unchanged          16.9 ps      79 more
                              block (ECO session)         pins from 274.7                       (modelled)
signoff_f625a45    f625a45    the pads above, routed      339.5, 72.1 ps     306.5, 52.6 ps     31.0 ps      1,573
signoff_b0c6725    b0c6725    27 pads against every       339.7, 72.2 ps     306.5, 52.6 ps     20.3 ps      1,704
                              start, routed
signoff_e9ea3bb    e9ea3bb    the same, whole block       339.7, 71.0 ps     306.3, 53.0 ps     17.4 ps      1,704
                              routed again, pad trim
signoff_8d0794e    e2e5680    trunks three tracks wide    333.6, 64.5 ps     304.2, 50.9 ps     18.0 ps      1,524
signoff_8d0794e    8d0794e    ECO again with a shift      335.4, 66.7 ps     305.6, 51.7 ps     20.0 ps      1,524
                              pass
signoff_919b7af    f85ce57    pads planned to 13 ps,      337.3, 66.3 ps     303.0, 49.6 ps     15.4 ps      1,524
                              trim of tree buffers
signoff_919b7af    919b7af    ECO again, pad wires in     341.7, 73.5 ps     305.3, 51.7 ps     15.6 ps      1,524
                              the repair's timing
signoff_7e0232e    7e0232e    clean run, hold trim after  341.7, 73.5 ps     305.3, 51.7 ps     15.6 ps      1,524
                              the ECO route
signoff_8cdf6bc    8cdf6bc    slew repair in the ECO, on  349.2, 77.4 ps     304.3, 58.4 ps     16.3 ps      1,404
                              the route of acd5a5a
signoff_5869fbe    5869fbe    clean run, same layout      349.2, 77.4 ps     304.3, 58.4 ps     16.3 ps      1,404
=================  =========  ==========================  =================  =================  ===========  ============

The sign-off rows' tree figures are from the routed database with its SPEF, and their hold buffers are those of the
tree and global route together, with the ECO's 79 for f625a45 and the 210 cells that the ECOs of b0c6725 and e9ea3bb
each added or resized besides their pads. The eco_clock row is the ECO session's model on the routed database of 7bc8a91 and of the
clean run of 52acca5, which repeats it (runs/cts_structure.rst); its route did not finish (runs/eco_hold.rst) until
the run of f625a45, whose row gives the routed figures.

Records: synth_depth32.rst, place_ci.rst, ci_1cff205.rst, cts_tree.rst, route_first.rst, signoff_first.rst,
cts_balance.rst, cts_insertion.rst, ir_feed.rst, signoff_clean.rst, cts_structure.rst, hold_size.rst, ir_grid.rst,
rtl_proof.rst, eco_hold.rst, signoff_890aba8.rst, signoff_7bc8a91.rst, signoff_f625a45.rst,
signoff_b0c6725.rst, signoff_0bc63db.rst, signoff_e9ea3bb.rst, rebuild_9716d13.rst, signoff_8d0794e.rst, signoff_919b7af.rst,
signoff_7e0232e.rst, layout_e4f3dd5.rst, signoff_8cdf6bc.rst, signoff_5869fbe.rst.
