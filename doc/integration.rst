Handaxe-PCE integration
=======================

Handaxe-PCE is one flat hard block of 176.256 x 220.32 um with routing on M1 to M7. Its ports, clocks and budgets
are given in the Handaxe-PCE interface, section Ports, and its clocks and modes in the Handaxe-PCE specification,
section Clocks and modes. This note covers what the top must provide around it. Every figure below comes from the
clean sign-off run of commit 5869fbe (the last run), on its database after the hold ECO, unless another run is
named; the record "Clean sign-off of 5869fbe" gives its figures.

Pins
----

Every signal pin lies on the die edge, grouped by interface so that the top's buses arrive from the side of the unit
that uses them.

=================================================  =====  =====  =======================
pins                                               edge   layer  span (um from origin)
=================================================  =====  =====  =======================
desc_*                                             west   M6     124.12 to 218.24
m2s_*, bisnp_*, birsp_*                            west   M4     46.16 to 121.12
cpl_*                                              west   M6     2.08 to 43.16
pim_*                                              east   M4     88.6 to 96.2, 131.8 to 139.4, 175.0 to 182.6
hostrd_*                                           east   M4     2.08 to 52.0
s_axil_*                                           south  M5     20.01 to 84.128
clocks and resets                                  south  M5     85.128 to 91.128
test_mode, scan_en, scan_in*, scan_out*            south  M5     92.128 to 155.176
=================================================  =====  =====  =======================

The exact place of each pin is in the pin order file of the views below.

Every copy must be placed unmirrored (R0). Mirrored about the y axis, the south pins land half an M5 pitch off the
top's M5 tracks unless the block moves by an odd multiple of 0.024 um, and the reserved M7 tracks below land off the
top's M7 tracks unless it moves by an odd multiple of 0.032 um, and no position meets both. Any other orientation
moves the south pins off the south edge.

M7 over the block
-----------------

Every third M7 track over the block (0.144 um from the origin, then every 0.192 um) belongs to the top. The block's
supply wires and the few signal wires that it routes on M7 sit on its own two tracks of every three, so the top may
route on any of its tracks across the whole block. In the abstract every layer below M7 is blocked, the supply wires are
pins, and each of the block's own tracks without a supply wire is blocked at wire width. A wider obstruction would
need the 0.072 um spacing of wide M7 and close the reserved tracks beside it.

OpenROAD's global router at the top finds no M7 capacity over the block and sends buses round it. The view check
below therefore gives each bus net its own straight M7 route guide, after which the detailed router takes the
reserved tracks with no violation. The top's M8 straps cross the supply wires as described under Supplies.

Supplies
--------

VDD and VSS come in on M7 as 0.032 um wires on the block's two tracks of every three, VDD on the first
(0.016 um from the origin, then every 0.192 um) and VSS on the second. They stand in groups of eight wires of each
net every 10 um across the block, and one group of 43 of each covers the bank-queue register files from
x = 166.864 um to the east edge of the core. The top is expected to cross
them with an M8 pair, a VDD and a VSS strap each 1.6 um wide and 0.8 um apart, every 40 um, the first pair centred
10 um above the block's south edge, and to drop V7 vias on every wire that a strap of its net crosses. Sign-off
computes the block's static IR drop with exactly those feed points, so any other strap plan needs the drop computed
again. The limit is 3% per rail in the block, and what the top's own grid loses comes on top of it.

Power
-----

=====================================  ===========================================================
figure                                 value
=====================================  ===========================================================
power on the workload (TT)             79.8 mW, of it 54.1 mW in the SRAMs and 16.1 mW in the clock network
static IR drop in the block, VDD       1.63% (11.4 mV), at the completion SRAM
static IR drop in the block, VSS       1.57% (11.0 mV), at the completion SRAM
=====================================  ===========================================================

The block's share of the drop is the 3% per rail that it is signed off against, measured from the M8 feed points.
The top's grid, bumps and package must fit in what is left of the chip's budget, and four copies draw about 320 mW
on the workload. The SRAMs' share holds the 2.5 mW each that the specification gives them on top of their Liberty
pin power, and the clock network's share is that of the cells that the power check groups as clock.

Clocks
------

core_clk and mc_clk each enter through the block's own clock controller, which must stay at the root of its tree, so
the top balances to the clock pins and not to any register inside. The latency from each clock pin to its registers
is in the Liberty models (min_clock_tree_path and max_clock_tree_path of the clock pin, rising edge), and the
latency to each SRAM clock pin, early and late with the 5% variation, in the SRAM clock files of the views. Both are
measured without a driver at the pin.

========  ======  ==============  ==============  ==========
clock     corner  registers (ps)  SRAM pins (ps)  limit (ps)
========  ======  ==============  ==============  ==========
core_clk  SS      238.8 to 324.2  237.9 to 312.2  350
core_clk  FF      163.4 to 229.3  162.8 to 227.2
mc_clk    SS      216.8 to 281.5  206.0 to 248.1  350
mc_clk    FF      150.1 to 194.9  144.6 to 177.0
cfg_clk   SS      254.9 to 309.4  none            350
cfg_clk   FF      176.3 to 215.4  none
========  ======  ==============  ==============  ==========

