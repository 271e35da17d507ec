Clock tree, first builds
========================

Runs of the clock-tree stage alone (``CTS_TREE_ONLY=1``) on the placed database of commit af0250d, timed with
placement parasitics in the flow SDC at SS (setup) and FF (hold). The figures are clock arrival at register clock
pins, from the port.

Cause and fix
-------------

The first stock build gave core_clk flops up to 938 ps of insertion and SRAM clock pins up to 1,021 ps. Three causes
showed in the expanded clock paths.

* Placement left each controller at its port on the south edge, and the tree builder then moved the mux alone to the
  middle of the die. The controller's clock gate drove 80 um of wire into the mux (240 ps slew, 106 + 136 ps).
* The SRAM clock pins, taken off the tree before it was built, were hung on a trunk net that then carried 192 fF,
  which slowed every register below it by 350 ps.
* The core_clk port's own driver took the wire to the middle of the die (94 ps).

``flow/cts_pre.tcl`` now moves each controller to the mean of its sinks and holds it there, gives the controllers'
gate and mux SLVT cells, and puts a buffer at each functional clock port. ``flow/cts_post.tcl`` gives each SRAM clock
pin a buffer of its own beside it, fed from a net above the leaf buffers nearest to it.

::

    clkbuf_2_3_0_core_clock/Y (BUFx12_ASAP7_75t_L)        39.2   444.5
    u_bank_queues.g_macro[0].u_ram.u_ram/wclk            576.9  1021.4      first build
    u_core_occ.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)     106.0   171.3
    u_core_occ.u_mux.u_and_or/Y (AO22x2_ASAP7_75t_R)     136.4   307.6      first build
    u_core_occ.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_SL)     13.6   143.1
    u_core_occ.u_mux.u_and_or/Y (AO22x2_ASAP7_75t_SL)     35.1   178.2      third build

==================================  =============  =============
SS, placement parasitics            first build    third build
==================================  =============  =============
core_clk register arrival           up to 938 ps   381 to 426 ps
cfg_clk register arrival            224 ps         379 ps
SRAM clock pins                     up to 1,021    601 (far regfile)
hold WNS at FF                      -553 ps        -96 ps
hold endpoints at FF                11,036         9,464
==================================  =============  =============

cfg_clk now has a chain of ten buffers at its port, which matches its registers to core_clk's at SS. At FF the chain
is 136 ps against the core path's 180 ps with its long port wire, so cfg_clk's registers sit about 60 ps early there
and hold repair covers the rest (DR-10).

Not yet answered: the insertion target of 350 ps at SS is missed by about 75 ps with placement parasitics, and the
tree builder balances the clock gates' branches against the free ones with two or three delay buffers, so skew at the
registers is about 45 ps at SS before the SRAM pins are counted.
