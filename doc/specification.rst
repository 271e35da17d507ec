Handaxe-PCE specification
=========================

Handaxe-PCE is the PIM command engine beside one DDR5-6400 channel of a CXL memory expander. It takes 512-bit
offload descriptors from the CXL controller, translates their pages to bank and row, expands each descriptor into
ACT, PIM and PRE commands for 32 banks, and issues one command per mc_clk cycle to the memory controller. While a
region is being changed, every host read (M2S Req) that passes through the block is checked against it in one
core_clk cycle and held until the region retires. The ports, registers and ordering rules are given in the interface
document; this one describes the design behind them.

The block is one flat level, ``handaxe_pce``, in ASAP7 with routing on M1 to M7. A partition boundary would cut the
read-check path, the hardest path in the design, so we keep it flat.

Units and data flow
-------------------

==================  ==================  ===================================================  ============================
unit                clock               holds                                                macros
==================  ==================  ===================================================  ============================
pce_desc_queue      core_clk            port register, 64-entry descriptor queue             two fakeram7_64x256
pce_xlat            core_clk            page walker, 4-way 256-set cache, miss register,     two fakeram_256x128
                                        16-page buffer of the descriptor being translated
pce_tracker         core_clk            region table, allocation, BISnp/BIRsp, executed      none
                                        counts, retirement, generation bit copy
pce_read_check      core_clk            C1 to C4 read pipeline, 16-entry hold buffer,        none
                                        reservation count, release arbitration
pce_cpl_queue       core_clk            completion queue                                     one fakeram7_256x34
pce_sequencer       core_clk            32-page FIFO, one expansion cursor per bank          none
pce_bank_queues     core_clk / mc_clk   32 queues of 16 commands, Gray pointers per bank     four fakeregfile_128x64
pce_issue           mc_clk              two-entry head buffer, DRAM timers and four credits  none
                                        per bank, tag FIFO per bank, round-robin pick,
                                        flush handshake, timer load
pce_tag_fifo        mc_clk to core_clk  8-entry asynchronous FIFO of executed region tags    none
pce_cfg             cfg_clk             AXI4-Lite slave, registers, timer transfer           none
pce_occ (two)       core_clk, mc_clk    scan_clk mux, launch and capture pulse pair          none
==================  ==================  ===================================================  ============================

Every SRAM, clock gate, clock mux and synchronizer sits behind a wrapper (pce_sram_desc, pce_sram_xlat,
pce_sram_cmdq, pce_sram_cpl, pce_clock_gate, pce_clock_mux, pce_sync, pce_reset_sync), so the units name no kit cell.

A descriptor is written into the queue, read out, and its pages are looked up one per cycle. Hits collect in the
translation unit's page buffer. When the last page has translated, the translation unit asks the tracker for a region
entry. The tracker allocates it in the same cycle as the compare of the read in C2, so that a read taken one cycle
later sees the region. The translation unit then streams the region's pages into the sequencer's page FIFO and goes on
with the next descriptor.

The tracker holds the region's BISnp until every older read that overlapped it at allocation has left on hostrd.
After BIRsp and a ten-cycle gap it sets the region's expand bit. The sequencer takes pages from its FIFO in order, each
to the cursor of its bank once that cursor is free, and each core_clk cycle writes one command of one cursor into that
bank's queue, round-robin over cursors whose queue has room. A cursor emits ACT, the PIM commands and PRE of its page.
Because a page always goes to its own bank and pages are taken in order, two regions that share a page reach the
memory controller in their allocation order.

The issue unit reads the queues on mc_clk into two-entry head buffers, one macro read per cycle for each of the four
macros, and each cycle sends one command from a bank whose head meets its timers and holds a credit. It keeps the
region tag of each unexecuted command in a four-entry FIFO per bank. A credit pops that FIFO and sends the tag across
pce_tag_fifo. The tracker counts the tags of each region. A region retires when its count reaches the number of
commands that its pages expand to, which the translation unit computes at allocation. Retiring writes the completion,
clears the region's bit in C2, C3 and the hold buffer in the same cycle, and frees the entry.