The registers' figures are the rising edge's min_clock_tree_path and max_clock_tree_path of the last run's models.
With the port buffer's driver and the 5% variation of sign-off, the same tree reaches its latest register in
349.2 ps (core_clk), 304.3 ps (mc_clk) and 333.7 ps (cfg_clk) at SS, within the insertion limit of 350 ps. The
top must allow for the latencies of the views that it is given rather than the limit.

cfg_clk must be core_clk divided by two, its rising edges aligned with every other rising edge of core_clk at the
block's pins, because the paths between the two are timed as one clock family. The block's timing takes both pins'
edges at the same instant, so any skew that the top leaves between them comes off the slack of those paths. In the
last run the two latencies differed by up to 16.3 ps (mean 5.4 ps) at SS at the registers between the domains,
within the specification's 20 ps (17.4 ps in release 1.0).

The PLL clocks must have a duty cycle near 50%. The controller pulse check (scripts/occ_pulse.py) drives core_clk
and mc_clk at exactly 50%, and the narrowest phase it then saw at SS was 521 ps of core_clk and 593 ps of mc_clk,
against the 500 ps and 562.5 ps (45%) that a capture pulse needs. Each phase at the pins may therefore shrink by at
most 21 ps (core_clk, 48.1% to 51.9% duty) and 30 ps (mc_clk, 47.6% to 52.4%), the top's own distortion included.

Resets
------

==========  ==========  ================  ==============================================================
reset       released    minimum length    order
==========  ==========  ================  ==============================================================
core_rst_n  core_clk    40 ns             any; the block behaves as after the last reset released
mc_rst_n    mc_clk      40 ns             any
cfg_rst_n   cfg_clk     40 ns             any
==========  ==========  ================  ==============================================================

Each reset is asserted asynchronously and released through the block's own synchronizer, with core_clk, mc_clk and
cfg_clk running throughout the minimum length. At power-on all three are asserted together. What a reset of one
domain alone does is given in the Handaxe-PCE interface, section Resets.

Test mode
---------

The tester must keep these rules, because scan_en reaches each clock controller through a synchronizer on its PLL
clock and the controller's mux may switch only while its gate is closed.

==============  ========================================================================================
signal          rule
==============  ========================================================================================
test_mode       1 in shift and capture, 0 in functional mode; changes only while scan_en, scan_clk and
                cfg_clk are low
scan_en         changes only while scan_clk is low; rises no sooner than eight cycles of the slower PLL
                clock after test_mode rises
capture         from the fall of scan_en to its next rise, at least 12.5 ns
scan_clk        100 MHz at most; held low around each capture's pulse pair
resets          core_rst_n and mc_rst_n held steady from the fall of scan_en to its next rise
clock crossing  a capture from a core_clk flop into an mc_clk flop, or back, depends on the phase between the
                two controllers' pulse pairs, so the patterns mask it
==============  ========================================================================================

Inside the block, the fall of scan_en must reach every SE pin of a PLL domain before that domain's launch pulse. The
controller's first synchronizer flop takes the low on some PLL edge, and the gate passes the third edge after it, so
the SE pins may see the fall up to three PLL periods later than that flop does (3.33 ns for core_clk, 3.75 ns for
mc_clk), less the SE setup and the setup uncertainty and corrected by the clock latencies of both. ``make scan-enable``
times this at SS and FF on the routed block; in the last run the latest SE pin had 2,421.6 ps (core_clk) and 2,870.3 ps
(mc_clk) to spare at SS. It lies within the block, so the top needs no constraint for it.

The block has 24 scan chains of at most 820 flops (first sign-off run), each from scan_in[i] to scan_out[i].

Port budgets
------------

Each budget counts from the clock's arrival at the register nearest its mean latency, so the top sees the budget
from its own clock edge at the block's pin plus that arrival. The handed-off mode constraints give these arrivals as
numbers, and they stand alone without the sign-off tool.

===========================  ========  ========  ==================  ==================
interface                    clock     budget    arrival at SS (ps)  arrival at FF (ps)
===========================  ========  ========  ==================  ==================
west, CXL controller         core_clk  400 ps    315.8 / 268.4       216.4 / 185.2
east, hostrd                 core_clk  450 ps    315.8 / 268.4       216.4 / 185.2
east, pim                    mc_clk    500 ps    280.0 / 238.7       192.4 / 164.9
south, AXI4-Lite             cfg_clk   1,220 ps  299.6 / 259.4       205.1 / 178.9
south, scan_in and scan_out  scan_clk  2,500 ps  none                none
===========================  ========  ========  ==================  ==================

The arrivals are given late (setup) and early (hold), as the headers of the handed-off func constraints write
them, and include the port driver of the mode constraints (BUFx2_ASAP7_75t_R). In shift mode every port path is bounded by half a scan_clk period, and in capture mode the
AXI4-Lite, scan and reset ports are too.

Controllers
-----------

