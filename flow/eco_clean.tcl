# Second detailed route of the hold ECO
# Only the ECO's nets have guides in the first route, so a marker between one of them and an untouched net can't
# clear: the untouched net stays where it is. The ECO run of b0c6725 ended pass 4 with two such shorts
# (desc_data[90] and net11046, net12599 and net1062). Both nets of each such marker are routed again here.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco_hold.odb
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
set report [open $::env(REPORTS_DIR)/5_4_eco_hold_drc.rpt]
set text [read $report]
close $report
set nets [dict create]
set markers 0
foreach {match sources} [regexp -all -inline {srcs:([^\n]*)} $text] {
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
      }
    }
  }
}
utl::info FLW 54 "$markers markers on the ECO's nets, [dict size $nets] nets to route again"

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
  global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_clean.rpt
  foreach net [$block getNets] {
    if { ![dict exists $nets [$net getName]] } {
      $net clearGuides
    } elseif { ![llength [$net getGuides]] } {
      error "net [$net getName] has no guide"
    }
  }

  source $::env(PROJECT_ROOT)/flow/eco_memory.tcl
  detailed_route -output_drc $::env(REPORTS_DIR)/5_6_eco_clean_drc.rpt \
    -droute_end_iter $::env(ECO_CLEAN_END_ITERATION) -verbose 1
  set report [open $::env(REPORTS_DIR)/5_6_eco_clean_drc.rpt]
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
  set ::eco_stage 5_6_eco_clean
  source $::env(PROJECT_ROOT)/flow/eco_fill.tcl
} else {
  write_db $::env(RESULTS_DIR)/5_6_eco_clean.odb
}