Host read pipeline
------------------

======  ========  ======================================================================================
stage   place     work
======  ========  ======================================================================================
C1      west      m2s_req port register
C2      west      masked compare against every allocated region, allocate-or-stall, conflict mask
C3      centre    steer to the C4 register, or park in the hold buffer with its conflict mask
C4      east      hostrd port register (skid buffer)
======  ========  ======================================================================================

A region is a naturally aligned block of 2^k lines, so the match is ``(address & mask) == base`` with the mask held
in the region table. A region written at the end of cycle N is compared from cycle N+1. A read compared in the same
cycle as an allocation is ordered before that region. A region that retires in cycle N is dropped from the compare in
cycle N and from the masks in C3 and the hold buffer, so a read never waits on an entry that has already retired
(DR-1).

m2s_req_ready comes from a register driven by a reservation count. Every accepted read reserves a hold-buffer entry,
and returns it when it leaves C3 without parking or when it is released from the hold buffer. Ready for the next cycle
is high only while one entry stays unreserved after this cycle's acceptance, so every read in C1 to C3 always has an
entry (DR-2). The count takes every cycle in which m2s_req_ready is high as an acceptance, so with 15 entries reserved
and no read offered ready is high every other cycle. When hostrd_ready is low and C4 is full, an unconflicted read
parks with an empty mask and is released at once. At one conflict-free read per cycle at most five entries are
reserved, so the full rate holds. A released read takes hostrd in a cycle with no passing read. After eight cycles of
waiting it takes the port anyway, and the passing read in C3 parks with an empty mask on the entry it already
reserved.

Each read also carries a blocking mask: the regions allocated while it was inside the block and that it overlaps.
The bits are set one cycle after the allocation, for the reads then in C3, C4 and the hold buffer, which covers the
read that was in C2 at the allocation; the read that is in C2 one cycle later already conflicts with the region. A
region sends its BISnp only when no read carries its bit, and its expand bit waits ten cycles from the later of the
allocation and the last cycle in which a read blocked it. A read's bits leave with it on hostrd, and m2s_sent reports it in the next
cycle, so the report always precedes the BISnp.

Unit connections
----------------

Signals between units are named from the driving unit's view. All of them are registered in the unit that drives
them, unless the table says otherwise. T is $clog2(TRACKER_DEPTH), the bits that an entry index can set: 5 at depths
24 to 32, 6 above.

=================================  =======  ===============================================================
signal                             from     meaning
=================================  =======  ===============================================================
alloc_valid                        xlat     descriptor translated, or to be completed without a region
alloc_status[1:0]                  xlat     0 region wanted, 2 translation fault, 3 rejected
alloc_base[45:0], alloc_size[4:0]  xlat     region base and k
alloc_id[15:0]                     xlat     descriptor id
alloc_commands[15:0]               xlat     commands the region expands to
alloc_ready                        tracker  combinational; allocation (or completion) happens in this cycle
alloc_entry[T-1:0]                 tracker  entry given, valid with alloc_ready
page_valid, page_ready             xlat     one translated page to the sequencer's FIFO
page_tag[T-1:0]                    xlat     region entry
page_bank[4:0], page_row[17:0]     xlat     translation
page_column[6:0]                   xlat     first column
page_count[7:0]                    xlat     PIM commands, 1 to 128
page_operation[7:0]                xlat     from the descriptor
page_immediate[17:0]               xlat     from the descriptor
expand_enable[DEPTH-1:0]           tracker  region may send its commands
region_abort                       tracker  every region is aborted; the sequencer empties
sequencer_empty                    seq      page FIFO and cursors hold nothing
queue_write_valid                  seq      one command into a bank queue
queue_write_bank[4:0]              seq      bank
queue_write_command[63:0]          seq      command word; tag bits from T up are constant zero
queue_full[31:0]                   queues   bank queue cannot take a command next cycle
executed_valid, executed_tag[5:0]  tags     one executed command of a region (core side of pce_tag_fifo)
=================================  =======  ===============================================================

