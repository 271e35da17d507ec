Clock tree: insertion delay (trial, not adopted)
================================================

The third attempt at the insertion target, after the stock tree was moved to controllers at the root with SLVT
buffers and M5 clock wires (938 to 448 ps routed, runs/cts_tree.rst) and after the branch balance of
runs/cts_balance.rst. It read the tree database of the routed pass's flow at SS with placement parasitics
(scripts/clock_skew.tcl and a per-sink table), tried edits in STA on that tree, and rebuilt the tree from the placed
database on 4 threads.

Where the delay is
------------------

================================================  =====================  ==========
point on core_clk (SS, placement parasitics)      arrival                mc_clk
================================================  =====================  ==========
port buffer output                                32.5 ps                .
controller clock gate, after 107 um and the       105.3 ps               .
tree builder's root buffer
controller mux output                             156.6 ps (61 ps slew)  175 ps
deepest branch without delay buffers              about 400 ps           .
latest register with the builder's delay buffers  487.8 ps               427.3 ps
================================================  =====================  ==========

The free register tree is ten buffers deep, three of them delay buffers worth 74 ps, and the balancer pads every
branch towards the worst branch's average, overshooting by 60 to 75 ps. In STA, BUFx24 at the port, at the root, as a
repeater halfway along the port wire or for all 1,788 upper tree buffers made the tree 6 to 20 ps slower: the stages
are limited by the buffers' own delay, not by the wire.

Trials
------

==========================================  ==================  ==================  ==========  =============
tree (SS, placement parasitics)             core max, skew      mc max, skew        cfg max     cfg to core
==========================================  ==================  ==================  ==========  =============
stock settings                              487.8, 104.7 ps     427.3, 74.2 ps      435.0 ps    41.0 ps worst
clusters of 30 flops and 40 um, gates 16    485.9, 98.8 ps      430.7, 80.4 ps      434.9 ps    56.1 ps worst
and 80 um
root buffer on the port net removed, nine   467.4, 104.7 ps     405.1, 74.2 ps      414.0 ps    40.4 ps worst
cfg delay buffers
==========================================  ==================  ==================  ==========  =============

Larger clusters made the free trees shallower, but the balancer padded them back with more delay buffers.
The option -delay_buffer_derate had no effect in this OpenROAD build. Removing the single-load root buffer saves
about 20 ps a clock; with hold repair it gave 15,263 hold buffers and the same -10.7 ps final hold WNS as before.

Result
------

No tree setting reaches 350 ps, since the deepest branch alone arrives at about 400 ps. The 20 ps saving was not
routed and is not in the flow. The target stays open (clock_insertion in signoff/pending); what remains is a
rebalance after the tree is built, which the branch-balance trial showed costs hold margin, or a tree with fewer
gated branches.
