Handaxe-PCE interface
=====================

This document gives what is seen at the ports and registers of ``handaxe_pce``. It is written to be verified
from: every rule that a testbench needs is stated here once. The design behind it is described in the
specification.

Conventions
-----------

Every data port is registered inside the block. A transfer on a valid/ready pair happens at a rising edge of the
port's clock when both are high. A sender holds valid and its data stable until the transfer, unless a reset of its
domain withdraws it (section Resets), and valid never waits for ready. The block drives every ready from a register,
so no port of the block reaches another port through logic. Line addresses are 46 bits wide and count 64-byte lines
(byte address bits 51 to 6). A page is 128 lines (8 KiB) and maps to one bank and one row, so its page number is
line address bits 45 to 7.

Ports
-----

West edge, core_clk, 400 ps budget in and out:

=====================  ===  =====  ================================================================
port                   dir  width  meaning
=====================  ===  =====  ================================================================
desc_valid             in   1      descriptor offered
desc_ready             out  1      descriptor queue can take one
desc_data              in   512    descriptor (format below)
m2s_req_valid          in   1      host read offered
m2s_req_ready          out  1      read pipeline can take one
m2s_req_addr           in   46     line address
m2s_req_tag            in   16     host tag, returned unchanged on hostrd and m2s_sent
m2s_req_opcode         in   4      M2S Req opcode, passed through unchanged
m2s_sent_valid         out  1      one cycle for each read that has left on hostrd
m2s_sent_tag           out  16     tag of that read
bisnp_valid            out  1      back-invalidate snoop for a whole region
bisnp_ready            in   1      CXL controller takes the snoop
bisnp_addr             out  46     region base (line address, aligned to its size)
bisnp_size             out  5      k, the region holds 2^k lines
bisnp_tag              out  7      bit 6 generation, bits 5 to 0 region entry
birsp_valid            in   1      snoop response
birsp_ready            out  1      block can take a response
birsp_tag              in   7      tag of the snoop it answers
cpl_valid              out  1      completion offered
cpl_ready              in   1      CXL controller takes it
cpl_data               out  34     completion (format below)
=====================  ===  =====  ================================================================

East edge, to the memory controller:

=================  ===  =====  ========  ======  ============================================
port               dir  width  clock     budget  meaning
=================  ===  =====  ========  ======  ============================================
hostrd_valid       out  1      core_clk  450 ps  host read to the memory controller
hostrd_ready       in   1      core_clk  450 ps  memory controller takes it
hostrd_addr        out  46     core_clk  450 ps  line address
hostrd_tag         out  16     core_clk  450 ps  host tag
hostrd_opcode      out  4      core_clk  450 ps  M2S Req opcode
pim_cmd_valid      out  1      mc_clk    500 ps  one PIM command this cycle
pim_cmd            out  64     mc_clk    500 ps  command word (format below)
pim_credit_valid   in   1      mc_clk    500 ps  one command of a bank has been executed
pim_credit_bank    in   5      mc_clk    500 ps  that bank
pim_flush_req      out  1      mc_clk    500 ps  memory controller must empty its PIM state
pim_flush_ack      in   1      mc_clk    500 ps  memory controller has emptied it
=================  ===  =====  ========  ======  ============================================

South edge:

