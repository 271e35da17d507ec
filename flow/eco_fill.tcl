# Antennas, fill and supplies after an ECO route, then the stage's database
check_antennas -report_file $::env(REPORTS_DIR)/${::eco_stage}_antennas.log
if { ![design_is_routed] } {
  error "$::eco_stage left unrouted nets"
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/$::eco_stage.odb
