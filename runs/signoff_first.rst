First whole sign-off run
========================

``signoff run signoff/handaxe_pce.toml`` on the routed database of runs/route_first.rst, in two parts side by side:
every check but drc and lvs with ``--record`` (which wrote runs/signoff.csv), and drc and lvs. The configuration was
that of commit 22e0178 with the pending list still from before routing, so every check that passed also failed on a
stale pending row. With the pending list of commit 6c09490 the same database was run again in two parts, every check
but rtl, drc and lvs (SIGNOFF PARTIAL: 24 passed, open: ir, electrical) and drc with lvs (both pass). Together with the
first part's rtl result, every check passes or is open on the pending list, which is SIGNOFF OPEN in substance; no
single run gave that verdict. The figures below are the checks' own and agree between the runs.

==================  =======================================================================================
check               result
==================  =======================================================================================
slack               pass in func, shift and capture at SS, TT and FF; setup +63.1 ps (func SS), hold +0.3 ps (func FF)
clocks              pass; clock slew 54 ps at TT, port skew 52 ps
corners             pass
parasitics          pass
electrical          17 pins at SS and 52 at FF over the 0.32 ns slew limit, in every mode
sdc, constrained    pass (117,479 endpoints timed, 43 exceptions)
exceptions          pass
routing             pass, 0 router violations, 620,231 um of wire, 1,014,510 vias
drc                 pass, 0 violations; 33,298 markers in 14 rules that stock blocks break too, on 83 of 414 windows
lvs                 pass (pins traced through the GDS's metal; asap7 has no device deck)
antenna             not applicable: the kit has no antenna rules
placement, macros   pass; utilization 57.1%, 93,123 cells
grid                pass
power               pass; 74.6 mW on the workload, 54.1 mW of it in the nine SRAMs at 2.5 mW each
ir                  12.3% on VSS and 9.1% on VDD against 3%, at the east register files
gatesim             pass on the synthesized and the routed netlist, three random starts and all ones
equiv               pass
rtl                 3 of 6 items; 2,987 registers without partner (synthesis packed narrow arrays)
structure           pass with the listed constant outputs and unread inputs
crossings           pass (7,292 crossings, 15 schemes)
bench, coverage     pass; 99.7% lines, 99.6% branches
mutants             pass, 29 of 30 and 19 of 20
goals               pass, both bench figures 1000
==================  =======================================================================================

::

    setup_slack_ns=0.063115 hold_slack_ns=0.000277 power_mw=74.644 ir_drop_pct=12.31 clock_latency_ns=0.415
    FAIL drop/VSS: 12.308 % (at most 3), 86.2 mV at u_bank_queues.g_macro[0].u_ram.u_ram (170.932, 200.16)
    fail slew/func/FF: 52 pins over; worst _101182_/A2 0.3489 ns (at most 0.32)

Own checks on the same database (make targets of the same names):

==================  =======================================================================================
check               result
==================  =======================================================================================
scan-shift          pass, 24 chains, longest 820 flops
clock-trace         pass; every flop and SRAM clock pin through its controller or the cfg mux
clock-skew          fail at SS: insertion core_clk 448 ps, mc_clk 392 ps, cfg_clk 427 ps against 350; core_clk
                    skew 90.2 ps against 80; cfg_clk to core_clk up to 60.9 ps against 20 (DR-10). FF passes
final-checks        pass; SLVT 10.5% of cells, reserved M7 tracks clear, nothing above M7
occ-pulse           pass at SS and FF; 10 of 10 captures with two pulses; narrowest low phase 515 ps (core) and
                    594 ps (mc) against 500 and 563
xcheck-final        pass on the routed netlist
==================  =======================================================================================

The rtl miss comes from synthesis, not from the layout: Yosys's coarse passes packed two 8-bit words of
u_issue.precharge_count and other narrow register arrays into one 16-bit word, so their flops had no name in common
with the RTL. The flow of commit 22e0178 maps register arrays to flops first, and signoff's rtl check passes on that
synthesis (6 of 6 items), which has not been placed and routed yet.