The cfg unit reaches the core units directly, because cfg_clk is core_clk divided by two with aligned edges and the
paths between them are timed. A cfg_clk pulse lasts two core_clk cycles, so requests from cfg to core are levels
answered by a done level (refill, flush), never single pulses. Timers go from cfg to the issue unit as a stable word
and a four-phase request and acknowledge, each through a pce_sync. A falling request is the return to zero and never a
load, so a cfg reset alone does not load reset values into the issue unit (DR-7).

Resets and the peer-in-reset signals
------------------------------------

Each domain's reset passes through a pce_reset_sync and then resets the domain's flops synchronously. Each domain
sends its synchronized reset to the other domains: to mc through a pce_sync, and between core and cfg directly.
The mc domain raises ``mc_ready`` once it has left reset, seen the core domain out of reset, finished the flush
handshake on pim_flush_req and pim_flush_ack, and loaded a timer set. The core domain sees mc_ready through a pce_sync.

While mc_ready is low the core domain allocates no region, writes no command and holds its bank-queue write pointers
at zero. When it falls, the tracker aborts every allocated region and the sequencer drops its pages. When it rises
again, the tracker retires the aborted regions with status 1, once the sequencer is empty. While the core domain is in
reset the mc domain holds its read pointers at zero and drops its head buffers and tag FIFOs, then flushes the memory
controller before it raises mc_ready. This drain is what keeps old commands from running into new regions after a
reset of either side (review case 4).

The generation bit is kept twice. The cfg register mirrors the core copy while both domains are out of reset. At the
end of a core reset the core copy is loaded with the inverse of the cfg register, so it flips. After a cfg reset alone
the cfg register reloads from the core copy, so it is unchanged (review case 5).

Clocks and modes
----------------

==========  =========  ==============================================  =======================================
clock       period     source                                          domain
==========  =========  ==============================================  =======================================
core_clk    1.111 ns   fabric PLL, through u_core_occ                  descriptor, translation, tracker, read
                                                                       check, sequencer, queue write side,
                                                                       completions
mc_clk      1.250 ns   memory PLL, asynchronous, through u_mc_occ      issue unit, queue read side
cfg_clk     2.222 ns   port; core_clk divided by two, edges aligned    AXI4-Lite and registers
scan_clk    10 ns      tester                                          every flop in shift, cfg in capture
==========  =========  ==============================================  =======================================

=========  ==========================  =====================================================================
mode       case analysis               clocks
=========  ==========================  =====================================================================
func       test_mode 0, scan_en 0      core_clk, mc_clk, cfg_clk
shift      test_mode 1, scan_en 1      scan_clk at every flop
capture    test_mode 1, scan_en 0      core_clk and mc_clk through the OCC pulse gates, cfg flops on scan_clk
=========  ==========================  =====================================================================

Each OCC is a synchronizer of scan_en into its PLL clock, a pulse counter that opens a clock gate for exactly two PLL
cycles per capture, and a clock mux that selects scan_clk while shifting. Only the OCC's own flops see the raw PLL
clock. cfg_clk has a plain test mux to scan_clk. Scan chains never cross a clock domain and hold at most 1,000 flops
each. Reset synchronizers and OCC flops stay off the chains.

The chains are stitched by location after global placement and ordered again once the clock tree is built
(scripts/scan_order.tcl). Each domain's chains are then refilled one clock branch at a time: the flops under one
clock gate, or under one buffer above the leaves of the free tree, go in together, leaf by leaf. A shift path between
two branches shares only the top of the tree with its launch, so the 5% derates on the rest cost it about 10 ps of
hold at FF, while one within a leaf keeps its whole clock path common. The chains keep their ports, domains and
lengths, and each synchronizer still goes in whole behind its first stage.

Crossings
---------