=================  ===  =====  ========  =========================================================
port               dir  width  clock     meaning
=================  ===  =====  ========  =========================================================
s_axil_awvalid     in   1      cfg_clk   AXI4-Lite write address
s_axil_awready     out  1      cfg_clk
s_axil_awaddr      in   8      cfg_clk   byte address, bits 1 to 0 ignored
s_axil_wvalid      in   1      cfg_clk   AXI4-Lite write data
s_axil_wready      out  1      cfg_clk
s_axil_wdata       in   32     cfg_clk
s_axil_wstrb       in   4      cfg_clk
s_axil_bvalid      out  1      cfg_clk   write response
s_axil_bready      in   1      cfg_clk
s_axil_bresp       out  2      cfg_clk   always OKAY
s_axil_arvalid     in   1      cfg_clk   AXI4-Lite read address
s_axil_arready     out  1      cfg_clk
s_axil_araddr      in   8      cfg_clk
s_axil_rvalid      out  1      cfg_clk   read data
s_axil_rready      in   1      cfg_clk
s_axil_rdata       out  32     cfg_clk
s_axil_rresp       out  2      cfg_clk   always OKAY
core_clk           in   1      .         900 MHz, fabric PLL
mc_clk             in   1      .         800 MHz, memory PLL, asynchronous to core_clk
cfg_clk            in   1      .         450 MHz, divide-by-two of core_clk, rising edges aligned
scan_clk           in   1      .         100 MHz, from the tester
core_rst_n         in   1      async     core domain reset, active low
mc_rst_n           in   1      async     mc domain reset, active low
cfg_rst_n          in   1      async     cfg domain reset, active low
test_mode          in   1      static    1 in shift and capture
scan_en            in   1      scan_clk  1 while shifting
scan_in            in   24     scan_clk  chain inputs
scan_out           out  24     scan_clk  chain outputs
=================  ===  =====  ========  =========================================================

The AXI4-Lite budget is 1,220 ps in and out. In functional mode test_mode and scan_en are held low.

The tester must keep a few rules, because scan_en reaches each clock controller through a synchronizer on its PLL
clock and the controller's mux may switch only while its gate is closed. test_mode changes only while scan_en,
scan_clk and cfg_clk are low. scan_en changes only while scan_clk is low, and rises no sooner than eight cycles of
the slower PLL clock after test_mode rises. Each capture, from the fall of scan_en to its next rise, lasts at least
12.5 ns, so that both controllers have issued their pulse pairs. core_rst_n and mc_rst_n are held steady from the
fall of scan_en to its next rise. A capture from a core_clk flop into an mc_clk flop, or back, depends on the phase
between the two controllers' pulse pairs, so the patterns mask it.

Descriptor
----------

A descriptor asks for one PIM operation over one region, a naturally aligned block of 2^k lines. Bits that the table
does not name are reserved, are stored with the descriptor and have no effect.

=========  ============  ===========================================================================
bits       field         meaning
=========  ============  ===========================================================================
7:0        operation     PIM operation code, copied into every PIM command of the region
12:8       size          k, 0 to 11; the region holds 2^k lines and at most 16 pages
31:16      id            returned in the completion
77:32      base          line address of the region's first line, a multiple of 2^k
97:80      immediate     copied into every PIM command of the region
=========  ============  ===========================================================================

A descriptor with k above 11 or with a base that is not a multiple of 2^k is rejected. It gets a completion with
status 3 and holds no region, so no command or snoop is sent for it.

PIM command word
----------------

Each page of a region becomes one command sequence on its bank: ACT of the page's row, one PIM command for each line
of the region in that page, in rising column order, then PRE. A region of k of 7 or more covers 2^(k-7) whole pages,
each with 128 PIM commands. A smaller region covers 2^k columns of one page, from column base[6:0].

=======  ===========  =========================================================================
bits     field        meaning
=======  ===========  =========================================================================
63:58    region tag   region entry; the memory controller ignores it
57:56    kind         0 ACT, 1 PIM, 2 PRE (3 is never sent)
55:53    bank group
52:51    bank
50:33    row          the page's row, in all three kinds
32:26    column       PIM only, zero otherwise
25:18    operation    from the descriptor, PIM only, zero otherwise
17:0     immediate    from the descriptor, PIM only, zero otherwise
=======  ===========  =========================================================================

The bank number used in pim_credit_bank and in this document is {bank group, bank}, 0 to 31.

Completion word
---------------

=======  =========  ==============================================================================
bits     field      meaning
=======  =========  ==============================================================================
15:0     id         the descriptor's id
17:16    status     0 done, 1 aborted by an mc domain reset, 2 translation fault, 3 rejected
33:18    commands   commands of the region executed by the memory controller (credits received)
=======  =========  ==============================================================================

