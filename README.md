Handaxe-PCE
===========

Handaxe-PCE is the PIM command engine beside one DDR5-6400 channel of a CXL memory expander. It takes 512-bit
offload descriptors from the CXL controller, translates their pages to bank and row, expands them into ACT, PIM and PRE
commands for 32 banks and issues one command per 800 MHz mc_clk cycle to the memory controller. Every host read passes
through the block and is checked against the regions in flight in one 900 MHz core_clk cycle. The block is one flat
level, `handaxe_pce`, in ASAP7 with nine SRAM macros, three functional clocks plus scan and three timing modes (func,
shift, capture).

The RTL of e4f3dd5, which mends three faults of release 1.1 (section RTL freeze), is signed off on the layout of
commit 5869fbe: a clean `make signoff` from an empty build/ ends in SIGNOFF PASS with every own check passing, and
`signoff run --release` with the locked limits beside it passes as well (runs/signoff_5869fbe.rst). The figures below
come from that run.

![routed layout](runs/routed.png)

Targets against measured results
--------------------------------

| target | specification | measured | run |
|---|---|---|---|
| read checks per 1000 core_clk cycles | 1000 | 1000 | bench `test=workload`, sign-off run of 5869fbe |
| commands per 1000 mc_clk cycles | 1000 | 1000 | bench `test=workload`, sign-off run of 5869fbe |
| setup, routed, every mode at SS, TT, FF | met | +26.2 ps worst (SS) | runs/signoff_5869fbe.rst |
| hold, routed, every mode at SS, TT, FF | met | +1.4 ps worst (FF) | runs/signoff_5869fbe.rst |
| slew, capacitance, fanout | Liberty's and the SDC's | no pin over its limit | runs/signoff_5869fbe.rst |
| static IR drop | 3% per rail | 1.63% VDD, 1.57% VSS (from the check's voltage files) | runs/signoff_5869fbe.rst, runs/ir_grid.rst |
| DRC, LVS, routing | clean | pass | runs/signoff_5869fbe.rst |
| clock insertion at SS | at most 350 ps | core_clk 349.2, mc_clk 304.3, cfg_clk 333.7 ps | runs/signoff_5869fbe.rst |
| clock skew with SRAM pins | at most 80 ps | core_clk 77.4, mc_clk 58.4 ps (SS) | runs/signoff_5869fbe.rst |
| cfg_clk against core_clk at the registers between them | within 20 ps | up to 16.3 ps, mean 5.4 ps (SS) | runs/signoff_5869fbe.rst |
| OCC pulses, routed, SDF at SS and FF | two a capture, phases at least 45% | 10 of 10 captures, narrowest phases 521 ps (core_clk) and 593 ps (mc_clk) | runs/signoff_5869fbe.rst |
| scan_en fall at every SE pin before its controller's launch pulse, at SS and FF | met | 2,421.6 ps (core_clk) and 2,870.3 ps (mc_clk) to spare at SS, 2,716.5 and 3,130.9 ps at FF | runs/signoff_5869fbe.rst |
| SLVT share | at most 25% of cells | 13.5% | runs/signoff_5869fbe.rst |
| scan shift through every chain | pattern out with length and inversion | 24 of 24 chains, longest 820 flops | runs/signoff_5869fbe.rst |
| power on the workload | none given | 79.8 mW | runs/signoff_5869fbe.rst |
| placed instances | about 50,000 (estimate); corrected plan 78,000 before the tree | 78,745 routed logic cells (taps, fill and decaps left out) | runs/signoff_5869fbe.rst |
| hold buffers | 3,000 (corrected plan) | 1,404 (1,272 after the tree, 132 at global route), and 102 cells added or resized in the ECO with 48 clock pads and 3 slew buffers | runs/signoff_5869fbe.rst |
| starting utilization | 52% | 52.4% of the frozen core (die 176.256 x 220.32 um), 54.7% routed | runs/signoff_5869fbe.rst |
| outline | 1.25 times as tall as wide, die at most 39,000 um2 | 1.25, 38,833 um2 | runs/signoff_5869fbe.rst |
| mutants caught | 85% of 30, 70% of 20 in control | 97% (29 of 30), 100% (20 of 20); survivor 21 has no legal test at the ports | runs/signoff_5869fbe.rst |
| RTL coverage | 90% lines and branches | 99.8% of lines and branches; the one uncovered branch is xlat's unreachable state default | runs/signoff_5869fbe.rst |
| CI | about 20 minutes | 2,072 s (35 min) for commit 5869fbe on seven cores, beside a sign-off run; 1,278 s for 1bb5395, alone | .ci/run on a clean checkout |

Every routed figure and the layout picture come from the clean run of 5869fbe. Its netlist and parasitics are those
of the layout of 8cdf6bc (runs/signoff_8cdf6bc.rst), whose sign-off drew the IR map in runs/ir_grid.rst. Release
1.1's figures are in runs/signoff_7e0232e.rst and release 1.0's in runs/signoff_e9ea3bb.rst.
Setup lost 34 ps against release 1.1 (+60.6 ps), on a path from the tag FIFO to a clock gate's enable, and core_clk's
insertion is 0.8 ps inside its limit.

The figures rest on the kit's typical-only SRAM views, derated by 10%, so the SRAM paths are estimates.

Documents
---------

| document | contents |
|---|---|
| doc/specification.rst | the design: units, data flow, read pipeline, resets, clocks, crossings, sizing |
| doc/interface.rst | ports, registers, formats, ordering rules, resets, memory and CXL controller rules |
| doc/integration.rst | what the top provides: pins, M7 tracks, supplies, clock latencies, resets, tester rules, views |
| doc/design_review.rst | review findings, their fixes and the tests that cover them |
| doc/models.rst | the Murphi models of the messages and the read pipeline |
| tb/README | the top-level testbench and its runs |
| runs/ | records of the runs that decided something |

Building and testing
--------------------

The project needs the tools installed on the `chip` machine: Verilator 5, Icarus Verilog, Yosys with read_slang,
OpenROAD-flow-scripts with the asap7 platform in `$FLOW_HOME`, KLayout, Debian's rumur for the models, and the
`signoff` command, which is the project's sign-off and is used as installed.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/handaxe_pce.toml --only lock,design,bench,coverage,mutants`, the unit benches, the
four-state Icarus run and the OCC pulse bench beside the flow through global placement (synthesis, floorplan with scan
flops, placement with stitched chains), then the placed checks in every mode (unconstrained endpoints, unmatched
constraints, illegal macros, unconnected supplies), the floorplan and scan check, `signoff run --early` on the placed
database, and the same own checks on deliberately damaged copies, each of which must fail. `.ci/run` on a clean
checkout took 1,167 s to 1,934 s on the ten commits timed from 7bc8a91 on, alone or beside a flow run; on commit
5869fbe, on seven cores beside a sign-off run, 6 of 6 steps passed in 2,072 s.

Other targets: `make model` (both Murphi models, about 70 s; `make -C model unfixed` shows the counterexamples on the
old rules), `make cases` (regenerates tests/cases from the reference model), `make bench`, `make mutants`, `make
synth`, `make floorplan`, `make place`, `make lint`.

Sign-off
--------

`make signoff` rebuilds the layout from a clean checkout to GDS (synthesis, floorplan, placement, clock tree, global
and detailed route, the hold ECO on the routed database, fill), then runs `signoff run signoff/handaxe_pce.toml` and
every own check on the result. No step stops the others, and the status of each is printed at the end. `make
signoff-checks` runs the checks alone on the layout in build/. `NUM_CORES` and `FLOW_CPUS` set the flow's threads and
cores. On 14 threads the GDS took 2 h 51 min, 3 h 01 min, 2 h 42 min and 2 h 58 min (runs of f85ce57, 7e0232e, acd5a5a
and 5869fbe), of it the two detailed routes 1 h to 1 h 12 min each at up to 37 GB, and the checks 27 to 38 min more.
The own checks cover the targets that the command does not measure:

| check | target | make target |
|---|---|---|
| scripts/scan_shift.py | a pattern through every chain of the final netlist, with its length and inversion | `scan-shift` |
| scripts/clock_trace.tcl | no core_clk or mc_clk flop or SRAM clocked except through its controller | `clock-trace` |
| scripts/clock_skew.tcl | insertion at most 350 ps at SS, skew at most 80 ps with the SRAM pins, cfg_clk within 20 ps of core_clk | `clock-skew` |
| scripts/scan_enable.tcl | the fall of scan_en at every SE pin of core_clk and mc_clk, and at each controller's clock mux, before that controller's launch pulse, at SS and FF | `scan-enable`, `scan-enable-fail` on a damaged tree |
| scripts/check_final.py | SLVT at most 25% of cells, utilization, reserved M7 tracks empty, no signal above M7 | `final-checks` |
| scripts/occ_pulse.py | exactly two at-speed pulses per capture from each controller, each phase at least 45%, with SDF at SS and FF | `occ-pulse` |
| scripts/xcheck.py | no control output unknown after reset, four-state, on the RTL and on the netlists | `xcheck`, `xcheck-final` |
| scripts/check_views.tcl | the abstract and Liberty in a small top: routed to and across, timed against flat timing at SS and FF | `handoff-checked` |

The hold ECO runs on the routed database: extraction in a session of its own (flow/eco_extract.tcl), a slew repair
on the extracted wires, clock pads and hold repair in func and then in shift (flow/eco_hold.tcl, flow/eco_clock.tcl),
a detailed route of every net but the supplies again on the global route's guides (flow/eco_route.tcl), rounds of a
second route of both nets of any marker left where a changed net meets an untouched one (flow/eco_clean.tcl), and a threshold-voltage trim on the extracted
result, of the clock pads and the tree buffers ahead of them for the cfg_clk match and of data-path cells for hold
(flow/eco_trim.tcl). Its causes, fixes and figures are in runs/eco_hold.rst. Until d78b0c4 the ECO did not repeat at a
fixed thread count: two clock pads could swap names from run to run, and the ECO route's first pass then read 30,415
or 30,401 violations in two runs of release 1.0. The pads now go in by pin name, and the repair writes the same
database each time (runs/eco_hold.rst, "Repeatability"). In the ECO of 919b7af on the routed database of f85ce57 and
in the clean run of 7e0232e, every count from synthesis to the trim was the same. The shift pass came in with 8d0794e,
after a shift-mode hold path between mc_clk's and cfg_clk's domains missed by 3.3 ps at FF (runs/eco_hold.rst, "Shift
mode"). Since 919b7af the repair times each pad with the wire in front of it ("Pad wires in the repair"), and since
aebe06f the trim mends hold misses that the ECO route leaves ("Hold after the ECO route"). The slew repair came in with
c08ee35 and 8cdf6bc, after 75 pins of one routed net of xlat read up to 0.342 ns against the 0.32 ns limit at SS
("Slew on the routed wires").

No ECO script or metal patch outside the flow exists: every change to the routed database is made by the ECO stages
above.

Each of the own checks was seen to fail on a damaged input. The IR feed points in the sign-off configuration come from
`scripts/feed_points.py` and follow the floorplan, so they are regenerated when the outline changes.

RTL freeze
----------

The RTL is frozen at commit 112f6ee, the last change to rtl/. Synthesis of that RTL with the flow of commit 22e0178
at TRACKER_DEPTH 24 gives 74,558 cells and 18,223 um2 of cell area, macros included. With scan flops (1,362 um2 more)
and macros the floorplan counts 19,752 um2, and 52% starting utilization then gives a die of 176.256 x 220.32 um (1.25
times as tall as wide). After the freeze an RTL change needs a reason from a report, a review or a failing test.

Synthesis has run with -nofsm since commit 94bcc1c, so that state machines keep their RTL encoding and names for the
netlist-to-RTL proof, and at TRACKER_DEPTH 24 it gave 74,489 cells. Floorplans after the freeze keep its core
(flow/floorplan.py), so the pins and the IR feed points stay where they are.

One change came after the freeze, in commit 9716d13. Its reason is the rtl check's report on the clean run of e9ea3bb:
`fail macros: 4 of 1437 macro inputs differ from the RTL` and `1 registers of the RTL have no partner:
queue_write_command[63]`. That register had no reset and, at depth 24, a constant 0 at its input, so the RTL could
power up with a 1 on the register files' wdata_in[63] where the netlist could not. Region tags now hold only
$clog2(TRACKER_DEPTH) bits from the tracker to the register files' write data, and the command word's tag bits above
them are constant zero. Ports, the command word format and the macros are unchanged; synthesis gives 74,467 cells with
the same flops, and the rtl check passes on the synthesized netlist (runs/rtl_proof.rst, "Tag bits in the RTL"). It
passes on the routed netlist of the run of e2e5680 as well (runs/signoff_8d0794e.rst), and of release 1.1.

Commit e4f3dd5 changed the RTL again, because release 1.1 broke three rules of the Handaxe-PCE interface (sections
Resets and Registers). A core reset that a cfg reset overlapped did not flip the generation bit, overlapping core
and cfg resets loaded the reset values of TIMING0 and TIMING1 into the issue unit, and a BIRsp taken while its BISnp
was still offered started the region. The reset_cfg and registers runs of the bench test each of the three, fail on
the RTL of release 1.1 and pass on e4f3dd5.

signoff/pending is empty: no item is open.

Release 1.1
-----------

Release 1.1 is the clean `make signoff` of commit 7e0232e (runs/signoff_7e0232e.rst); the commits after it add
records and documents only. `signoff run` gave SIGNOFF PASS (29 passed), every own check passed, and `signoff run
--release` from the project checkout with the locked limits beside it gave SIGNOFF PASS. `--record` wrote
runs/signoff.csv from that layout.

The release holds the RTL, the bench and unit benches, the constraints of the three modes, the flow to GDS with the
hold ECO, the sign-off configuration and the own checks. The hand-off views are built, not kept: `make signoff` (or
`make gds` and then `make handoff-checked`) writes into build/flow/handoff/ the GDS, the netlist, the LEF abstract,
the Liberty models at SS and FF, the SPEF of each corner, stand-alone SDCs of func, shift and capture at each corner
and the pin order, and checks the abstract and models in a small top. doc/integration.rst says what the top must
provide, with the figures of this run.

Release 1.0
-----------

Release 1.0 is commit aade60f, on the clean `make signoff` of commit e9ea3bb (runs/signoff_e9ea3bb.rst). It met
every target, but `signoff run` gave SIGNOFF OPEN and `--release` SIGNOFF FAIL on the netlist-to-RTL proof of
wdata_in[63], then listed as a 'tool:' row; the cause was in the RTL and commit 9716d13 mended it.