===================================================  ======================================================
crossing                                             scheme
===================================================  ======================================================
bank queue write pointers, core to mc (32 x 5 Gray)  synchronizer
bank queue read pointers, mc to core (32 x 5 Gray)   synchronizer
executed tags, mc to core                            FIFO words qualified by synchronized Gray pointers
timer set, cfg to mc                                 word qualified by a synchronized four-phase request
mc_ready and mc in reset, mc to core and cfg         synchronizer
core in reset, core to mc                            synchronizer
each reset port into its domain                      reset synchronizer
===================================================  ======================================================

Timing exceptions
-----------------

Every path inside one clock is timed in every mode. The exceptions below cut or bound only paths between two
clocks, or paths from a port that has no delay of its own in that mode. The endpoints were counted on the routed
database of the clean run of ff18529 with OpenSTA's find_timing_paths, one path per endpoint, using each exception's
own -from and -to objects with the mode's constraints loaded. The modes time 39,151 (func), 39,150 (shift) and
39,148 (capture) endpoints.

=======  ==============================================  =========  ===================================================
mode     exception                                       endpoints  reason
=======  ==============================================  =========  ===================================================
all      case analysis on test_mode and scan_en          none       selects the mode's clocks and the flops' D or SI
func     each reset port: max delay of one period of     3 each     asserted asynchronously, released through its
         its domain, no hold                                        domain's reset synchronizer
func     mc_clk to core_clk, core_clk to mc_clk:         171, 161   Gray pointers and flags into synchronizers, words
         max delay 1,111 ps, no hold                                qualified by them (see Crossings)
func     mc_clk to cfg_clk, cfg_clk to mc_clk:           3, 46      flags into synchronizers, timer word qualified by
         max delay 1,250 ps, no hold                                a synchronized four-phase request
func     scan_in to the SI pins, chain ends to           24, 24     read only while shifting
         scan_out: max delay 10 ns, no hold
shift    tester inputs, tester outputs:                  6,243,     the tester drives and strobes at shift rate, away
         max delay 5 ns, no hold                         306        from the scan_clk edge
capture  tester inputs, outputs: max delay 5 ns, no      5,622, 61  as in shift
         hold
capture  scan_in and the core and mc resets into         5,483      held steady by the tester around the pulse pair
         core_clk and mc_clk flops: max delay 10 ns                 (part of the 5,622)
capture  mc_clk to core_clk, core_clk to mc_clk:         171, 161   as in func
         max delay 1,111 ps, no hold
capture  scan_clk to core_clk, scan_clk to mc_clk:       28, 46     cfg flops are steady, since scan_clk stays low
         one period of the capturing clock, no hold                 around the pulse pair
capture  core_clk and mc_clk to scan_clk: max delay      38         scan_clk rises only after the pulse pair
         10 ns, no hold
=======  ==============================================  =========  ===================================================

The flow's own constraints have every clock at once, with test_mode and scan_en free. There core_clk, mc_clk and
cfg_clk form one logically exclusive group against scan_clk, and hold is cut from scan_en (18,985 SE pins) and
test_mode (5,543 endpoints). These two cuts lie inside scan_clk. They rest on the tester's rules in the interface
document, which the bench's checker (pce_tb_checker) asserts: it fails a run when scan_en changes while scan_clk is
high, when test_mode changes while scan_en, scan_clk or cfg_clk is high, and when scan_clk pulses during a capture.
The sign-off modes hold both ports by case analysis, so these cuts only spare the flow's hold repair.

Clock trees
-----------

Each functional clock enters through a BUFx12 at its port on the south edge. That buffer alone drives the trunk, one
wire of about 107 um on M5 and M6, three tracks wide (120 and 160 nm) and at double spacing, to the controller at the
mean position of the clock's sinks. Three tracks is the next width that each layer's width table allows. The controller's clock gate sits directly on the trunk, and a BUFx24 beside its mux drives the tree. cfg_clk's
test mux is placed beside core_clk's controller with the same trunk and root driver, so the two clocks are built
alike and their latencies track from corner to corner (DR-10). The gates, muxes and root drivers are SLVT, and they
are held in place while the tree is built.

