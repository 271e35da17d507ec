Static IR: feed model and grid
==============================

The routed pass of commit 4e64822 read 9.1% on VDD and 12.3% on VSS against the 3% limit, with the worst points at
the bank-queue register files on the east edge (runs/signoff_first.rst). That run fed the grid at one point on the
fourth wire of each M7 group, where the top's M8 strap would cross it.

Diagnosis
---------

Trials used OpenROAD's analyze_power_grid on the placed database of af0250d, regridded with each candidate
pdn.tcl, with the per-instance power of the routed pass (signoff's power/instances.tsv) and the layer resistances
that signoff applies. The baseline trial read 8.5% and 11.1%, within a point of signoff's figures, so the trials rank
the candidates but are not themselves sign-off figures.

Two causes showed. First, a group of eight 0.032 um wires fed at one point on one wire sends the whole region's
current through 12.5 ohm/um of M7 to the first M6 crossing, and even the best-fed cell sat 11 mV low. A real strap
crosses every wire of the group through its whole width. Second, each register file draws about 4.7 mW in
8.4 x 33.6 um, 8.6 times the block's average density, and its ground current crossed 12 um of M6 to the nearest VSS
group. VDD at the top register file also had no strap above it within 37 um, because the straps started 20 um from
the south edge.

Trials
------

=====================================================  ========  ========  ================================
grid and feed                                          VDD       VSS       worst point
=====================================================  ========  ========  ================================
stock grid, one point a group (as routed)              8.50%     11.10%    register files, x = 171 um
stock grid, strap across all eight wires               3.81%     3.76%     register files
+ M5 0.312 um over every SRAM, extra VSS group          3.60%     2.37%     register file 0 (VDD), cpl queue
strap pairs every 40 um from 10 um, same grid          2.65%     2.33%     register files 2 and 3
pairs, register-file grid (0.6 um M5 at 1.35 um),       2.50%     3.85%     register files (VSS)
no extra VSS group
pairs, register-file grid, extra VSS group             2.50%     2.21%     register file 3 (VDD), 17.5 mV
=====================================================  ========  ========  ================================

Fix
---

The last row went into the flow in commit 8f85813: a VSS group over the register-file column (flow/floorplan.py),
a grid of its own over the register files (flow/pdn.tcl), and feed points 0.4 um apart on every wire under each
strap of a VDD and VSS pair every 40 um from 10 um (scripts/feed_points.py, 2,160 points a net). The plan's aim of 2%
for the block is not reached in the trial. The sign-off figure of the routed database is in the record of that run.
