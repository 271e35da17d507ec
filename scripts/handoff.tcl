# Abstract and pin order of the routed block, through ORFS's 'make run'

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# Cover for the abstract
# Every layer under M7 is covered whole. The flow's M7 obstructions only kept the block's wires off the top's reserved
# tracks, so they give way to a cover of the block's own M7 tracks, one spacing clear of each reserved track.
set m7 [$tech findLayer M7]
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] eq "M7" } {
    lappend reserved [list [$box xMin] [$box xMax]]
  }
  odb::dbObstruction_destroy $obstruction
}
if { ![llength $reserved] } {
  utl::error FLW 41 "[file tail $::env(HANDOFF_ODB)] has no reserved M7 track"
}
foreach layer [$tech getLayers] {
  if { [$layer getType] ne "CUT" && [$layer getNumber] < [$m7 getNumber] } {
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
}
set spacing [$m7 getSpacing]
set x [$die xMin]
foreach track [lsort -integer -index 0 $reserved] {
  lassign $track low high
  odb::dbObstruction_create $block $m7 $x [$die yMin] [expr { $low - $spacing }] [$die yMax]
  set x [expr { $high + $spacing }]
}
odb::dbObstruction_create $block $m7 $x [$die yMin] [$die xMax] [$die yMax]
utl::info FLW 42 "[llength $reserved] reserved M7 tracks left open in the abstract"

# Abstract
# Neither -bloat_occupied_layers nor a bloat factor: either would close the top's reserved M7 tracks.
write_abstract_lef -bloat_factor 0 $::env(HANDOFF_DIR)/handaxe_pce.lef

# Pin order
set rank {west 0 south 1 east 2 north 3}
set pins {}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  set bpins [$bterm getBPins]
  if { ![llength $bpins] } {
    utl::error FLW 43 "port [$bterm getName] is not placed"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
  set distances [list \
    west [expr { [$box xMin] - [$die xMin] }] east [expr { [$die xMax] - [$box xMax] }] \
    south [expr { [$box yMin] - [$die yMin] }] north [expr { [$die yMax] - [$box yMax] }]]
  set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  set along [expr { $edge in {west east} ? $y : $x }]
  lappend pins [list [dict get $rank $edge] $along [$bterm getName] [string tolower [$bterm getIoType]] \
    [[$box getTechLayer] getName] $edge [expr { $x / $dbu }] [expr { $y / $dbu }]]
}
set table [open $::env(HANDOFF_DIR)/handaxe_pce_pins.txt w]
puts $table [format "%-32s %-9s %-5s %-5s %10s %10s" port direction layer edge x_um y_um]
foreach pin [lsort -integer -index 0 [lsort -real -index 1 $pins]] {
  lassign $pin - - name direction layer edge x y
  puts $table [format "%-32s %-9s %-5s %-5s %10.3f %10.3f" $name $direction $layer $edge $x $y]
}
close $table
utl::info FLW 44 "[llength $pins] signal ports in the pin order"
