Handaxe-PCE
===========

Handaxe-PCE is the PIM command engine beside one DDR5-6400 channel of a CXL memory expander. It takes 512-bit
offload descriptors from the CXL controller, translates their pages to bank and row, expands them into ACT, PIM and PRE
commands for 32 banks and issues one command per 800 MHz mc_clk cycle to the memory controller. Every host read passes
through the block and is checked against the regions in flight in one 900 MHz core_clk cycle. The block is one flat
level, `handaxe_pce`, in ASAP7 with nine SRAM macros, three functional clocks plus scan and three timing modes (func,
shift, capture). It is not signed off. `make signoff` ran from a clean checkout of commit ff18529 to GDS and sign-off
(runs/signoff_clean.rst): 23 checks pass, and hold at FF on 38 input paths, crossings, static IR, the netlist-to-RTL
proof and the clock-tree targets stay open (signoff/pending).

![routed layout](runs/routed.png)

Targets against measured results
--------------------------------

| target | specification | measured | run |
|---|---|---|---|
| read checks per 1000 core_clk cycles | 1000 | 1000 | bench `test=workload`, CI of commit 1cff205 |
| commands per 1000 mc_clk cycles | 1000 | 1000 | bench `test=workload`, CI of commit 1cff205 |
| setup at SS, placed, ideal clocks | within about 5% of each period | +155.7 ps worst | runs/ci_1cff205.rst |
| setup, routed, every mode at SS, TT, FF | met | +75.9 ps worst | runs/signoff_clean.rst |
| hold, routed, every mode at SS, TT, FF | met | -9.2 ps at FF, 38 desc_data input paths | runs/signoff_clean.rst (open) |
| slew, capacitance, fanout | Liberty's and the SDC's | no pin over its limit | runs/signoff_clean.rst |
| static IR drop | 3% per rail | 3.88% VDD, 3.60% VSS | runs/signoff_clean.rst, runs/ir_feed.rst (open) |
| DRC, LVS, routing | clean | pass | runs/signoff_clean.rst |
| clock insertion at SS | at most 350 ps | core_clk 444.1, mc_clk 382.8, cfg_clk 416.7 ps | runs/signoff_clean.rst (open) |
| clock skew with SRAM pins | at most 80 ps | core_clk 92.7, mc_clk 80.9 ps | runs/signoff_clean.rst (open) |
| cfg_clk against core_clk at the registers between them | within 20 ps | up to 45.8 ps, mean -9.5 ps | runs/signoff_clean.rst (open) |
| OCC pulses, routed, SDF at SS and FF | two a capture, phases at least 45% | 10 of 10 captures, narrowest low 515 ps (core) | runs/signoff_first.rst |
| SLVT share | at most 25% of cells | 10.6% | runs/signoff_clean.rst |
| scan shift through every chain | pattern out with length and inversion | 24 of 24 chains, at most 820 flops | runs/signoff_first.rst |
| power on the workload | none given | 74.6 mW, 54.1 mW of it in the SRAMs | runs/signoff_first.rst |
| placed instances | about 50,000 | 77,817 before the tree, 97,989 routed | runs/ci_1cff205.rst, runs/route_first.rst |
| starting utilization | 52% | 52% (die 176.364 x 220.32 um); 57.1% routed | runs/ci_1cff205.rst |
| outline | 1.25 times as tall as wide | 1.25 | runs/ci_1cff205.rst |
| mutants caught | 85% of 30, 70% of 20 in control | 97% (29 of 30), 95% (19 of 20) | CI of commit 1cff205 |
| RTL coverage | 90% lines and branches | 99.7% lines, 99.6% branches | CI and runs/signoff_first.rst |
| CI | about 20 minutes | 21 min 30 s on 7 cores | runs/ci_1cff205.rst |

The routed figures come from the clean-checkout run of commit ff18529 unless another run is named.

The figures rest on the kit's typical-only SRAM views, derated by 10%, so the SRAM paths are estimates.

Documents
---------

| document | contents |
|---|---|
| doc/specification.rst | the design: units, data flow, read pipeline, resets, clocks, crossings, sizing |
| doc/interface.rst | ports, registers, formats, ordering rules, resets, memory and CXL controller rules |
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
database, and the same own checks on deliberately damaged copies, each of which must fail. On a clean clone of commit
1cff205 it took 21 min 30 s on 7 cores (runs/ci_1cff205.rst).

Other targets: `make model` (both Murphi models, about 70 s; `make -C model unfixed` shows the counterexamples on the
old rules), `make cases` (regenerates tests/cases from the reference model), `make bench`, `make mutants`, `make
synth`, `make floorplan`, `make place`, `make lint`.

Sign-off
--------

`make signoff` rebuilds the layout from a clean checkout to GDS (synthesis, floorplan, placement, clock tree, global
and detailed route, fill), then runs `signoff run signoff/handaxe_pce.toml` and every own check on the result. No step
stops the others, and the status of each is printed at the end. `NUM_CORES` and `FLOW_CPUS` set the flow's threads and
cores. The own checks cover the targets that the command does not measure:

| check | target | make target |
|---|---|---|
| scripts/scan_shift.py | a pattern through every chain of the final netlist, with its length and inversion | `scan-shift` |
| scripts/clock_trace.tcl | no core_clk or mc_clk flop or SRAM clocked except through its controller | `clock-trace` |
| scripts/clock_skew.tcl | insertion at most 350 ps at SS, skew at most 80 ps with the SRAM pins, cfg_clk within 20 ps of core_clk | `clock-skew` |
| scripts/check_final.py | SLVT at most 25% of cells, utilization, reserved M7 tracks empty, no signal above M7 | `final-checks` |
| scripts/occ_pulse.py | exactly two at-speed pulses per capture from each controller, each phase at least 45%, with SDF at SS and FF | `occ-pulse` |
| scripts/xcheck.py | no control output unknown after reset, four-state, on the RTL and on the netlists | `xcheck`, `xcheck-final` |

Each of them was seen to fail on a damaged input. The IR feed points in the sign-off configuration come from
`scripts/feed_points.py` and follow the floorplan, so they are regenerated when the outline changes.

RTL freeze
----------

The RTL is frozen at commit 112f6ee, the last change to rtl/. Synthesis of that RTL with the flow of commit 22e0178
at TRACKER_DEPTH 24 gives 74,558 cells and 18,223 um2 of cell area, macros included. With scan flops (1,362 um2 more)
and macros the floorplan counts 19,752 um2, and 52% starting utilization then gives a die of 176.256 x 220.32 um (1.25
times as tall as wide). After the freeze an RTL change needs a reason from a report, a review or a failing test.

Open items are listed in signoff/pending.
