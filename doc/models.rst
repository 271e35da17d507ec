Protocol models
===============

The ordering rules of the interface document were model-checked in Murphi before the tracker and read-check RTL
were written. There are two models in ``model/``. The message model follows regions, host reads and PIM commands
between the block, the CXL controller with its host and the memory controller. The pipeline model follows the read
pipeline C1 to C4 cycle by cycle, with the region table, the reservation count and the hold buffer.

``make model`` builds and runs both with rumur (Debian's package), compiling the generated verifier with
``cc -O2 -mcx16``. Each model must report no error within 300 s, or the make fails. ``make -C model unfixed`` switches
each fix off in turn (the ``FIX_*`` constants at the top of each model) and fails unless every run reports the
violation that it is expected to show. Verifiers, logs and traces go to ``build/model/``. Read identities, and in the
message model region entries too, are scalarsets, so rumur's symmetry reduction merges states that differ only in
naming. Both models undefine every field of an idle record, so stale values do not multiply the states.

Each model also carries ``cover`` statements for the colliding cases that it is meant to reach (a read held on two
regions, the hold buffer full, a release after eight lost cycles, an ACT waiting for an older read, and so on).
rumur reports a cover that is never reached as an error, so a model that quietly stops reaching a case fails.

Message model
-------------

The model holds one bank with three lines. Lines 0 and 1 share row 0, and line 2 lies in row 1. A region is line 0,
line 1, or both, so a two-line region spans two snoop blocks. The run has two host reads, two descriptors and two
region entries, and at most one core reset and one cfg reset.

========================  ==========================================================================================
agent                     what it holds
========================  ==========================================================================================
host                      a cache with one copy per line, one read per line at a time, silent evictions
CXL controller            pending BISnps by tag (entry and generation), one BIRsp on the wire, the reads reported
                          on m2s_sent
tracker and read check    region entries (older reads, BISnp state, commands written and executed), each read's
                          conflict mask
sequencer and issue unit  a two-command bank queue, four credits, the tag FIFO of unexecuted commands, the executed
                          tag FIFO to the core side
memory controller         a four-entry PIM queue, pending host reads, the open row, line values
========================  ==========================================================================================

A read's compare in C2 is one step and a region's allocation another, so both orders of the two occur, which covers
a compare in the allocation cycle (read ordered first) and one a cycle later (read held). Each region runs ACT, one
PIM command that writes the region's lines, and PRE. Each PIM write stores the region's serial number, so a read can
be checked against the region it should see.

The model checks these properties:

- Ownership. A PIM command never writes a line that the host holds.
- Data. Every read returns the value of the last region allocated over its line before its compare, and the host's
  copy of a line always equals memory, so no stale copy survives a region's write.
- Order. A read never leaves on hostrd while a region allocated before its compare is active, a PIM command always
  finds its own row open, and credits always match the commands at the memory controller.
- Unexpected messages. A BIRsp that names no waiting region without a core reset, an executed tag or a credit with
  no command outstanding, a PIM command without a credit, and a BISnp whose tag is still open at the controller are
  errors.
- Deadlock. A state with no enabled rule is an error, and from every state the run can still reach the state in
  which every read has finished and every region has retired.

It leaves out the descriptor queue, translation and completions (a descriptor is an allocation step), host writes,
more than one bank and more than one row per region, and every time interval. The eight-cycle rule is modelled as
arrival order at the memory controller (an ACT waits for every read that reached the controller before it), and the
ten-cycle gap after the last older read is not modelled. mc_rst_n alone is left out. A core reset is allowed once,
and the CXL controller keeps its snoops across it and answers them later, which is harder on the block than the
interface's rule that the controller resets or quiesces with the core. The executed-tag FIFO has room for every
command of the run, because the model has no clock rates, so its real depth of eight is not checked.

Pipeline model
--------------

One rule is one core_clk cycle. In each cycle the environment chooses a read on m2s_req (none, line 0 or line 1),
hostrd_ready, an allocation request (none or one of the three regions) and a retirement (none or one entry). The
model holds the stage registers C1 to C4, a two-entry hold buffer kept in age order, two region entries, the
m2s_req_ready register, the reservation count and the release wait counter. Each read carries its conflict mask and
the set of regions that it is ordered before. A region may retire in any cycle once every read ordered before it has
left on hostrd, which stands for its BISnp, commands and credits. A read identity exists only to check that no read
is lost or duplicated.

The model checks that no read is written into a full hold buffer, and that no read is lost or duplicated (every
accepted read is in exactly one place until it leaves on hostrd). A read never enters C4 or leaves on hostrd while it
overlaps a region that was allocated before its compare and has not retired. A read in C3 or the hold buffer waits
only on allocated regions that were allocated after its compare. The reservation count always equals the reads in C1
to C3 and the hold buffer. Finally, from every state a run exists in which every accepted read leaves on hostrd.

The last property is the liveness form that rumur checks, which finds deadlocks and livelocks but not starvation
under an unfair choice of hostrd_ready. The model leaves out m2s_sent, BISnp and BIRsp, the descriptor path and
resets. With two entries in the hold buffer, ready falls long before the full read rate, so the model says nothing
about throughput, which the testbench's workload run measures.

Results
-------

The fixed runs use two threads. The runs with a fix switched off use one thread, so that the trace found is a
shortest one. Times are the verifier's own.

========  ==========================  =========  ====  =============================================
model     switched off                states     time  result
========  ==========================  =========  ====  =============================================
messages  none                        1,456,638  58 s  no error, every cover reached
pipeline  none                        10,294     4 s   no error, every cover reached
messages  FIX_STALE_LINE              243,246    4 s   host keeps a stale copy
messages  FIX_SENT_REPORT             227,951    3 s   host keeps a stale copy
messages  FIX_ROW_HOLD                178,407    3 s   PIM command finds another row open
messages  FIX_CONFLICT                31,224     1 s   deadlock
messages  FIX_REGION_ORDER            2,339,053  50 s  read returns a value out of serial order
messages  FIX_GENERATION              3,319      0 s   BISnp with a tag still open at the controller
messages  FIX_GENERATION_COPY         7,660      0 s   BISnp with a tag still open at the controller
pipeline  FIX_DR1                     156        0 s   parked read waits on a retired entry
pipeline  FIX_DR1, CHECK_PARKED_MASK  17,738     15 s  accepted reads never leave
pipeline  FIX_DR2                     14,348     2 s   write into a full hold buffer
========  ==========================  =========  ====  =============================================

Single-threaded, the fixed runs take 87 s (messages) and 7 s (pipeline). ``make model`` takes about 70 s of wall
time and ``make -C model unfixed`` about 2 minutes.

Counterexamples as directed tests
---------------------------------

Each trace below is the one that the model found, written as port events so that the testbench can replay it. X is
a line inside region A, Y a line of the same bank in another row. Where an event depends on internal timing (the
cycle of an allocation or a retirement), the test sweeps the offset between the port events over a few cycles so that
one run lands on each alignment.

**DR-1, retirement in the cycle of a compare** (pipeline, FIX_DR1). Cycle numbers count from the read's acceptance.

1. Read R of X is taken on m2s_req in cycle 1.
2. Region A over X is allocated in cycle 2, while R is in C1.
3. A's last executed tag reaches the tracker in cycle 3, while R is compared in C2, and A retires.
4. On the old rule R's mask keeps A's bit, R parks on a free entry and waits for whatever takes the entry next.
   On the fixed rule R is not held and leaves on hostrd like any unconflicted read.

The same switch with the mask check off runs on to the deadlock. hostrd_ready stays low. Read Ra of line 1 is taken
in the cycle before region A over line 1 is allocated in entry 0, and read Rb in the cycle after, so both are held.
A retires while Ra is in the hold buffer and Rb is in C2. Ra is released, and Rb takes A's bit in its compare and
parks with it. Read Rc of line 1 is taken, region B over lines 0 and 1 is allocated in entry 0 (Ra and Rb are older
than B), and region C over line 0 takes entry 1. Rc parks on B. B now waits for Rb to leave and Rb waits for entry 0,
so no read leaves even after hostrd_ready rises. The test streams reads to A, retires it with reads in C2 and C3,
reuses the entry for an overlapping region and requires every accepted read on hostrd within a bound.

**DR-2, reservation count** (pipeline, FIX_DR2). hostrd_ready is low and no region retires.

1. Reads R0, R1 and R2 of X are taken on m2s_req in cycles 1, 2 and 3.
2. Region A over X is allocated in cycle 2, so all three are held.
3. The old rule counted free entries against the reads in C1 and C2 only, kept ready high, and R2 was parked into a
   full two-entry buffer in cycle 6.

In the RTL's 16 entries the same stream takes 19 reads. The test holds every read on one region for 200 cycles,
requires that at most 16 reads are taken while none leaves, and then that every read taken leaves on hostrd.
A second test holds hostrd_ready low for 20 cycles with unconflicted reads.

**RC-1, stale line after the snoop** (messages, FIX_STALE_LINE).

1. Read R of X is taken on m2s_req and passes C2 with no region.
2. Region A over X is allocated, and on the old rule its BISnp goes out at once.
3. R leaves on hostrd. The host holds nothing in A, so the CXL controller answers BIRsp.
4. A's ACT and PIM command go out on pim_cmd. The memory controller executes R first, then ACT and PIM.
5. R's data reaches the host after the PIM write, and the host keeps the old X.

With FIX_SENT_REPORT off instead, A's BISnp waits until R has left, but the CXL controller answers without first
delivering R's data, and the same stale copy results. The test holds hostrd_ready low so that R is still inside when A
is allocated, then checks that m2s_sent with R's tag comes before bisnp_valid of A, and its CXL controller model
delivers R's data, invalidates and then answers. The host model's copy of X must equal memory after A's PIM command.

**RC-2, host read between ACT and PIM** (messages, FIX_ROW_HOLD).

1. Read R of Y is taken and passes C2 with no region.
2. Region A over X is allocated, BISnp and BIRsp follow, and A's ACT goes out on pim_cmd.
3. R leaves on hostrd after the ACT, then A's PIM command goes out.
4. On the old rule the memory controller executes ACT, then R, which opens Y's row, and the PIM command finds Y's row.

The test holds hostrd_ready low until A's ACT has gone out. The testbench's memory controller model must hold R until
A's PRE, and checks that every PIM command finds its own row open.

**DR-5, the controller waits for a held read** (messages, FIX_CONFLICT).

1. Region A over X is allocated and sends its BISnp.
2. Read R of X is taken after the allocation and is held on A.
3. A controller that waits for every read it has passed to the block never answers, and A and R wait on each other.

The shortest trace also spends the run's other read, descriptor and resets before it ends, since the deadlock is
reported only when no rule is left. The test's CXL controller model answers while R is held (R was never reported on
m2s_sent), and R must leave on hostrd after A retires, also with the hold buffer full.

