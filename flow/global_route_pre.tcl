source $::env(PROJECT_ROOT)/flow/global_route_layers.tcl

# Port budgets again
# 4_cts.sdc keeps the reference registers that the budgets picked before hold repair, and at FF one of them was
# clocked 20.6 ps later than the register that sign-off picks on the routed tree, so the repair here passed input
# paths that sign-off failed by 9.2 ps (runs/eco_hold.rst). Read afresh, the budgets pick on the repaired tree.
set ::clock_tree_built 1
read_sdc $::env(HANDAXE_FLOW_SDC)
