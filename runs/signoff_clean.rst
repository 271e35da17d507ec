Clean-checkout sign-off run
===========================

``make signoff NUM_CORES=8 FLOW_CPUS=0-7`` on a fresh clone of commit ff18529: 3 h 6 min in all. The flow reached
GDS in 2 h 18 min (synthesis 3.7 min, placement 8 min, tree 9.8 min with 14,033 hold buffers, global route 10 min
with 0 overflow, detailed route 1 h 50 min and 35.6 GB to 0 violations, down from 2 h 15 min with the new layer
adjustments). An earlier clone of 8f85813 stopped at global route (DPL-0033, fixed in ff18529).

::

    SIGNOFF FAIL handaxe_pce (not signed off): 23 passed; failed: crossings, slack, electrical; open: rtl, ir
    fail hold/func/FF: -0.009218 ns, desc_data[424] to u_desc_queue.port_data[424]; 38 of 38767 endpoints miss
    fail drop/VDD: 3.8827 % (at most 3), 27.2 mV at u_bank_queues.g_macro[3].u_ram.u_ram
    fail drop/VSS: 3.6047 % (at most 3), 25.2 mV at u_cpl_queue.u_sram.u_ram

=======================  ======================  ==========================
figure                   first routed pass       this run
=======================  ======================  ==========================
setup WNS (SS)           +63.1 ps                +75.9 ps
hold WNS (FF)            +0.3 ps                 -9.2 ps (38 endpoints)
slew over 0.32 ns        17 pins SS, 52 FF       none (electrical fails only on its stale pending row)
static IR                9.1% VDD, 12.3% VSS     3.88% VDD, 3.60% VSS
cells, utilization       93,123, 57.1%           92,176, 57.0%
wire, vias               620,231 um, 1,014,510   617,056 um, 971,884
DRC, LVS, routing        pass                    pass
power                    74.6 mW                 74.6 mW
=======================  ======================  ==========================

Own checks: scan shift 24 chains pass, clock trace pass, final checks pass (SLVT 10.6%), OCC pulses pass at SS and
FF, four-state runs pass, hand-off views written; clock skew fails (insertion 444.1/382.8/416.7 ps, skew 92.7/80.9
ps, cfg to core 45.8 ps). Crossings failed on a chain ending on a synchronizer's first stage and on Gray top bits
kept under the binary name; both are mended in the repository after this run (stitcher and [[crossing]] list) and
not yet routed. The bench of this run predates the unrequested-acknowledge test. The hold miss needs a scripted ECO,
not yet written. rtl's two items were not analyzed.
