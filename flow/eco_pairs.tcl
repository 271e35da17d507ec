# Clock latencies of the registers, and the cfg_clk and core_clk register pairs between them
# Every start register of an end counts: a read mux's end pairs with each register that it selects.

proc functional_clock { pin } {
  return [lsearch -inline -regexp [lmap reached [get_property $pin clocks] { get_name $reached }] \
    {^(core|mc|cfg)_clk$}]
}

# Sinks and their latencies
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if { [get_property $pin lib_pin_name] in {clk wclk rclk} } {
        lappend sram_pins $pin
      }
    }
  }
}
set latency [dict create]
set latest [dict create core_clk 0 mc_clk 0]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clock [functional_clock $pin]
  if { $clock ne "" } {
    dict set latency $pin [get_property $pin arrival_max_rise]
    if { $clock ne "cfg_clk" && $pin ni $sram_pins } {
      dict set latest $clock [expr { max([dict get $latest $clock], [dict get $latency $pin]) }]
    }
  }
}
set pairs {}
foreach {from to} {cfg_clk core_clk core_clk cfg_clk} {
  foreach side {max min} {
    foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
        -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
      set ends {}
      foreach point [list [get_property $end startpoint] [get_property $end endpoint]] {
        if { [sta::object_type $point] ne "Pin" } {
          continue
        }
        foreach candidate [get_pins -of_objects [get_cells -of_objects $point]] {
          if { [dict exists $latency $candidate] } {
            lappend ends $candidate
          }
        }
      }
      if { [llength $ends] == 2 } {
        lassign $ends start stop
        lappend pairs [expr { $from eq "cfg_clk" ? [list $start $stop] : [list $stop $start] }]
      }
    }
  }
}
# Sorted by name, since the pins' handles are addresses that change from run to run, and the pairs' order sets the
# order in which pads go in and so their names.
set pairs [lmap entry [lsort -unique -index 0 [lmap pair $pairs { list [lmap pin $pair { get_full_name $pin }] $pair }]] {
  lindex $entry 1
}]

# Latency of the core_clk register minus that of the cfg_clk one
proc pair_difference { pair } {
  lassign $pair cfg core
  return [expr { [dict get $::latency $core] - [dict get $::latency $cfg] }]
}
proc worst_pair_difference {} {
  set worst 0
  foreach pair $::pairs {
    set worst [expr { max($worst, abs([pair_difference $pair])) }]
  }
  return $worst
}