A done region reports exactly the number of commands that its pages expand to. Completions leave in the order in
which regions retire, which is not the descriptor order. A rejected or faulted descriptor completes in its place in
the translation order, with zero commands.

Registers
---------

The AXI4-Lite slave takes one read and one write at a time. A write needs its address and data, in either order.
Reads of unlisted addresses return zero and writes to them are ignored; every response is OKAY. A write to a RW
register takes effect for the hardware by the fourth cfg_clk cycle after its response.

=======  =============  ====  ==========  ===============================================================
offset   name           type  reset       fields
=======  =============  ====  ==========  ===============================================================
0x00     ID             RO    0x50434501  block identification and version
0x04     CONTROL        RW    0x00000000  [0] enable: desc_ready can rise only while set
0x08     STATUS         RO    .           [0] idle, [1] mc_ready, [2] generation, [3] miss pending,
                                          [15:8] allocated regions
0x0C     STALE_BIRSP    RO    0           [15:0] BIRsp dropped because no region waited for the tag,
                                          saturating; cleared by a core reset
0x10     TIMING0        RW    0x180D1A0D  [7:0] tRCD, [15:8] tRAS, [23:16] tRP, [31:24] tWR, in mc_clk cycles
0x14     TIMING1        RW    0x00000002  [7:0] tCCD, in mc_clk cycles
0x18     TIMING_APPLY   WO    .           any write sends TIMING0 and TIMING1 to the issue unit
0x20     MISS_PAGE_LO   RO    0           page number bits 31:0 of the pending miss
0x24     MISS_PAGE_HI   RO    0           [6:0] page number bits 38:32, [31] miss pending
0x28     REFILL         RW    0           [17:0] row, [22:18] bank, [31] fault
0x2C     REFILL_COMMIT  WO    .           any write answers the pending miss with REFILL
0x30     XLAT_FLUSH     WO    .           any write invalidates every translation cache entry
=======  =============  ====  ==========  ===============================================================

Unlisted bits of a register read as zero, and a WO register reads as zero. Writes to RW registers honour
s_axil_wstrb for each byte; a write to a WO register acts whatever its strobes. Clearing CONTROL.enable drops
desc_ready within four core_clk cycles of the write's response. XLAT_FLUSH acts on lookups issued from the second
core_clk cycle after its response, and a lookup issued before then may still hit. The set of a TIMING_APPLY is in
use from the sixth mc_clk cycle after its response, or that many cycles after a transfer in progress has ended. A
BIRsp is stale when its generation differs from the current one, when its entry holds no region that has sent its
BISnp and not yet had its answer, or when it repeats an answer already taken. MISS_PAGE_LO and MISS_PAGE_HI keep the
last missed page after it is answered, and only MISS_PAGE_HI[31] clears.

STATUS.idle is set when the core domain holds no descriptor, region, completion or host read. STATUS.mc_ready is set
when the issue unit has finished a flush handshake since its last reset or the last core reset, and has loaded timers
since its last reset. A write to XLAT_FLUSH or REFILL_COMMIT has no effect while a previous one of the same register
is still being carried out, and firmware polls the bit that it changes (MISS_PAGE_HI[31]) rather than counting on
timing. A TIMING_APPLY that comes during a transfer is kept and carried out after it, with TIMING0 and TIMING1 as
they then stand.

The timer values are gaps between commands to one bank, counted from the cycle of one pim_cmd_valid to the cycle of
the next, with a value of 0 treated as 1:

=========  ===================  ==================================================
timer      from                 to (same bank)
=========  ===================  ==================================================
tRCD       ACT                  first PIM
tRAS       ACT                  PRE
tRP        PRE                  next ACT
tWR        last PIM             PRE
tCCD       PIM                  next PIM
=========  ===================  ==================================================

The issue unit sends nothing after any reset of its own until it has received one timer set. The cfg side sends the
current TIMING0 and TIMING1 when it sees the mc domain leave reset, on each TIMING_APPLY, and after a reset of its
own if the mc domain is then out of reset and the issue unit has loaded no set since its own reset. A reset of the
cfg domain alone leaves the timers in use unchanged, while TIMING0 and TIMING1 read their reset values until
firmware writes them again.

