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

# A wire read back from the database can end exactly on a worker's edge inside a pin whose access points all lie in
# the next worker. The router then stops with DRT-1231 on a net that the ECO never touched
# (u_issue.head_first[13][53] SE in the run of 7bc8a91). Workers are whole global-route cells, and their offset
# changes from pass to pass, so every cell edge counts.
proc edges_within { edges low high } {
  set index [lsearch -sorted -integer -bisect $edges [expr { $low - 1 }]]
  set within {}
  while { [incr index] < [llength $edges] && [lindex $edges $index] <= $high } {
    lappend within [lindex $edges $index]
  }
  return $within
}

proc boundary_nets { block } {
  set grid [$block getGCellGrid]
  set edges(x) [$grid getGridX]
  set edges(y) [$grid getGridY]
  set nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set x [edges_within $edges(x) [$box xMin] [$box xMax]]
      set y [edges_within $edges(y) [$box yMin] [$box yMax]]
      if { [llength $x] || [llength $y] } {
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $x $y]
      }
    }
    if { ![llength $pins] } {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set points {}
    while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
      if { $opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT } {
        lappend points [$decoder getPoint]
      }
    }
    foreach pin $pins {
      lassign $pin x_min y_min x_max y_max x_edges y_edges
      foreach point $points {
        lassign $point x y
        if { $x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max
            && ($x in $x_edges || $y in $y_edges) } {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return $nets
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
source $::env(PROJECT_ROOT)/flow/eco_clock.tcl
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
  set boundary [boundary_nets $block]
  dict for {name net} $boundary {
    if { ![llength [$net getGuides]] } {
      error "net $name ends on a cell edge inside a pin and has no guides"
    }
    destroy_wire $net
  }
  utl::info FLW 45 "[dict size $boundary] nets with a wire ending on a cell edge inside a pin rerouted"
  # The incremental route stopped on overflow with the new buffers' nets (GRT-0116), which the detailed router is left
  # to clear.
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_hold.rpt
  # The router routes every net that has a guide, over the wires already there, so only the nets above keep theirs.
  foreach net [$block getNets] {
    if { ![dict exists $touched [$net getName]] && ![dict exists $boundary [$net getName]] } {
      $net clearGuides
    }
  }
} else {
  global_route -end_incremental
  foreach net [$block getNets] {
    $net clearGuides
  }
}

# The detailed route runs in a session of its own (flow/eco_route.tcl), so that it can start again without the repair.
write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