**Regions in allocation order** (messages, FIX_REGION_ORDER).

1. Read R of X is taken and stays in C1.
2. Regions A and B, both over X, are allocated in that order, then R is compared and held on both.
3. Both BISnps are answered. The sequencer writes B's sequence before A's, and both execute in that order.
4. A and B retire, R leaves and reads A's value, though B was allocated last.

The test sends two descriptors over one page back to back and its CXL controller model answers B's BISnp first.
A's sequence must reach pim_cmd before B's, and R must return B's result.

**DR-6, BISnp before a core reset** (messages, FIX_GENERATION).

1. Region A in entry e sends BISnp with tag e. The CXL controller does not answer yet.
2. core_rst_n is asserted and released, and the flush handshake runs.
3. Region B is allocated in entry e and sends BISnp with tag e again, while A's snoop with the same tag is still open.

The test checks that bisnp_tag[6] differs between A and B, answers A's tag after the reset, and requires
STALE_BIRSP to count it and no pim_cmd of B before B's own BIRsp.

**RC-5, cfg reset after a core reset** (messages, FIX_GENERATION_COPY).

1. Region A in entry e sends BISnp with generation 0. The CXL controller does not answer yet.
2. core_rst_n is asserted and released, and the generation bit becomes 1.
3. Region B is allocated in entry e, then cfg_rst_n alone is asserted and released.
4. On the old rule the tag comes from the cfg register, now 0, and B's BISnp repeats A's open tag.