The tree builder builds one tree for the clock gates and one for the free registers behind each root driver, from
BUFx12 in SLVT. We keep its topology but remove its delay buffers, which padded every branch towards the latest one
and overshot by 60 to 75 ps, and the root buffer that it puts beside a driver already driving the net alone. Each
clock gate is moved to the middle of its registers before the tree is built and is made an ICGx5 afterwards, so it
drives its leaf buffers itself and takes the place of one tree level. A tree stage whose edge is slower than 40 ps at
SS becomes a BUFx24.

The tree is then balanced by measurement, branch by branch. A branch is a clock gate, a free-register tree, the
controller's own flops or an SRAM clock pin. Each gets a chain of BUFx12 ahead of it, one buffer for every 21 ps by
which it is clocked before the latest branch of its clock at SS, and a second measurement takes one buffer back where
a branch overshot. cfg_clk's branches are brought to the mean latency of the core_clk registers they exchange data
with, which keeps both clocks within 20 ps of each other at those registers (DR-10).

The SRAM clock pins are taken off the net before the tree is built. Afterwards each gets a buffer of its own beside
the pin, fed from the net two levels above the leaf buffer nearest to it, and the branch balance holds the pin 45 ps
ahead of its clock's latest register, so that the SRAM inputs keep some hold margin (DR-9). The bank-queue register
files on the east edge lie up to 130 um from the nearest core_clk leaf, and their write clocks arrive with the latest
registers instead.

The insertion delay is budgeted by segment on the path to each clock's latest sink, at SS with placement parasitics
and clock wires on M5:

==========================  ========  ======  =======
segment (ps)                core_clk  mc_clk  cfg_clk
==========================  ========  ======  =======
port buffer                 35        35      35
trunk to the controller     25        40      20
gate, mux and root driver   75        75      60
root driver to the leaves   195       180     215
margin                      20        20      20
total                       350       350     350
==========================  ========  ======  =======

mc_clk's controller sits further north-east, so its trunk is longer. cfg_clk has no gate, and its tree takes the
difference because its registers must match core_clk's. scripts/clock_skew.tcl reports these segments at SS and FF.
In the clean run of e9ea3bb, routed and extracted, the segments at SS were 29.0, 22.8, 69.2 and 218.8 ps for
core_clk, 29.3, 30.8, 69.3 and 176.9 ps for mc_clk, and 29.1, 15.1, 54.7 and 212.4 ps for cfg_clk. core_clk's
leaves took 24 ps over their budget, out of its margin, and its latest register arrives at 339.7 ps.

On the routed block the hold ECO pads the clock of the early register of each cfg_clk and core_clk pair more than
17 ps apart, on the extracted latencies, and after its last route a pad that is still early may take the next slower
threshold voltage, which keeps its footprint and wires (runs/eco_hold.rst). The clean run of e9ea3bb has 27 such
pads, and its worst pair is 17.4 ps apart at SS.

Power grid
----------

The grid has M1 and M2 rails, an M5 and M6 mesh at a 5.4 um pitch, M5 straps over the SRAMs' M4 supply rails, and
the supply pins as groups of minimum-width M7 wires on the block's own tracks (DR-8). Each group takes both of the
block's tracks in every three over eight tracks, VDD on the first and VSS on the second, so both nets have a group
every 10 um. The four bank-queue register files on the east edge draw about 4.7 mW each, two clocks' worth, in a
third of an SRAM's area. One group of 43 tracks therefore covers their column, and their M5 is covered with 0.6 um
straps at a 1.35 um pitch.

