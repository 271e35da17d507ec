Handaxe-PCE integration
=======================

Handaxe-PCE is one flat hard block of 176.256 x 220.32 um with routing on M1 to M7. Its ports, clocks and budgets
are given in the Handaxe-PCE interface, section Ports, and its clocks and modes in the Handaxe-PCE specification,
section Clocks and modes. This note covers what the top must provide around it.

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

M7 over the block
-----------------

Every third M7 track over the block (0.144 um from the origin, then every 0.192 um) belongs to the top and carries a
routing obstruction in the block's abstract. The block routes nothing on M7 but its supply pins, which sit on its
own two tracks of every three, so the top may route any of its tracks across the whole block.

Supplies
--------

VDD and VSS come in on M7 as groups of eight 0.032 um wires, 0.192 um apart, alternating every 10 um across the
block, with one more VSS group at x = 172.432 um over the bank-queue register files. The top is expected to cross
them with an M8 pair, a VDD and a VSS strap each 1.6 um wide and 0.8 um apart, every 40 um, the first pair centred
10 um above the block's south edge, and to drop V7 vias on every wire that a strap of its net crosses. Sign-off
computes the block's static IR drop with exactly those feed points, so any other strap plan needs the drop computed
again. The limit is 3% per rail in the block, and what the top's own grid loses comes on top of it.

Clocks
------

cfg_clk must be core_clk divided by two with aligned rising edges, since the paths between them are timed as one
clock family. core_clk and mc_clk each enter through the block's own clock controller, which must stay at the root
of its tree, so the top balances to the clock pins and not to any register inside. The insertion delays that the top
should allow for are in the README's targets table.

Views
-----

``make handoff`` writes the views of the routed block to build/flow/handoff/.

===========================  ===================================================================================
file                         content
===========================  ===================================================================================
handaxe_pce.gds              layout, SRAMs as the kit's empty abstracts
handaxe_pce.v                netlist with scan, tree and repair cells
handaxe_pce.lef              abstract, every layer below M7 blocked, M7 blocked except the top's reserved tracks
handaxe_pce_slow.lib         timing model at SS (0.63 V, 100 C), func mode, propagated clocks
handaxe_pce_fast.lib         timing model at FF (0.77 V, 0 C)
handaxe_pce.spef             parasitics (the kit's extraction rules have one RC corner)
handaxe_pce_pins.txt         pin order: port, direction, layer, edge and centre of every signal pin
constraints/                 the three mode files and the file they share
===========================  ===================================================================================

Each timing model is written in a session with only its corner's libraries loaded, from a copy of the func
constraints without set_driving_cell, so that the clock port's driver is not counted into every arc. The mode files
take their port budgets from the sign-off tool's clock-arrival procedures (the source line at the head of the shared
file), which the top needs installed to read them as they are. The models and the abstract have not been loaded
into a top-level run.
