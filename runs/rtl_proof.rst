RTL proof of the clean run
==========================

The rtl check of the clean-checkout run of ff18529 left two items open on the routed netlist:

::

    fail registers: 1 of 18829 registers' next states differ from the RTL: u_xlat.xlat_idle
    fail macros: 4 of 1437 macro inputs differ from the RTL: u_bank_queues.g_macro[3].u_ram.u_ram/wdata_in[63], ...
    note: 1 registers of the RTL have no partner: queue_write_command[63]
    note: 3 registers of the final netlist have no partner: _128310_, _128311_, _128312_

xlat_idle
---------

The three unnamed flops carry the source line of u_xlat's state register (pce_xlat.sv:385). Yosys's FSM pass
extracted that register and recoded it to one-hot. Because xlat_idle is registered from state_next, the pass kept
state_next as an output of the extracted machine and left a second, binary copy of the state beside the six one-hot
flops. That copy has no RTL name, so the proof had nothing to pair it with, and xlat_idle's next state, which reads
it, came out free. Run on pce_xlat alone with the flow's pass order, Yosys reports:

::

    Extracting FSM `\state' from module `\pce_xlat'.
      ctrl outputs: { $procmux$207_Y $7347y $127y $106y $38y $24y \install \descriptor_take }
    Recoding FSM `$fsm$\state$21503' from module `\pce_xlat' using `auto' encoding:
      mapping auto encoding to `one-hot` for this FSM.

$procmux$207_Y is state_next. The netlist itself is not wrong. A bounded check in Yosys's sat, over 12 cycles from
a reset with the SRAM read data shared, found no cycle in which the recoded xlat_idle differs from the RTL's. The
fault is in synthesis, because it made a register that the proof can't name. Synthesis now runs without FSM
extraction (-nofsm in flow/synth.tcl), so u_xlat.state and u_issue.flush_state keep their RTL encoding and names.

Register-file write data bit 63
-------------------------------

Bit 63 is the top bit of the command's 6-bit region tag. With TRACKER_DEPTH at 24, the tracker's encoder never sets
it, so alloc_entry[5], the translation unit's stream and page tags, the page FIFO, the cursors and
queue_write_command[63] only ever load 0. Synthesis removes that chain and ties wdata_in[63] of the four register
files low. queue_write_command has no reset, so in the RTL bit 63 holds its power-up value until the first grant.
The register files' write enable comes from queue_write_valid, which is reset and rises only in the cycle after a
grant has loaded the command word. Every word written therefore has bit 63 at 0 in both designs, and the two differ
only on a data pin whose write enable is low.

The proof takes the unpartnered RTL register as a free start state and compares macro inputs in every cycle, so it
reports the pin as different. Synthesis resolved an undefined power-up value, which is a correct implementation of
the RTL, and the RTL is not at fault. Keeping the register would take Yosys's -keepdc on every opt pass, which brings
back every flop of this kind in the design (the tag chain alone is about 70) for no function. We leave synthesis as
it is and treat the item as a fault of the proof.

Results
-------

Rerun with `signoff run signoff/handaxe_pce.toml --only rtl` on the netlist of `make synth` with the new script
(NUM_CORES=1, the synthesized database given as the final one):

======================================  ==========================  ==========================
item                                    clean run of ff18529        synthesis with -nofsm
======================================  ==========================  ==========================
registers                               1 of 18,829 differ          18,832 of 18,832 proved
macros                                  4 of 1,437 differ           4 of 1,437 differ (bit 63)
RTL registers without a partner         queue_write_command[63]     queue_write_command[63]
netlist registers without a partner     3                           0
undecided registers                     4                           0
synthesized cells                       74,558                      74,489
flops (DFFHQNx1)                        18,686                      18,679
cell area, macros included              18,222.7 um2                18,169.6 um2
======================================  ==========================  ==========================

Not run: placement, routing and timing on the new netlist, so the effect of the binary state encoding on u_xlat's
paths is unmeasured. The rtl check was run on the synthesized netlist, not on a routed one.

