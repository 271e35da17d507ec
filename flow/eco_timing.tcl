# Extracted parasitics
# Written by flow/eco_extract.tcl from the same database. Each corner reads them on its own: read once, the fast
# corner's hold came out 6 ps off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::eco_spef
}

# Functional constraints
# The port budgets are taken against the routed tree here. The flow's SDC kept the reference registers chosen after
# the tree, whose latency has since moved away from the mean.
cd $::env(PROJECT_ROOT)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