The CXL controller and the memory controller must keep the rules in the Handaxe-PCE interface, sections CXL
controller rules and Memory controller rules. A register stage that the top adds between the block and the CXL
controller must delay m2s_sent and bisnp alike, because the controller relies on seeing each m2s_sent report no
later than the BISnp that waited for it.

Four copies
-----------

The expander carries four copies, one per DDR5-6400 channel, each with its own memory controller on its east edge.

==========  =========================================  =====================================================
            shared by all four                         own to each copy
==========  =========================================  =====================================================
clocks      core_clk, cfg_clk (one divider), scan_clk  mc_clk of its channel, its two clock controllers
test        test_mode, scan_en                         scan_in and scan_out, 24 chains
west edge   the CXL controller                         its west ports, fed the host reads of its channel
south edge  the register hub                           its AXI4-Lite slave and address range
resets      none                                       its three resets, which the top may tie across copies
==========  =========================================  =====================================================

BISnp tags (generation and region entry) are unique only within one copy, so the CXL controller must return each
BIRsp to the copy whose BISnp it answers.

Views
-----

``make handoff`` writes the views of the routed block to build/flow/handoff/. None of them is kept in the
repository, and each text view names the script, database and run that wrote it.

=======================================  =========================================================================
file                                     content
=======================================  =========================================================================
handaxe_pce.gds                          layout, SRAMs as the kit's empty abstracts
handaxe_pce.v                            netlist with scan, tree and repair cells
handaxe_pce.lef                          abstract as described under M7 over the block
handaxe_pce_slow.lib                     timing model at SS (0.63 V, 100 C), func mode, propagated clocks
handaxe_pce_fast.lib                     timing model at FF (0.77 V, 0 C)
handaxe_pce_CORNER.spef                  parasitics for slow and fast, the same values (the kit has one RC corner)
handaxe_pce_sram_clocks_CORNER.txt       clock arrival at each SRAM clock pin
handaxe_pce_pins.txt                     pin order: port, direction, layer, edge and centre of every signal pin
constraints/handaxe_pce_MODE_CORNER.sdc  func, shift and capture at slow (SS) and fast (FF), standing alone
=======================================  =========================================================================

Each timing model is written in a session with only its corner's libraries loaded, from the func constraints of
that corner without set_driving_cell, so that the clock port's driver is not counted into every arc.
write_timing_model leaves the constraints' derates out of the model, so its arcs carry neither the block's 5% of
on-chip variation nor the SRAMs' 10%, and each output has one clock-to-output table, taken from the late path. The
top derates the model's cell like its own cells (0.95 early, 1.05 late) and keeps the margins of the view check
below.

View check
----------

``make check-views`` reads the abstract and the timing models as a macro in a small top. The block is placed
unmirrored in a die with a 20.16 um margin, and 29 signal nets, the three clocks, test_mode and scan_en run from top
pins on the west, east and south edges, each facing its block pin on the same layer. An eight-bit top bus runs from
the north edge to the south edge across the block on reserved M7 tracks. The top is routed to no violation, then
timed at each corner twice with the same top constraints and parasitics: once with the Liberty model, and once with
the block's routed netlist and SPEF in its place. The port budgets are those of the handed-off func constraints. The
check fails if a route is missing or has a violation, if a bus net leaves the reserved tracks over the block, or if
the model's worst setup or hold slack at a port is more than 45 ps above the flat one or more than 15 ps below it.

In the last run every bus net crossed on its reserved track, and the model compared with the flat timing as
follows (model minus flat, ps, over the 29 ports):

=======  ================  ================  ================  ================
corner   inputs, setup     inputs, hold      outputs, setup    outputs, hold
=======  ================  ================  ================  ================
SS       +13.4 to +36.8    +16.1 to +24.5    -9.1 to -5.7      +21.5 to +39.6
FF       +9.3 to +22.9     +10.3 to +15.0    -4.0 to -1.1      +11.4 to +22.2
=======  ================  ================  ================  ================

The model is optimistic on every arc but output setup, by about 5% of the clock latency and path inside the block,
which is the on-chip variation that it lacks. On output hold its single late clock-to-output table adds to that. The
top must therefore keep 45 ps of setup slack and 40 ps of hold slack at the block's ports at SS, and 25 ps and 20 ps
at FF, or time those paths flat with the netlist and SPEF. The largest setup error is on cpl_ready, the input with
the least setup slack. With desc_valid's setup arc made 50 ps longer, the check failed on that port (model minus
flat -36.6 ps at SS).

OpenSTA, reading the block's SPEF under the block's instance path, drops every capacitance on a port node of the
block's nets (596 warnings STA-1655, "not connected to net"). The model's output pin carries its net's whole
capacitance, so before the check made up for the loss, desc_ready's model read 23.1 ps below the flat timing and
birsp_ready's 16.1 ps (release 1.0). The flat run now adds what each output net loses as load on its top port: under
1 fF on every output in the last run, 0.58 fF on pim_cmd[0] the most (6.1 fF on desc_ready and 4.4 fF on birsp_ready in
release 1.0). Inputs and the block's internal nets that couple to a
port node get no such correction.