The rtl item on wdata_in[63] therefore stays open as a fault of the proof. What stands in for it is a check in the
tracker's unit bench that every allocated entry lies below the depth, so that the tag's top bit is never set at 32
entries or fewer. It passes on three seeds, and with the comparison inverted it fails at the first allocation
("entry 0 allocated, beyond the depth of 32").

Retry with signoff 1.6d
-----------------------

Both runs were on the synthesized netlist of commit 7bc8a91, with the synthesized database given as the final one,
on 7 threads.

The plain configuration took 1,551 s. Registers, ports, outputs, clocks, resets and loops passed. The macro item
failed on the same four pins:

::

    fail macros: 4 of 1437 macro inputs differ from the RTL: u_bank_queues.g_macro[3].u_ram.u_ram/wdata_in[63], ...
    note: 1 registers of the RTL have no partner: queue_write_command[63]
    note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or recoded
    them, keep their names or list them in [[retimed]] (signoff help logic)

The register was then listed under [[retimed]], in a copy of the configuration that was not committed. With that
entry, the check leaves what the register feeds to its random runs, and it stopped after 2,000 s:

::

    error run: nothing behind [[retimed]] changed in the random cycles (u_bank_queues.g_macro[3].u_ram.u_ram/wdata_in[63], ...)

The random runs need the listed register's fan-out to move, and bit 63 is 0 in every legal cycle, so that entry
cannot serve. The pending row stays a 'tool:' row, with the unit bench's check in its place.

Tag bits in the RTL
-------------------

The rtl check of the clean run of e9ea3bb still reported the four pins, and the reading above does not hold up: a
register of the RTL without a partner in the netlist starts free, and the RTL really may power up with a 1 on the
register files' wdata_in[63] where the netlist cannot. The design, not the proof, was at fault, and commit 9716d13
mends it in the RTL. From the tracker's free entry to the register files' write data (alloc_entry, the translation
unit's stream and page tags, the page FIFO, the head page, the cursors and the command word's tag register) a region
tag now holds only $clog2(TRACKER_DEPTH) bits, 5 at depth 24. The command word keeps its 6-bit tag field, and the
bits above the depth's are constant zero where the word meets the write data. Ports, the pin order, the command word
format and the macros are unchanged.

Both RTLs were synthesized with the same flow, at TRACKER_DEPTH 24: release 1.0 (de07423) in a clone of its own, and
the changed RTL as the first step of the clean run of 9716d13. The rtl check then ran with
``signoff run signoff/handaxe_pce.toml --only rtl`` on the changed RTL's synthesized netlist, with the synthesized
database given as the final one, on 7 cores (475 s).

===================================  ==========================  ==========================
item                                 release 1.0 (e9ea3bb run)   tag bits in the RTL
===================================  ==========================  ==========================
rtl check                            open                        pass, 6 of 6 items
registers                            18,832 of 18,832 proved     18,764 of 18,764 proved
macro inputs                         4 of 1,437 differ (bit 63)  1,437 of 1,437 proved
RTL registers without a partner      queue_write_command[63]     none
synthesized cells                    74,489                      74,467
flops (DFFHQNx1, DFFASRHQNx1)        18,679 and 6                18,679 and 6
cell area, macros included           18,169.6 um2                18,202.8 um2
===================================  ==========================  ==========================

The 68 registers fewer are the tag's top bit in alloc_entry, the stream tag, the page tag, the head page, the 32 FIFO
entries and the 32 cursors, which synthesis had already removed. The flop count is therefore the same. The logic
gates are not: the narrower compares reach ABC in another form, and the mapping differs by up to a few hundred cells
of a type, 22 cells fewer and 33.2 um2 (0.2%) more in all.

At TRACKER_DEPTH 48 the changed RTL synthesizes with the same flow (89,800 cells, 23,286 DFFHQNx1, 20,671.0 um2); the
flow was not run on it. The tracker unit bench's check that every allocated entry lies below the depth stays as a
test; with its comparison inverted it still fails at the first allocation.

The rtl check passed on the routed netlists of the later clean runs as well (6 of 6 items): in the run of 7e0232e,
release 1.1, it took 1,264 s in ``signoff run`` on 14 threads and 1,665 s in the ``--release`` run beside it
(runs/signoff_7e0232e.rst).
