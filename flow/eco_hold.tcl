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

# Extracted parasitics
# setRC.tcl gives the cuts their resistance, so this is the SPEF of the final report and of sign-off. Each corner
# reads it on its own: read once, the fast corner's hold came out 6 ps off.
set spef $::env(RESULTS_DIR)/5_4_eco_hold.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Functional constraints
# The port budgets are taken against the routed tree here. The flow's SDC kept the reference registers chosen after
# the tree, whose latency has since moved away from the mean.
cd $::env(PROJECT_ROOT)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
report_slack

# Routing setup of the global route stage
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Hold buffers
# Every placed cell is held, so that the resizer's own legalization moves only the buffers that it adds.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
set masters {}
set held {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose

# Port paths
# An input's hold budget stands against the latency of one register near the mean, which sign-off picks anew at each
# corner, so the paths from the ports get a larger margin. Register launches leave the hold check for this pass.
set_false_path -hold -from [all_registers -clock_pins]
repair_timing -hold -hold_margin $::env(ECO_PORT_HOLD_MARGIN) -setup_margin 0 -verbose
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
if { [llength $changed] } {
  # Reroute the touched nets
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
  utl::info FLW 41 "[dict size $touched] nets rerouted"
  # The incremental route stopped on overflow with the new buffers' nets (GRT-0116), which the detailed router is left
  # to clear.
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_hold.rpt
  # The router routes every net that has a guide, over the wires already there: with all guides kept it started the
  # whole block again (1.1 million violations and 37 GB at 30% of the first pass). Only touched nets keep theirs.
  foreach net [$block getNets] {
    if { ![dict exists $touched [$net getName]] } {
      $net clearGuides
    }
  }

  # Detailed route
  # A detailed route loads the whole block, so it waits for the memory it needs on a shared machine.
  set needed [expr { $::env(ECO_ROUTE_MEMORY_GB) * 1024 * 1024 }]
  while { 1 } {
    regexp {MemAvailable:\s+(\d+)} [exec cat /proc/meminfo] -> available
    if { $available >= $needed } {
      break
    }
    utl::info FLW 42 "[expr { $available / 1048576 }] GB available, waiting for $::env(ECO_ROUTE_MEMORY_GB)"
    after 60000
  }
  set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_hold_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  # The router can stop with DRT-1231 on a pin of an untouched net. Destroying the wires of the nets around that
  # pin and routing again restarted the whole block (1.15 million violations and 38 GB at 40% of the first pass), so
  # the stage stops and names the pins.
  utl::teeStringBegin
  set failed [catch { detailed_route {*}$route_arguments } message]
  set output [utl::teeStringEnd]
  if { $failed } {
    set pins [lmap {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] { set pin }]
    error "detailed route stopped ($message)[expr { [llength $pins] ? " on [join $pins {, }]" : "" }]"
  }
} else {
  global_route -end_incremental
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_hold_antennas.log
if { ![design_is_routed] } {
  error "the ECO left unrouted nets"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_4_eco_hold.odb
