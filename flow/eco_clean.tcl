# Second detailed route of the hold ECO, one round a session
# Both nets of each marker that the route before left are routed again, and every other net keeps its wire. The ECO
# run of b0c6725, which routed the ECO's nets alone, ended with two shorts between one of them and an untouched net
# (desc_data[90] and net11046, net12599 and net1062). A later round takes the markers that the round before left.

set round $::env(ECO_CLEAN_ROUND)
if { $round == 1 } {
  set previous 5_4_eco_hold
} else {
  set previous 5_6_eco_clean_[expr { $round - 1 }]
}
set stage 5_6_eco_clean_$round

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$previous.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)
source $::env(PROJECT_ROOT)/flow/global_route_layers.tcl

# Markers on the ECO's nets
set rerouted [dict create]
foreach net [$block getNets] {
  if { [llength [$net getGuides]] } {
    dict set rerouted [$net getName] $net
  }
}
set report [open $::env(REPORTS_DIR)/${previous}_drc.rpt]
set text [read $report]
close $report
set nets [dict create]
set blocked {}
set markers 0
set pattern {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
foreach {match sources x1 y1 x2 y2 layer} [regexp -all -inline $pattern $text] {
  set names {}
  set touched 0
  foreach source $sources {
    if { [string match net:* $source] } {
      set name [string range $source 4 end]
      lappend names $name
      set touched [expr { $touched || [dict exists $rerouted $name] }]
    }
  }
  if { $touched } {
    incr markers
    foreach name $names {
      if { $name ni {VDD VSS} } {
        dict set nets $name [$block findNet $name]
      } else {
        lappend blocked [list $layer $x1 $y1 $x2 $y2]
      }
    }
  }
}
utl::info FLW 54 "$markers markers on the ECO's nets, [dict size $nets] nets to route again"
if { [regexp -all {violation type:} $text] != [llength [regexp -all -inline $pattern $text]] / 7 } {
  error "${previous}_drc.rpt has markers in an unknown form"
}

if { [dict size $nets] } {
  # Guides for the chosen nets alone
  # The incremental global route gave none to a net that had no guide (net1062 in the ECO run of b0c6725), so the whole
  # block is routed globally and only the chosen nets keep their guides.
  remove_fillers
  dict for {name net} $nets {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # The supplies stay, so a marker against one is blocked on its layer while the net routes again.
  set dbu [$block getDbUnitsPerMicron]
  set obstructions {}
  foreach box $blocked {
    lassign $box layer x1 y1 x2 y2
    lappend obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }] [expr { round($x2 * $dbu) }] \
      [expr { round($y2 * $dbu) }]]
  }
  utl::info FLW 56 "[llength $obstructions] markers against a supply blocked"
  global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_${stage}.rpt
  foreach net [$block getNets] {
    if { ![dict exists $nets [$net getName]] } {
      $net clearGuides
    } elseif { ![llength [$net getGuides]] } {
      error "net [$net getName] has no guide"
    }
  }

  source $::env(PROJECT_ROOT)/flow/eco_memory.tcl
  detailed_route -output_drc $::env(REPORTS_DIR)/${stage}_drc.rpt \
    -droute_end_iter $::env(ECO_CLEAN_END_ITERATION) -verbose 1
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set report [open $::env(REPORTS_DIR)/${stage}_drc.rpt]
  set left 0
  foreach {match sources} [regexp -all -inline {srcs:([^\n]*)} [read $report]] {
    foreach source $sources {
      if { [string match net:* $source] && [dict exists $nets [string range $source 4 end]] } {
        incr left
        break
      }
    }
  }
  close $report
  utl::info FLW 55 "$left markers left on the nets routed again"
  set ::eco_stage $stage
  source $::env(PROJECT_ROOT)/flow/eco_fill.tcl
} else {
  file copy -force $::env(REPORTS_DIR)/${previous}_drc.rpt $::env(REPORTS_DIR)/${stage}_drc.rpt
  write_db $::env(RESULTS_DIR)/$stage.odb
}