The test runs a core reset, then a cfg reset alone, then one descriptor. B's bisnp_tag[6] must be 1, the BIRsp with
generation 1 must start B, and STATUS.generation must read 1.

Decisions
---------

Writing the models forced these choices. The specification and the interface document already state the first six:

- A region's older reads are every read compared in C2 in or before its allocation cycle that overlaps it, including
  reads held on other regions. The region's BISnp waits until all of them have left on hostrd.
- A read's m2s_sent pulse must reach the CXL controller before any BISnp that waited for the read. The model takes
  the hostrd transfer and the report as one step.
- Two regions that share a page must execute in allocation order, and a region's sequence on a bank is written
  without a break. The model keeps one global allocation order, which is stricter than the per-page order of the
  sequencer.
- At the memory controller a read that arrives before an ACT runs before it, and a read that arrives after an ACT
  waits for that sequence's PRE.
- A BIRsp that names no waiting region is dropped and counted. Without a core reset it cannot occur, so the model
  treats it as an error there.
- After a core reset no read or descriptor is taken until the flush handshake has finished. Commands of aborted
  regions may run or be discarded, and later reads see whatever memory holds after the flush.

These five are still to be written into the specification or the interface document:

- The CXL controller fixes, when it takes a BISnp, the set of reads that it waits for. They are the reads to the
  region that were reported on m2s_sent and whose data it has not yet delivered.
- The one-bit generation separates two consecutive core resets only. A snoop must be answered, or discarded by the
  controller, before the next core reset, which the interface's rule on controller resets ensures.
- A released read that loses hostrd to a passing read counts one cycle of waiting. Cycles in which hostrd_ready is
  low do not count. Released reads go round-robin over the hold-buffer entries.
- A retired entry can be allocated again from the next cycle, since allocation sees the table as it stood at the
  start of the cycle.
- C4 is one register that a C3 read may refill in the cycle it empties, using that cycle's hostrd_ready.