Static IR is computed with the grid fed only where the top's M8 straps cross the M7 wires. The top is expected to run
a VDD and a VSS strap, each 1.6 um wide and 0.8 um apart, every 40 um, with the first pair 10 um above the block's
south edge. Each strap then feeds every wire of its net that it crosses through its whole width, and sign-off is given
feed points 0.4 um apart along each of those wires (scripts/feed_points.py). Most of the drop builds up on the way
from a strap row to the middle between two rows, 20 um away. With one net a group, only the thin M5 mesh carried
that current, and the routed run of ff18529 read 3.88% on VDD and 3.60% on VSS. With both nets in every group, the
same database regridded read 1.65% and 1.59% in sign-off's ir check (runs/ir_grid.rst).

Sizing
------

TRACKER_DEPTH may be set from 24 to 48 to come nearest 50,000 placed instances. The first synthesis of the full
design, at a depth of 32, gave 79,746 cells with 19,841 flops and 17,509 um2 of area, macros included, against about
40,000 cells and 13,000 flops in the plan. Each region entry costs about 660 cells in the tracker and the read check,
so we set the depth to 24, the accepted value nearest the planned size. At 24 synthesis gives 74,895 cells, with 18,691
flops. Most of the excess over the plan is storage that the function needs: the issue unit's two-entry head buffers
(3,776 flops) and per-bank DRAM timers, the sequencer's page FIFO and 32 expansion cursors, and the hold buffer with its
two masks per read. Regions whose commands cannot yet be expanded keep their pages in the page FIFO and the
cursors, so above a depth of 32 allocation can stop with tracker entries free.

The 50,000 placed instances of the requirements were an estimate made before the function was sized. The corrected
plan counts what the function needs at the smallest depth, and gives the clock tree and hold repair budgets of their
own:

======================================  ==============  ==============  ====================  ==============
item                                    first estimate  corrected plan  clean run of ff18529  run of 890aba8
======================================  ==============  ==============  ====================  ==============
synthesized cells, macros included      about 40,000    75,000          74,549                74,489
placed instances before the tree        about 50,000    78,000          78,161                77,299
clock tree buffers and inverters        .               4,500           4,129                 4,340
hold buffers                            .               3,000           14,177                1,493
======================================  ==============  ==============  ====================  ==============

The placed counts include 4,857 taps and the 9 macros. In the clean run hold repair was the one item over its budget.
At the tree step it added 14,033 BUFx2, 8,923 of them on shift paths alone, because chains cut by placement put
10,955 of the 18,648 neighbour pairs under different clock branches. On the same tree, with the chains ordered by
branch and with buffer pruning off so that repair can use the HB delay cells, 2,628 HB4 cells close hold to the
flow's 10 ps margin (run hold_size). With both in the flow and the new tree, the run of 890aba8 needed 1,378 at the
tree and 115 at global route, and the run of 7bc8a91, with the same placement, 1,386 and 108. The clean run of
e9ea3bb repeats those two figures, and its hold ECO on the routed block adds or resizes 210 cells besides 27 clock
pads.

The macro models (our own, with the kit's pin names) behave as follows. The fakeram macros register the read data at
the access edge and return the old word during a write, and a fakeregfile reads on its read clock with registered
data. The bank queues never read an entry in the cycle it is written, since the write pointer crosses through two
flops first.

Verification
------------

The top-level testbench checks the block at its ports against the reference model and the rules of the interface
document, in twelve runs that the sign-off command also uses for coverage and mutants. The clock controllers and the
larger units have benches of their own under tests/, which the command does not count.

A few things are left that no legal test at the ports reaches:

========================================  ===========================================================================
item                                      reason
========================================  ===========================================================================
mutant 21 of the default draw: the core   The mutant leaves the PLL side of the mux enabled while scan_clk is
controller's mux select stuck at 0 at     selected. Under the tester's rules the gated PLL clock is always low then,
the inverter input                        because scan_en rises at least eight PLL cycles after test_mode, when the
                                          gate has long closed, and a capture of at least 12.5 ns ends after its two
                                          pulses. The OCC unit bench drives the mux alone with both clocks running and
                                          catches the same change there.
default branch of the translation         Six of the eight state codes are used. The state resets to idle and every
unit's state machine                      transition names a used code, so no input reaches the branch.
========================================  ===========================================================================
