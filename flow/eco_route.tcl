# Detailed route of the hold ECO

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)

# Nets to route
# Each net without a wire needs a guide.
set guided 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  set has_wire [expr { [$net getWire] ne "NULL" }]
  set has_guides [expr { [llength [$net getGuides]] > 0 }]
  if { !$has_wire && !$has_guides } {
    error "net [$net getName] has neither a wire nor a guide"
  }
  incr guided $has_guides
}
utl::info FLW 50 "$guided nets to route"

if { $guided } {
  source $::env(PROJECT_ROOT)/flow/eco_memory.tcl
  # Should DRT-1231 still come, the stage stops and names the pins.
  utl::teeStringBegin
  set failed [catch { detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_hold_drc.rpt -verbose 1 } message]
  set output [utl::teeStringEnd]
  if { $failed } {
    set pins [lmap {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] { set pin }]
    error "detailed route stopped ($message)[expr { [llength $pins] ? " on [join $pins {, }]" : "" }]"
  }
  set report [open $::env(REPORTS_DIR)/5_4_eco_hold_drc.rpt]
  set markers [regexp -all {violation type:} [read $report]]
  close $report
  utl::info FLW 51 "$markers violations left by the detailed route"
}
set ::eco_stage 5_4_eco_hold
source $::env(PROJECT_ROOT)/flow/eco_fill.tcl
