Static IR: both supply nets in every M7 group
==============================================

The clean run of ff18529 read 3.88% on VDD and 3.60% on VSS against the 3% limit (runs/signoff_clean.rst). We
repeated sign-off's ir check alone on that routed database and got the same figures:

.. code-block:: text

   fail drop/VSS: 3.6047 % (at most 3), 25.2 mV at u_cpl_queue.u_sram.u_ram (5.545, 22.944)
   fail drop/VDD: 3.8827 % (at most 3), 27.2 mV at u_bank_queues.g_macro[3].u_ram.u_ram (170.986, 70.944)
   note: static, with ideal supplies: VSS at the 2160 points of power.sources; VDD at the 2160 points of power.sources

Diagnosis
---------

The drop map of that run (drawn by scripts/ir_picture.py from the check's NET.voltage.csv, feed
points in black) is low along every strap row of the top and rises towards the middle between two rows, most of all
over the busy east half from y = 50 um to 160 um. It is not worst between two M7 groups, so the current does not
crowd at the feed points or in M6. It crowds on its way in y, from a strap row to cells up to 20 um away.

The check's NET.current.csv shows where that current flows. Summed by group and by 20 um band, 86% of the V6
current enters M6 in the bands that hold a strap row. A 0.032 um M7 wire has 12.5 ohm/um, so the groups carry
almost nothing along y and the M5 mesh does the work. One 0.12 um M5 wire every 5.4 um has 3.9 ohm/um, and at
x = 163.4 um the VSS wire carries 0.4 mA to 0.6 mA for the first 5 um above the row at y = 51.2 um. Along the 17 um to
the point where its current turns, that comes to about 16 mV, most of the 17 mV that the cells there see. The
register files and the completion SRAM sit on top of the same gradient. Register file 3 (y = 54 um to 87.6 um) lies
wholly between two rows.

Fix
---

Vertical metal must be added, and M7 is the cheap place for it because the block routes almost no signals there
(2,876 um of M7 on the routed pass against 123,957 um of M5). Each group now takes both of the block's tracks in
every three, with VDD on the first and VSS on the second, so both nets have a group every 10 um instead of every
20 um. The register-file column is covered by one group of 43 tracks. Every third track stays free for the top.
Each M8 strap then crosses twice as many wires of its net, so the feed points follow from the same strap plan. M5
and M6 are unchanged, so routing loses no track below M7.

pdngen drops a VSS wire that lies 0.032 um beside a VDD wire from another add_pdn_stripe call, even though the
spacing is legal. Each group is therefore a single call with both nets and a spacing of 0.032 um (flow/pdn.tcl).

Trials
------

Each grid was rebuilt on a copy of the routed database of ff18529: the supply wires, pins and M7 obstructions were
removed, flow/pdn.tcl was run and the reserved tracks were obstructed again. Signal wires were left in place, since
they do not enter the IR figure. The regrid of the old grid gave the same shape count as the routed database.
Sign-off then ran ``--only ir`` with the feed points from scripts/feed_points.py for that floorplan.

==================================================  ===========  =======  =======  ==================================
grid                                                feed points  VDD      VSS      worst point
==================================================  ===========  =======  =======  ==================================
one net a group, groups of 8 alternating (ff18529)  2,160        3.88%    3.60%    register file 3, completion SRAM
both nets a group, 8 tracks, column of 43           5,130        1.65%    1.59%    completion SRAM (11.5 mV)
both nets a group, 16 tracks, column of 43          8,970        1.23%    1.19%    completion SRAM, register file 2
==================================================  ===========  =======  =======  ==================================

Feed points are counted per net. We kept 8 tracks a group. It reaches 1.65%, well under the 3% limit and the 2.5%
aim, and leaves twice as much M7 to the router as 16 tracks would. The wider or denser M6 and the extra macro
connections that we had planned were not needed, so none was tried.

What was checked and what was not
---------------------------------

The floorplan stage ran in a clone on the synthesized netlist and placed both nets on 171 M7 wires each. The
floorplan check passed on the placed database of ff18529 regridded with the new flow/pdn.tcl, against that floorplan
database, with 0 failures. scripts/check_final.py passed on the regridded routed database (0 shapes on reserved
tracks, all 918 reserved tracks obstructed).

Not run: placement, routing and the sign-off DRC and LVS with the new grid. Signal wires of the old route may overlap
the new M7 wires in the trial databases. The figures above are trial figures. The sign-off figure will come from the
next full run.

runs/ir_map.png no longer shows that run. It is redrawn from the voltage files of the sign-off of the layout of
8cdf6bc (1.63% on VDD, 1.57% on VSS; 1.66% and 1.59% in release 1.1, the clean run of 7e0232e; 1.63% and 1.57% in
the run of e9ea3bb), with the feed points, by

::

    python3 scripts/ir_picture.py --ir build/signoff-record/ir --floorplan build/flow/floorplan/floorplan.json \
      --config signoff/handaxe_pce.toml --lef $FLOW_HOME/platforms/asap7/lef/{fakeram7_256x34,fakeram7_64x256,\
      fakeram_256x128,fakeregfile_128x64}.lef \
      --title "Static IR drop, sign-off of the layout of 8cdf6bc" --out runs/ir_map.png
