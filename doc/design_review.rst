Design review
=============

The plan was reviewed against the requirements before design work started, and again later for a second set of
cases. Each row gives the failing case on the plan as it stood, its severity, the fix now in the specification, and the
test or run that covers it. A name in the last column that is marked "not yet run" has no result so far.

.. list-table::
   :header-rows: 1
   :widths: 6 6 34 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - Region entry 5 retires in cycle N while read X is in C2 and read Y in C3, both with bit 5 set. The clear
       reaches only the hold buffer, so X and Y park on bit 5 and wait forever. If entry 5 is reused by an
       overlapping region, it waits for them and they wait for it, and every host read stops.
     - A retirement in cycle N is removed from the C2 compare, the C3 mask and the mask being parked at that edge.
       A C3 read whose mask empties goes out.
     - Murphi pipeline model; bench run ``test=conflict`` (stream, retire with reads in C2 and C3, reuse the entry).
   * - DR-2
     - high
     - All reads hit one region, one per cycle. Ready fell only when free entries were fewer than the reads in C1
       and C2, so three reads were taken with no hold-buffer entry. The hostrd skid buffer had the same gap.
     - Reservation count: each accepted read reserves an entry until it leaves C3 unparked or is released. Ready only
       while an entry stays free. Unconflicted reads park with an empty mask while hostrd is blocked.
     - Murphi pipeline model with a two-entry buffer; ``test=conflict`` (a conflicting read every cycle for 200
       cycles, hostrd_ready low for 20 cycles).
   * - DR-3
     - high
     - A 64-line region sends one BISnp for one line. The host keeps another line of the region cached, the PIM
       commands change it, and the host's next load hits the stale copy without any M2S Req.
     - BISnp carries the whole region (base and size). The CXL controller invalidates every host-held line of it
       before one BIRsp (CXL controller rule 2).
     - Murphi message model; host cache model in every bench run.
   * - DR-4
     - high
     - A region retired when its last command was issued. That command waited in the memory controller while a
       released read of the same line was served first and returned old data.
     - Credits return on execution, and each command's region tag comes back with its credit, so regions retire on
       execution. Memory controller rule 1 keeps a read ahead of PIM commands that arrive eight cycles later.
     - Murphi message model; ``test=ordering`` (held read to the region's last written line, data compared).
   * - DR-5
     - high
     - A host with a read outstanding to a snooped line sends BIConflict on M2S Req. It parks behind the region, so
       the BISnp, the conflict and the region wait on one another.
     - m2s_req carries reads only and the CXL controller handles BIConflict itself (CXL controller rule 1).
     - Murphi message model; ``test=ordering`` with the hold buffer full during a snoop.
   * - DR-6
     - high
     - core_rst_n alone while a BISnp with tag 0 is outstanding. The first region after the reset gets entry 0, and
       the old BIRsp starts it while the host still holds its lines.
     - A generation bit in the BISnp tag flips on every core reset. A BIRsp that names no waiting region is dropped
       and counted in STALE_BIRSP.
     - ``test=reset_core`` (minimum-length reset with a snoop outstanding and the hold buffer full).
   * - DR-7
     - high
     - After an even number of timer applies the update toggle is back at 0, so an mc reset alone reloads nothing and
       the issue unit runs on reset values. A cfg reset alone could load reset values.
     - The timer set crosses with a four-phase request. The cfg side sends it whenever it sees the mc side leave
       reset, and the issue unit sends nothing before a load. A falling request never loads.
     - ``test=reset_mc`` and ``test=reset_cfg`` after even and odd numbers of applies, gaps checked on pim_cmd.
   * - DR-8
     - high
     - M7 straps two tracks wide do not fit between reserved tracks 0.192 um apart, where only a 0.032 um wire
       is legal.
     - Each M7 supply strap is a group of minimum-width wires on the block's own tracks, each with its own V6 vias,
       and M6 carries the current across.
     - Power grid on the floorplan and the floorplan check in CI; static IR at sign-off from the feed points in the
       specification (Power grid).
   * - DR-9
     - medium
     - A 40 ps early SRAM clock tap at SS shrinks to about 23 ps at FF, so every SRAM input misses the flat 50 ps
       hold by about 13 ps and needs 1,400 to 2,800 buffers.
     - Each SRAM clock pin has a buffer of its own, fed from the tree three levels above its nearest leaf buffer, and
       the remaining hold misses are left to repair, whose buffers are counted in the size.
     - runs/cts_tree.rst and scripts/clock_skew.tcl; the far register files still miss the early offset.
   * - DR-10
     - medium
     - cfg_clk and core_clk share no clock path. With insertion matched only within 40 ps, OCV leaves about -30 ps of
       hold on every cfg to core path.
     - A chain of ten buffers at the cfg_clk port matches its registers to core_clk's at SS, and those paths are
       kept to the refill, control and status registers.
     - runs/cts_tree.rst and scripts/clock_skew.tcl (mean 2 ps, worst pair 41 ps at SS after the tree).
   * - DR-11
     - low
     - Descriptor pins beside the north-west macros on M4 sit inside the macros' M4 obstruction.
     - Descriptor pins on M6, routed east over the macros.
     - Floorplan check in CI; global route.
   * - RC-1
     - high
     - Read R of line X is compared in the cycle that allocates region A, so it is ordered before A. The BISnp goes
       out, the CXL controller answers at once, then R leaves and the host caches the old line, which A's commands
       later change. A read that left just before the allocation does the same.
     - A region's BISnp waits until every older overlapping read has left on hostrd. Each departure is reported on
       m2s_sent, and the CXL controller delivers the data of reported reads before it snoops (CXL controller
       rule 2).
     - Murphi message model (counterexample on the old rule); ``test=ordering``.
   * - RC-2
     - high
     - A host read to row 7 of bank 3 leaves hostrd one cycle after an ACT of row 5. The PIM command arrives more
       than eight cycles later, so the memory controller must serve the read first and the PIM command finds the
       wrong row open.
     - Memory controller rule 2: after an ACT, the bank's sequence runs through PRE before any host read to it.
     - Memory controller model in every bench run; ``test=ordering``.
   * - RC-3
     - high
     - A large region has more pages than the translation cache, and a later refill can evict a page of a region
       that has translated but not expanded, with no storage for the mappings in between.
     - A region holds at most 16 pages (k up to 11). Its translations are kept in the translation unit's page buffer
       and then in the sequencer's page FIFO until expansion. Larger descriptors are rejected.
     - ``test=translation`` (16-page region whose pages are evicted before expansion, rejected sizes).
   * - RC-4
     - high
     - mc_rst_n alone while the memory controller holds commands of a region. The issue unit restarts with full
       credits and no tags, the core side releases held reads while old commands still write, and old credits
       retire new regions.
     - Flush handshake on pim_flush_req and pim_flush_ack after any core or mc reset. The core side aborts its
       regions and completes them only after the flush, and takes no new work until mc_ready.
     - ``test=reset_mc`` and ``test=reset_core``.
   * - RC-5
     - medium
     - After a core reset the generation bit is 1. A cfg reset alone returns it to 0, the BIRsp of a region in
       flight is dropped as stale, and host reads held on that region hang.
     - The core domain keeps its own copy of the bit, and the cfg register mirrors it, reloading from it after a cfg
       reset.
     - ``test=reset_cfg``.
