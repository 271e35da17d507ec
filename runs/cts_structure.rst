Clock tree: trunk, trim and branch balance
==========================================

The fourth attempt at the insertion target changes the structure instead of the tree builder's settings. It starts
from the placed database of the current scan stitcher and builds the tree step alone (``CTS_TREE_ONLY=1``) on 3
threads, then the full step with hold repair for the chosen tree. Figures are from scripts/clock_skew.tcl with
placement parasitics and clock wires on M5, on the path to each clock's latest sink.

Cause
-----

On the stock tree, core_clk took 157 ps to reach the tree at all. The builder buffered the port's wire twice at its
far end, the controller's mux drove the first level with a 54 ps edge, and every branch was then padded towards the
latest one:

::

    clkbuf_0_core_clk_port_0/Y      BUFx12_ASAP7_75t_SL   84.1  15.0  fo2   (57,81)
    clkbuf_1_0__f_core_clk_port_0/Y BUFx12_ASAP7_75t_SL  106.2  11.7  fo2   (56,82)
    u_core_occ.u_mux.u_and_or/Y     AO22x2_ASAP7_75t_SL  154.5  54.0  fo3   (57,80)
    delaybuf_31_core_clk/Y          BUFx12_ASAP7_75t_SL  215.3  19.3  fo4   (68,69)
    delaybuf_29_core_clk/Y          BUFx12_ASAP7_75t_SL  278.1  25.9  fo6   (62,40)
    delaybuf_27_core_clk/Y          BUFx12_ASAP7_75t_SL  304.4  12.0  fo2   (68,49)
    delaybuf_28_core_clk/Y          BUFx12_ASAP7_75t_SL  332.8  30.2  fo8   (65,48)
    _128244_/GCLK                   ICGx1_ASAP7_75t_L    400.7  24.0  fo2   (89,23)
    clkbuf_0__072425_/Y             BUFx12_ASAP7_75t_SL  427.9  17.4  fo5   (89,24)

Four of the nine stages after the mux were delay buffers, and each gate's subtree began with a root buffer beside
the gate. Without the padding, the gated branches spread from 309 to 407 ps, since a gate of 9 registers and one of
512 registers sit at the same depth of the gates' tree.

Fix
---

* The port buffer drives the trunk alone, and the controller's gate hangs on it. The trunk nets get a rule of
  double width and spacing on M5 and M6.
* A BUFx24 beside each mux drives the tree, and cfg_clk's mux sits beside core_clk's controller with the same trunk
  and root driver. The ten-buffer cfg_clk chain is gone.
* Clock gates move to the middle of their registers before the tree is built and become ICGx5 afterwards. The
  builder's delay buffers and its root buffers beside a sole driver come out (409 buffers), and 13 slow stages
  become BUFx24.
* Each branch (gate, free tree, controller flops, SRAM pin) gets BUFx12 ahead of it to reach the latest branch of
  its clock, and a second measurement takes back overshoot. That gave 894 buffers on 340 branches. cfg_clk's target
  is the mean latency of its core_clk partners, and SRAM pins are held 45 ps ahead, from a tap two nets above the
  leaf.

Results
-------

=======================================  ====================  ====================  ==========
SS, placement parasitics                 stock tree            this tree             target
=======================================  ====================  ====================  ==========
core_clk insertion, skew                 457.4, 89.4 ps        364.2, 50.2 ps        350, 80
mc_clk insertion, skew                   414.1, 82.7 ps        327.7, 53.4 ps        350, 80
cfg_clk insertion, skew                  418.7, 15.4 ps        332.4, 20.4 ps        350, .
core minus cfg at their registers        6.3 mean, 33.5 worst  5.9 mean, 18.7 worst  20
same at FF                               .                     -0.9 mean, 5.2 worst  .
=======================================  ====================  ====================  ==========

=========================  ===============  ==============  ==============  ==============
segment, SS (FF) in ps     core_clk before  core_clk        mc_clk          cfg_clk
=========================  ===============  ==============  ==============  ==============
port buffer                32.6             32.6 (18.7)     33.7 (19.3)     32.5 (18.7)
trunk                      about 73         23.2 (23.1)     37.1 (37.2)     17.6 (16.9)
gate, mux, root driver     about 49         72.5 (43.9)     75.2 (45.2)     58.1 (35.5)
root driver to the leaves  302.9            236.0 (168.3)   181.7 (123.0)   224.2 (155.5)
margin                     -107.4           -14.2           22.3            17.6
=========================  ===============  ==============  ==============  ==============

The before column is read off the expanded clock path, since the stock tree has no root driver to report against.

core_clk still misses insertion by 14.2 ps, all of it below the root driver. Its latest branch before the balance
was already at 347.7 ps, a gate of about 89 registers at the far end of the gates' tree, which has only two levels
with 18 loads a buffer and 74 um branches. The balance then lifted the latest registers to 362.8 ps, because buffers
stacked at one spot spread out in legalization. The SRAM tap three nets above the leaf was tried as well: it reaches
the root net of the trimmed tree and gave 362.8 ps and 66.0 ps of skew on core_clk, with cfg_clk 22.8 ps from its
partners.

Not checked
-----------

