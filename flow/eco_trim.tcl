# Clock buffer threshold voltages on the routed block
# The repair session plans the pads without parasitics on their own nets, which left the worst cfg_clk and core_clk
# pair of the ECO run of b0c6725 at 20.3 ps against a plan of -1.7 ps. Here, on the extracted route, the early
# register of a pair outside ECO_MATCH_LIMIT gets a slower threshold voltage in a clock buffer in front of it: the same
# footprint, pins and wires. Its pads come first, then the tree buffer that drives them or the register itself, since
# a register without a pad went from within the plan to 20.0 ps in the ECO run of 8d0794e.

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

proc setup_slack {} {
  set path [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
  return [get_property $path slack]
}

# The ECO's pads in front of a clock pin, nearest first, then the tree buffer ahead of them
proc clock_buffers { pin } {
  set buffers {}
  while { 1 } {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if { ![llength $driver] } {
      break
    }
    set cell [get_cells -of_objects $driver]
    if { ![string match BUFx*_ASAP7_75t_* [get_property $cell ref_name]] } {
      break
    }
    lappend buffers [get_full_name $cell]
    if { ![string match clock_pad_eco_* [get_full_name $cell]] } {
      break
    }
    set pin [get_pins -of_objects $cell -filter "direction==input"]
  }
  return $buffers
}

# Latest register clock pin of each clock, before any swap
set latest_register [dict create]
dict for {pin time} $latency {
  set clock [functional_clock $pin]
  if { ![dict exists $latest_register $clock] || $time > [dict get $latest_register $clock] } {
    dict set latest_register $clock $time
  }
}
proc after_latest { cell } {
  set net [get_nets -of_objects [get_pins -of_objects [get_cells $cell] -filter "direction==output"]]
  foreach sink [get_pins -of_objects $net -filter "direction==input"] {
    set clock [functional_clock $sink]
    if { [dict exists $::latest_register $clock]
         && [get_property $sink arrival_max_rise] > [dict get $::latest_register $clock] } {
      return 1
    }
  }
  return 0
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
  # A swap stands when the pair comes nearer, no pair leaves the limit, no sink of the buffer ends after its clock's
  # latest register, and neither slack gets worse below zero.
  set before_outside [outside]
  set before_hold [hold_slack]
  set before_setup [setup_slack]
  set done 0
  foreach buffer [clock_buffers $early] {
    set master [get_property [get_cells $buffer] ref_name]
    if { ![regexp {^(.*)(_[A-Z]+)$} $master -> base threshold] || ![dict exists $slower $threshold] } {
      continue
    }
    set target $base[dict get $slower $threshold]
    replace_cell $buffer $target
    time_pairs
    set hold [hold_slack]
    set setup [setup_slack]
    set left [lmap pair [outside] { expr { $pair in $before_outside ? [continue] : $pair } }]
    if { abs([pair_difference $worst]) < abs($worst_difference) && ![llength $left] && ![after_latest $buffer]
         && $hold >= min($before_hold, 0) && $setup >= min($before_setup, 0) } {
      incr swapped
      set done 1
      utl::info FLW 59 [format "%s to %s: pair difference %.1f to %.1f ps, hold %.1f ps, setup %.1f ps" $buffer \
        $target $worst_difference [pair_difference $worst] $hold $setup]
      break
    }
    replace_cell $buffer $master
    time_pairs
    utl::info FLW 58 [format "%s: no swap to %s, pair difference %.1f ps" $buffer $target $worst_difference]
  }
  if { !$done } {
    utl::info FLW 58 [format "%s: no slower buffer, pair difference %.1f ps" [get_full_name $early] $worst_difference]
    lappend refused $worst
  }
}
utl::info FLW 60 [format "%d buffers swapped, worst pair difference %.1f ps" $swapped [worst_pair_difference]]

# Hold on the extracted route
# The ECO route lays every wire again, and an endpoint that the repair left inside ECO_HOLD_MARGIN can end below 0:
# -0.5 ps at FF at an SRAM input in the ECO run of 919b7af. A cell on such a path takes a slower threshold voltage,
# the first from the endpoint back, when the worst setup slack stays at least ECO_TRIM_SETUP_GUARD. Macros have no
# threshold voltage suffix and stay.
proc data_cells { path } {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] eq "output" } {
      set cells [linsert $cells 0 [get_full_name [get_cells -of_objects $pin]]]
    }
  }
  return $cells
}
set hold_swapped 0
foreach path [find_timing_paths -path_delay min -slack_max $::env(ECO_TRIM_HOLD_MARGIN) \
    -group_path_count 1000 -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $path endpoint]]
  foreach cell [data_cells $path] {
    set slack [get_property [lindex [find_timing_paths -path_delay min -to $endpoint] 0] slack]
    if { $slack >= $::env(ECO_TRIM_HOLD_MARGIN) } {
      break
    }
    set master [get_property [get_cells $cell] ref_name]
    if { ![regexp {^(.*)(_[A-Z]+)$} $master -> base threshold] || ![dict exists $slower $threshold] } {
      continue
    }
    set target $base[dict get $slower $threshold]
    replace_cell $cell $target
    set after [get_property [lindex [find_timing_paths -path_delay min -to $endpoint] 0] slack]
    set setup [setup_slack]
    if { $after > $slack && $setup >= $::env(ECO_TRIM_SETUP_GUARD) } {
      incr hold_swapped
      utl::info FLW 62 [format "%s to %s: hold at %s %.1f to %.1f ps, setup %.1f ps" $cell $target $endpoint \
        $slack $after $setup]
    } else {
      replace_cell $cell $master
    }
  }
}
utl::info FLW 63 [format "%d cells swapped for hold, hold %.1f ps, setup %.1f ps" $hold_swapped [hold_slack] \
  [setup_slack]]
write_db $::env(RESULTS_DIR)/5_7_eco_trim.odb