Translation
-----------

Every page of a descriptor is looked up in the translation cache, in page order, before its region is allocated. A
miss stops the descriptor, sets MISS_PAGE_HI[31] and shows the page number. Firmware writes REFILL and then
REFILL_COMMIT. Without the fault bit the mapping is installed and the lookup is repeated. With it the descriptor
completes with status 2 and no region. A mapping stays in the cache until it is evicted by a later refill to the
same set or until XLAT_FLUSH or a core reset, which also empties the cache. The set is page number bits 7:0. A
refill takes the lowest invalid way of the set, else the way that a round-robin pointer shared by all sets names.
The pointer starts at 0 after a core reset, moves by one at each replacement and is kept by XLAT_FLUSH. The
translations of a descriptor are kept with it from lookup to expansion, so a later refill or flush never changes the
commands of a region that is already translated.

Normal operation
----------------

A descriptor is taken into the 64-entry queue, translated and given a region entry. While translation waits, the
block takes 67 or 68 descriptors. From the cycle after allocation
every host read that overlaps the region is held. The block then waits until every read that it accepted before the
allocation and that overlaps the region has left on hostrd and has been reported on m2s_sent. Only then does it send
one BISnp for the whole region. After the matching BIRsp, and at least ten core_clk cycles after the last such read
left, the region's commands are sent on pim_cmd. When the memory controller has executed all of them (one credit
each), the region retires: its completion is queued and the reads held on it are released.

Reads that overlap no allocated region leave on hostrd four core_clk cycles after they were taken on m2s_req, when
hostrd_ready has stayed high and no released read takes the port first. A passing read that a released read delays
parks in the hold buffer and is released at once. A read that finds hostrd_ready low can park and be released the same
way. m2s_sent_valid pulses with the read's tag in the cycle after its hostrd transfer, which is never later than the
first cycle of a BISnp that waited for it. Reads can leave in an order other than the one they came in. Released reads
take the port one at a time, each within nine cycles of its release or of the departure of the one before it,
whichever is later, not counting cycles in which hostrd_ready is low.

The issue unit keeps four credits for each bank, so at most four commands of a bank are unexecuted at any time. It
sends at most one command each mc_clk cycle, chosen round-robin among banks whose next command meets its timers and
has a credit.

Where requests meet
-------------------

======================================================  ==========================================================
case                                                    outcome
======================================================  ==========================================================
read taken on m2s_req before a region's allocation,     leaves on hostrd, and is reported on m2s_sent, before the
overlapping it                                          region's BISnp
read taken on m2s_req after the region's BISnp,         held; leaves on hostrd only after the credit of the
overlapping it                                          region's last command
read taken between allocation and BISnp, overlapping    either of the two outcomes above; allocation is not
                                                        visible at the ports
read overlapping two regions                            waits for both
two regions with pages on one bank                      the older region's sequence on that bank is sent first
sequences on different banks                            commands interleave in any order
completions of several regions                          in retirement order
BIRsp whose tag names no region waiting for it          dropped and counted in STALE_BIRSP
credit for a bank with no unexecuted command            ignored
host reads                                              may leave out of order
REFILL_COMMIT with no miss pending                      ignored
======================================================  ==========================================================

Memory controller rules
-----------------------

The memory controller must keep these rules, which the block relies on:

1. It executes a hostrd read before an ACT to the same bank that reaches pim_cmd at least eight mc_clk cycles later.
2. Once it has taken an ACT for a bank, it runs that bank's sequence through PRE before any host read to that bank.
   A read that arrives while a sequence is open, or less than eight cycles before its ACT, waits for the PRE.
3. It returns one credit for each executed command, at most one each mc_clk cycle, with the command's bank, in a
   cycle after the one in which the command was sent.
