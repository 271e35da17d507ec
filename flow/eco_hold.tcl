# Hold ECO on the routed block

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

proc report_slack {} {
  foreach corner $::env(CORNERS) {
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
      utl::info FLW 44 [format "%s %s slack %.1f ps at %s" $corner $side [expr { [$path slack] * 1e12 }] \
        [get_full_name [$path pin]]]
    }
  }
}

proc destroy_wire { net } {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

set ::eco_spef 5_4_eco_hold.spef
source $::env(PROJECT_ROOT)/flow/eco_timing.tcl
report_slack

# Routing setup of the global route stage
# Its hook would read the flow's constraints over the functional ones, so only the layer adjustments come here.
source $::env(FASTROUTE_TCL)
source $::env(PROJECT_ROOT)/flow/global_route_layers.tcl
global_route -start_incremental

# Cells before the repairs
set_dont_use $::env(DONT_USE_CELLS)
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Slew on the routed wires
# Placement keeps a 20% slew margin on estimated wires, but a wide net's routed wires can still exceed the limit
# (115 mux inputs on one buffer at 0.342 ns against 0.32 ns at SS in the run of acd5a5a).
utl::info FLW 64 "[sta::max_slew_violation_count] pins over their slew limit"
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
utl::info FLW 64 "[sta::max_slew_violation_count] pins over their slew limit"

# Hold buffers
# Every placed cell is held, so that the resizer's own legalization moves only the buffers that it adds. The slew
# repair's buffers stay free for the legalization below, since it leaves them off the sites.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
set held {}
foreach inst [$block getInsts] {
  if { [dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
source $::env(PROJECT_ROOT)/flow/eco_clock.tcl
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose

# Port paths
# An input's hold budget stands against the latency of one register near the mean, which sign-off picks anew at each
# corner, so the paths from the ports get a larger margin. Register launches leave the hold check for this pass.
set_false_path -hold -from [all_registers -clock_pins]
repair_timing -hold -hold_margin $::env(ECO_PORT_HOLD_MARGIN) -setup_margin 0 -verbose
report_slack

# Shift mode
# Every flop is on scan_clk in shift, so paths between domains that func leaves untimed get a hold check there
# (mc_in_reset_q to cfg_clk's reset synchronizer missed by 3.3 ps at FF in the run of e2e5680). The resizer aborts
# once a second mode is read (read_sdc -mode), so the functional constraints take shift's settings in place: both
# test controls at 1, and no hold relation at the ports, which the tester drives and strobes away from the scan_clk
# edge.
unset_path_exceptions -hold -from [all_registers -clock_pins]
set_case_analysis 1 [get_ports {test_mode scan_en}]
set_false_path -hold -from [all_inputs]
set_false_path -hold -to [all_outputs]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose
report_slack

# Legalize the new cells alone
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] } {
    lappend changed $inst
  }
}
utl::info FLW 40 "[llength $changed] cells added or resized"

# Route only when the repair changed something
# Read back, the routed wires gave the router about 1,270 markers against the supplies that it never cleared, and pass 0
# worked through the whole block however few nets it had (runs/eco_hold.rst). Every signal net is therefore routed
# again on its guides: those of the global route stage, and new ones for the nets that the repair touched.
if { [llength $changed] } {
  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    destroy_wire $net
  }
  utl::info FLW 41 "[dict size $touched] nets touched by the repair"
  # The incremental route stopped on overflow with the new buffers' nets (GRT-0116), which the detailed router is left
  # to clear.
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_hold.rpt
  set rerouted [dict size $touched]
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
      destroy_wire $net
      incr rerouted
    }
  }
  utl::info FLW 45 "$rerouted nets to route again"
} else {
  global_route -end_incremental
  foreach net [$block getNets] {
    $net clearGuides
  }
}

# The detailed route runs in a session of its own (flow/eco_route.tcl), so that it can start again without the repair.
write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