With hold repair, the full tree step added 12,192 hold buffers (14,033 on the stock tree), and repair stopped
with hold at +9.5 ps at FF against its 10 ps margin (RSZ-0064). The step took 19.6 minutes on 3 threads, with a
clock check sharing the CPUs. The full step ran without the trunk rule, which changes no estimate, and the tree step
alone was repeated with it and gave the same tree figures.

The tree was not routed, so the trunk rule and the M5 estimate are unproven on wires. The controller pulse check did not
get as far as simulation on this tree. Its netlist gave each pad buffer's net the buffer's own name, which Icarus
rejects. The nets are now named apart, and the check has not been repeated, so the duty cycle at the narrowest
core_clk low phase is unchecked.

SRAM taps after routing
-----------------------

In the routed runs of 890aba8 and 7bc8a91, core_clk's skew with the SRAM pins misses 80 ps, while its registers
alone meet it. scripts/clock_skew.tcl at SS gives, on the tree database of 7bc8a91 (placement parasitics) and on
its routed database (SPEF):

=====================  ======================  ======================
core_clk sinks         tree database           routed database
=====================  ======================  ======================
registers              286.3 to 342.1 ps       267.7 to 339.9 ps
SRAM clock pins        275.5 to 351.6 ps       256.0 to 304.3 ps
skew with SRAM pins    76.1 ps                 83.9 ps
=====================  ======================  ======================

The SRAM branches are balanced on the placement estimate, 45 ps ahead of the latest register. Their taps are far
from the pins: the tree step's log puts the bank-queue write clocks 67 to 135 um from their leaves.

::

    [INFO FLW-0032] u_bank_queues.g_macro\[0\].u_ram.u_ram/wclk through sram_clock_buffer_... on clknet_4_11_0_core_clk_root_regs, 135.222 um from clkbuf_leaf_81_core_clk_root_regs
    [INFO FLW-0032] u_bank_queues.g_macro\[1\].u_ram.u_ram/wclk through sram_clock_buffer_... on clknet_4_11_0_core_clk_root_regs, 107.844 um from clkbuf_leaf_84_core_clk_root_regs

On the estimate, the latest sink is bank-queue register file 1's write clock, 10 ps after the latest register. Once
routed, the SRAM pins' range moves down by 19.5 ps at its early end and 47.3 ps at its late end. The earliest, the
descriptor SRAM's low half at 256.0 ps, sets the skew. A fifth attempt would balance the SRAM branches again after
global route, with its parasitics, and drive the long tap wires from the tap end. It was not run.

Pads on the routed block
------------------------

The global route's parasitics were no better a guide. On the same run, its estimate (global route repeated on
5_1_grt.odb, SS) against the extraction of the routed block:

=====================================  ==============  ==============
core_clk sink, SS                      global route    routed
=====================================  ==============  ==============
latest register                        354.2 ps        339.9 ps
bank-queue register files 0 and 1      355.2, 359.1    301.3, 304.3
translation SRAMs                      327.3, 330.6    284.9, 287.5
descriptor SRAM, low and high halves   272.9, 278.8    256.0, 261.4
=====================================  ==============  ==============

Registers move by about 14 ps and the long SRAM taps by up to 55 ps, so a balance before routing cannot place the
SRAM pins to a few picoseconds. The fifth attempt therefore pads the early sinks on the routed block, in the ECO
stage before its hold repair (flow/eco_clock.tcl), on the latencies of the extracted block:

* An SRAM clock pin earlier than its clock's latest register less 80 ps plus ECO_SKEW_GUARD (12 ps) gets
  BUFx12 pads between its own buffer and the pin, one for every CLOCK_PAD_DELAY (21 ps) short.
* For the cfg_clk registers and their core_clk partners, the earlier register of the worst pair over
  ECO_MATCH_LIMIT (17 ps) gets a pad in front of its clock pin, together with the early partner of any pair that the
  pad would push out; a move that leaves any of their pairs outside is refused. Since f85ce57 the plan works to
  ECO_PLAN_LIMIT (13 ps), and the trim on the extracted route keeps 17 ps (runs/eco_hold.rst, "Clock match after
  the route").

Decisions use 21 ps a pad, not the timer after each edit: a pin moved to a pad takes its old net's extracted
parasitics away in the session, and the net's other sinks then read early. A first version that timed after each
edit ended with a worst pair of 27.7 ps.

On the routed database of 7bc8a91 (ECO session without its route, both corners read from one extraction):

====================================  ===================================================
pads                                  sinks
====================================  ===================================================
3 (SRAM pins)                         bank-queue register file 2 write clock (270.8 ps),
                                      descriptor SRAM high and low (261.4, 256.0 ps),
                                      against 271.9 ps
16 (cfg_clk and core_clk pairs)       core_in_reset_q, three u_xlat refill and miss flags,
                                      s_axil_rdata[0, 1, 2, 5, 6, 17, 22, 23] with four
                                      core_clk partners of theirs
====================================  ===================================================

The modelled worst pair went from 25.5 to 16.9 ps, and the hold repair that follows took the new hold misses. The
clean run of 52acca5 made the same 19 pads, but its ECO route did not finish (runs/eco_hold.rst), so the pads have
no routed result yet, and the skew and cfg_clk rows stay pending.