4. While pim_flush_req is high it discards or finishes every PIM command that it holds, precharges every bank, and
   then raises pim_flush_ack. It holds pim_flush_ack until pim_flush_req falls and sends no credit in between.
   The block ignores pim_flush_ack while pim_flush_req is low. If pim_flush_req rises again while pim_flush_ack is
   still high, the memory controller can keep pim_flush_ack high as the answer, or drop it and answer again.

CXL controller rules
--------------------

1. m2s_req carries host reads only. The controller handles BIConflict and its acknowledgement itself.
2. On a BISnp it first delivers to the host the data of every read to the region that was reported on m2s_sent, then
   invalidates every line of the region that the host may hold, and then answers with one BIRsp carrying the BISnp's
   tag. It never waits for a read that was not reported on m2s_sent, since such a read may be held on that region.
3. It takes every m2s_sent pulse; the port has no ready.
4. It resets its M2S and BI state together with core_rst_n, or quiesces first (STATUS.idle) before a core reset.

Resets
------

Each domain has its own reset, asserted asynchronously and released on its own clock. Every reset must be held low
for at least 40 ns with core_clk, mc_clk and cfg_clk running, which covers the synchronizers and handshakes on both
sides. While a domain is in reset, and until it is ready again, no port of that domain accepts a transfer:
desc_ready, m2s_req_ready and birsp_ready are low for the core domain, s_axil_awready, s_axil_wready and
s_axil_arready for the cfg domain, and pim_cmd_valid is low for the mc domain. Valids fall with the readies of their
domain, so a core reset withdraws a read offered on hostrd that was not yet taken.

================  ===========================================================================================
reset alone       effect
================  ===========================================================================================
core_rst_n        Discards every descriptor, region, completion and host read inside the block. The generation
                  bit flips, so a BIRsp for a BISnp sent before the reset is dropped and counted. The mc domain
                  flushes the bank queues and runs the flush handshake on pim_flush_req, and m2s_req_ready and
                  desc_ready stay low until STATUS.mc_ready is set again. MISS_PAGE_LO and MISS_PAGE_HI are
                  cleared.
mc_rst_n          pim_flush_req rises. Every allocated region is aborted. After the flush handshake and the
                  timer load, the aborted regions complete with status 1, their held reads are released, and
                  descriptors that were not yet allocated go on normally. desc_ready and m2s_req_ready are low
                  until STATUS.mc_ready is set again. An aborted region may still send its BISnp, and then
                  completes only after its BIRsp.
cfg_rst_n         The AXI4-Lite slave and the registers return to their reset values. Traffic, timers in use,
                  a pending miss and the generation bit are unchanged.
================  ===========================================================================================

When several resets overlap, the block behaves as after the last one released. After every reset the first transfer
can be taken in the first cycle that its ready is high. A ready that was high can still be seen high at the first
edge after an asynchronous assertion, and is low from the second. At power-on a ready or valid can still be seen
high up to the fourth edge of its clock after the resets are asserted, so the neighbours offer no transfer before
the fifth. After core_rst_n is asserted the issue unit can still send up to five commands of the discarded regions
before the flush, which the memory controller discards with the rest. The block sends no command while pim_flush_req
is high. pim_flush_req stays high through an mc reset that comes during a flush handshake, and the handshake goes
on. A new handshake starts only after pim_flush_ack of the last one has fallen, except after an mc reset, which
raises pim_flush_req at the first mc_clk edge even while the memory controller still holds pim_flush_ack. The block
sends no command between the fall of pim_flush_req and the fall of pim_flush_ack, so the memory controller holds no
PIM command at that point and a held pim_flush_ack is a valid answer. A core reset in that window raises
pim_flush_req only after pim_flush_ack has fallen. An aborted region's completion counts the credits that the core
domain received for it.

The generation bit is 1 after all three resets have been low together for at least 10 ns, as at power-on, because
the block then cannot tell the reset from power-on. A shorter overlap of all three, or one of them asserted less
than 15 ns after another's release, can leave it either way. Every other core reset flips it, whichever reset
overlaps it. A core reset asserted less than five core_clk cycles after the release of the one before can leave the
bit flipped once for both.
