# Clock pad threshold voltages on the routed block
# The repair session plans the pads without parasitics on their own nets, which left the worst cfg_clk and core_clk
# pair of the ECO run of b0c6725 at 20.3 ps against a plan of -1.7 ps. Here, on the extracted route, the early pad of
# a pair outside ECO_MATCH_LIMIT takes a slower threshold voltage: the same footprint, pins and wires.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_6_eco_clean.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::eco_spef 5_7_eco_trim.spef
source $::env(PROJECT_ROOT)/flow/eco_timing.tcl
source $::env(PROJECT_ROOT)/flow/eco_pairs.tcl

proc hold_slack {} {
  set path [lindex [find_timing_paths -path_delay min -sort_by_slack] 0]
  return [get_property $path slack]
}

proc clock_pad { pin } {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  set cell [get_full_name [get_cells -of_objects $driver]]
  return [expr { [string match clock_pad_eco_* $cell] ? $cell : "" }]
}

proc time_pairs {} {
  foreach pair $::pairs {
    foreach pin $pair {
      dict set ::latency $pin [get_property $pin arrival_max_rise]
    }
  }
}

proc outside {} {
  return [lmap pair $::pairs { expr { abs([pair_difference $pair]) > $::env(ECO_MATCH_LIMIT) ? $pair : [continue] } }]
}

set slower {_SL _L _L _R}
set refused {}
set swapped 0
utl::info FLW 57 [format "worst pair difference %.1f ps, %d pairs outside %s ps" [worst_pair_difference] \
  [llength [outside]] $::env(ECO_MATCH_LIMIT)]
while { 1 } {
  set worst ""
  set worst_difference 0
  foreach pair [outside] {
    set difference [pair_difference $pair]
    if { abs($difference) > abs($worst_difference) && $pair ni $refused } {
      set worst $pair
      set worst_difference $difference
    }
  }
  if { $worst eq "" } {
    break
  }
  lassign $worst cfg core
  set early [expr { $worst_difference > 0 ? $cfg : $core }]
  set pad [clock_pad $early]
  set threshold ""
  if { $pad ne "" } {
    set master [get_property [get_cells $pad] ref_name]
    regexp {^(.*)(_[A-Z]+)$} $master -> base threshold
  }
  if { ![dict exists $slower $threshold] } {
    utl::info FLW 58 [format "%s: no slower pad, pair difference %.1f ps" [get_full_name $early] $worst_difference]
    lappend refused $worst
    continue
  }
  # A swap stands when the pair comes nearer, no other pair leaves the limit and hold gets no worse below zero.
  set before_outside [llength [outside]]
  set before_hold [hold_slack]
  replace_cell $pad $base[dict get $slower $threshold]
  time_pairs
  set hold [hold_slack]
  if { abs([pair_difference $worst]) < abs($worst_difference) && [llength [outside]] <= $before_outside
       && $hold >= min($before_hold, 0) } {
    incr swapped
    utl::info FLW 59 [format "%s to %s: pair difference %.1f to %.1f ps, hold %.1f ps" $pad \
      $base[dict get $slower $threshold] $worst_difference [pair_difference $worst] $hold]
  } else {
    replace_cell $pad $master
    time_pairs
    utl::info FLW 58 [format "%s: no swap, pair difference %.1f ps" $pad $worst_difference]
    lappend refused $worst
  }
}
utl::info FLW 60 [format "%d pads swapped, worst pair difference %.1f ps" $swapped [worst_pair_difference]]
write_db $::env(RESULTS_DIR)/5_7_eco_trim.odb
