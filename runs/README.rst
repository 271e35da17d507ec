Runs
====

=====================  =========  ===========  ===============  ======  =======  ========  ===  ============
run                    commit     stage        WNS (SS)         TNS     hold     overflow  DRC  area (um2)
=====================  =========  ===========  ===============  ======  =======  ========  ===  ============
synth_depth32          827903a    synthesis    .                .       .        .         .    17,509
place_ci               af0250d    placement    +150.6 ps        0       -11.8    .         .    19,770
ci_1cff205             1cff205    placement    +155.7 ps        0       -12.0    .         .    19,916
route_first            4e64822    routed       +63.1 ps         0       +0.3     0         0    38,821 (die)
=====================  =========  ===========  ===============  ======  =======  ========  ===  ============

Slack at placement is with placement parasitics and ideal clocks, setup at SS (0.63 V, 100 C) in func mode with scan
flops, 5% derates and 3% setup uncertainty, hold at FF. Area is synthesized cell area for the first run and the placed
design area (cells, taps and macros) for the two placement runs.

The routed row is signoff's, with extracted parasitics in every mode at SS, TT and FF (hold at FF); its area is the
die, with 14,128 um2 of standard cells. runs/signoff.csv is written by ``signoff run --record`` and holds the figures
that the record check compares against.

Records: synth_depth32.rst, place_ci.rst, ci_1cff205.rst, cts_tree.rst, route_first.rst, signoff_first.rst.
