# Clock insertion, skew and slack in functional mode, one corner a session, run through ORFS's 'make run'

set failures {}
set lines {}

proc fail { message } {
  lappend ::failures $message
  puts "FAIL $message"
}

proc note { line } {
  lappend ::lines $line
  puts $line
}

proc finish {} {
  set report [open $::env(SKEW_REPORT) w]
  foreach line $::lines {
    puts $report $line
  }
  foreach failure $::failures {
    puts $report "FAIL $failure"
  }
  puts $report "clock_skew: [llength $::failures] failures"
  close $report
  if { [llength $::failures] } {
    puts "clock_skew: [llength $::failures] failures"
    exit 1
  }
  puts "clock_skew: pass"
  exit 0
}

proc ps { value } {
  return [format %.1f $value]
}

# Inputs
set corner $::env(SKEW_CORNER)
if { $corner ni {slow fast} } {
  error "SKEW_CORNER is '$corner', not slow or fast"
}
set final [expr { [info exists ::env(SKEW_FINAL)] && $::env(SKEW_FINAL) eq "1" }]
set spef [expr { [info exists ::env(SKEW_SPEF)] ? $::env(SKEW_SPEF) : "" }]
foreach file [list $::env(SKEW_ODB) $::env(SKEW_SDC) {*}$spef] {
  if { ![file readable $file] } {
    fail "can't read $file"
  }
}
if { [llength $failures] } {
  finish
}

# One corner a session: with both loaded, a clock's latency mixes them.
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(SKEW_ODB)
set block [ord::get_db_block]

# Parasitics
# A routed database is read with its SPEF, or extracted here, never estimated.
set routed 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
if { $final && !$routed } {
  fail "[file tail $::env(SKEW_ODB)] has no routed wire, and the check is meant for the routed database"
  finish
}
if { $spef ne "" } {
  read_spef $spef
  set parasitics "SPEF [file tail $spef]"
} elseif { $routed } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $::env(SKEW_REPORT)].spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted with [file tail $::env(RCX_RULES)]"
} else {
  # Clock wires on M5, as the flow's clock tree stage estimates them
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Constraints
# Port budgets follow the built tree; the SDC sources its neighbours from the project's root.
cd $::env(PROJECT_ROOT)
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]
set clocks {core_clk mc_clk cfg_clk}

# Every clock net must be annotated; tie cells, unused ports and the tree's dummy loads may stay bare.
if { $parasitics ne "placement estimate" } {
  sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set bare {}
  set unknown {}
  foreach line [split $annotation "\n"] {
    if { ![regexp {^\s+(\S+)\s*$} $line -> name] } {
      continue
    }
    set pin [sta::find_pin $name]
    if { $pin eq "NULL" || $pin eq "" } {
      lappend unknown $name
    } elseif { [sta::is_clock $pin] } {
      set net [get_nets -quiet -of_objects $pin]
      if { [llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1 } {
        lappend bare $name
      }
    }
  }
  foreach name [lrange $unknown 0 9] {
    fail "unannotated driver $name not found in the design"
  }
  if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
    fail "no parasitic annotation summary"
  }
  foreach name [lrange $bare 0 9] {
    fail "clock driver $name has no parasitics"
  }
  set parasitics "$parasitics ($unannotated drivers bare, [llength $bare] of them on a clock net)"
}

# Sinks: register clock pins and SRAM clock pins
set macro_masters {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set sram_pins {}
foreach master [lsort -unique $macro_masters] {
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master" *]] {
    if { [get_property $pin lib_pin_name] in {clk wclk rclk} } {
      lappend sram_pins $pin
    }
  }
}
set register_pins [all_registers -edge_triggered -clock_pins]

# Latency of every sink: late arrival of the rising edge, 5% OCV derate included
set latency [dict create]
set unclocked {}
foreach kind {register sram} pins [list $register_pins $sram_pins] {
  foreach pin $pins {
    set name [get_full_name $pin]
    set reached [lmap clock [get_property $pin clocks] { get_name $clock }]
    set reached [lmap clock $reached { expr { $clock in $clocks ? $clock : [continue] } }]
    if { [llength $reached] != 1 } {
      lappend unclocked "$name ([llength $reached] functional clocks)"
      continue
    }
    set owner [get_name [get_cells -of_objects $pin]]
    if { [regexp {^u_(core|mc)_occ\.} $owner] } {
      set group controller
    } else {
      set group $kind
    }
    dict set latency $name [list [lindex $reached 0] $group [get_property $pin arrival_max_rise] $owner]
  }
}
foreach entry [lrange $unclocked 0 9] {
  fail "sink $entry"
}
if { [llength $unclocked] > 10 } {
  fail "[llength $unclocked] sinks without exactly one functional clock in all"
}

# Insertion and skew per clock
set insertion_limit 350.0
set skew_limit 80.0
note "[file tail $::env(SKEW_ODB)], [file tail $::env(SKEW_SDC)], $corner corner, $parasitics"
note "late clock arrival (ps) at every register and SRAM clock pin, from the clock port"
note [format "%-9s %-11s %7s %9s %9s %8s  %s" clock sinks count max min skew result]
set extremes {}
set latest_sink [dict create]
foreach clock $clocks {
  set all {}
  set behind {}
  foreach group {register controller sram} {
    set times {}
    dict for {pin entry} $latency {
      lassign $entry sink_clock sink_group time
      if { $sink_clock eq $clock && $sink_group eq $group } {
        lappend times [list $time $pin]
      }
    }
    if { [llength $times] } {
      set times [lsort -real -index 0 $times]
      set high [lindex $times end 0]
      set low [lindex $times 0 0]
      note [format "%-9s %-11s %7d %9s %9s %8s" $clock $group [llength $times] [ps $high] [ps $low] [ps [expr { $high - $low }]]]
    }
    lappend all {*}$times
    if { $group ne "controller" } {
      lappend behind {*}$times
    }
  }
  if { ![llength $all] } {
    fail "$clock reaches no sink"
    continue
  }
  set all [lsort -real -index 0 $all]
  lassign [lindex $all end] high latest
  lassign [lindex $all 0] low earliest
  set skew [expr { $high - $low }]
  set verdict {}
  if { $corner eq "slow" && $high > $insertion_limit } {
    fail "$clock insertion [ps $high] ps, limit $insertion_limit ps"
    lappend verdict "insertion over"
  }
  if { $skew > $skew_limit } {
    fail "$clock skew [ps $skew] ps, limit $skew_limit ps"
    lappend verdict "skew over"
  }
  if { ![llength $verdict] } {
    set verdict pass
  }
  note [format "%-9s %-11s %7d %9s %9s %8s  %s" $clock all [llength $all] [ps $high] [ps $low] [ps $skew] [join $verdict ", "]]
  lappend extremes "$clock latest $latest, earliest $earliest"
  # The controllers' own flops take the clock ahead of them, and can be the latest by a fraction of a picosecond.
  if { [llength $behind] } {
    dict set latest_sink $clock [lindex [lsort -real -index 0 $behind] end 1]
  }
}
foreach line $extremes {
  note $line
}
if { $corner eq "fast" } {
  note "insertion is judged at the slow corner only"
}

# Insertion by segment, on the path to the latest sink behind each clock's controller
proc clock_path { sink clock } {
  set points {}
  set pin [sta::find_pin $sink]
  while { 1 } {
    set net [get_nets -quiet -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { ![llength $driver] } {
      break
    }
    set cell [get_cells -of_objects $driver]
    set input ""
    foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
      if { $clock in [lmap reached [get_property $candidate clocks] { get_name $reached }] } {
        set input $candidate
        break
      }
    }
    if { $input eq "" } {
      fail "$clock path to $sink stops at [get_full_name $driver]"
      break
    }
    set points [linsert $points 0 [list [get_name $cell] [get_property $input arrival_max_rise] \
      [get_property $driver arrival_max_rise]]]
    set pin $input
  }
  return $points
}
set controller_cells [dict create core_clk {u_core_occ.*} mc_clk {u_mc_occ.*} cfg_clk {u_cfg_mux.*}]
note [format "%-9s %12s %8s %12s %14s %8s %9s" clock "port buffer" trunk controller "root to leaf" margin "latest"]
foreach clock $clocks {
  if { ![dict exists $latest_sink $clock] } {
    continue
  }
  set sink [dict get $latest_sink $clock]
  set bounds [dict create]
  foreach point [clock_path $sink $clock] {
    lassign $point cell input output
    if { [string match ${clock}_port_buffer_* $cell] } {
      dict set bounds port $output
    }
    if { [string match [dict get $controller_cells $clock] $cell] && ![dict exists $bounds controller_in] } {
      dict set bounds controller_in $input
    }
    if { $cell eq "${clock}_root_buffer" } {
      dict set bounds root $output
    }
  }
  set missing [lmap bound {port controller_in root} { expr { [dict exists $bounds $bound] ? [continue] : $bound } }]
  if { [llength $missing] } {
    fail "$clock path to $sink passes no [join $missing {, no }]"
    continue
  }
  set leaf [lindex [dict get $latency $sink] 2]
  set margin [expr { $corner eq "slow" ? [ps [expr { $insertion_limit - $leaf }]] : "." }]
  note [format "%-9s %12s %8s %12s %14s %8s %9s" $clock [ps [dict get $bounds port]] \
    [ps [expr { [dict get $bounds controller_in] - [dict get $bounds port] }]] \
    [ps [expr { [dict get $bounds root] - [dict get $bounds controller_in] }]] \
    [ps [expr { $leaf - [dict get $bounds root] }]] $margin [ps $leaf]]
}

# cfg_clk against core_clk at the registers between them
set register_of [dict create]
dict for {pin entry} $latency {
  lassign $entry clock group time owner
  dict set register_of [list $owner $clock] $pin
}
set pairs [dict create]
foreach {from to} {cfg_clk core_clk core_clk cfg_clk} {
  foreach side {max min} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
      -group_path_count 100000 -endpoint_path_count 1]
    foreach end $ends {
      set start [get_name [get_cells -quiet -of_objects [get_property $end startpoint]]]
      set stop [get_name [get_cells -quiet -of_objects [get_property $end endpoint]]]
      set start [list $start $from]
      set stop [list $stop $to]
      if { [dict exists $register_of $start] && [dict exists $register_of $stop] } {
        dict set pairs [list $start $stop] $from
      }
    }
  }
}
set match_limit 20.0
if { ![dict size $pairs] } {
  fail "no register pair found between cfg_clk and core_clk"
} else {
  set differences {}
  set counts [dict create cfg_clk 0 core_clk 0]
  dict for {pair from} $pairs {
    lassign $pair start stop
    set start_time [lindex [dict get $latency [dict get $register_of $start]] 2]
    set stop_time [lindex [dict get $latency [dict get $register_of $stop]] 2]
    if { $from eq "cfg_clk" } {
      lappend differences [expr { $stop_time - $start_time }]
    } else {
      lappend differences [expr { $start_time - $stop_time }]
    }
    dict incr counts $from
  }
  set mean [expr { [tcl::mathop::+ {*}$differences] / [llength $differences] }]
  set worst [lindex [lsort -real -decreasing [lmap value $differences { expr { abs($value) } }]] 0]
  note "cfg_clk to core_clk: [dict get $counts cfg_clk] register pairs, core_clk to cfg_clk: [dict get $counts core_clk]"
  note "core_clk latency minus cfg_clk latency at their ends: mean [ps $mean] ps, worst [ps $worst] ps, limit $match_limit ps"
  if { $corner eq "slow" } {
    if { abs($mean) > $match_limit } {
      fail "cfg_clk and core_clk differ by [ps $mean] ps on average at the registers between them, limit $match_limit ps"
    }
    if { $worst > $match_limit } {
      fail "cfg_clk and core_clk differ by up to [ps $worst] ps at the registers between them, limit $match_limit ps"
    }
  } else {
    note "the match is judged at the slow corner only"
  }
}

# Worst slack per capture clock
note [format "%-9s %-6s %9s  %s" clock check slack endpoint]
foreach clock $clocks {
  foreach side {max min} check {setup hold} {
    set ends [find_timing_paths -to [get_clocks $clock] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if { ![llength $ends] } {
      fail "no $check path captured by $clock"
      continue
    }
    set worst [lindex [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]] 0]
    lassign $worst slack end
    note [format "%-9s %-6s %9s  %s" $clock $check [ps $slack] [get_full_name [get_property $end endpoint]]]
    if { $slack < 0 && ($check eq "hold" || $corner eq "slow") } {
      fail "$clock $check slack [ps $slack] ps"
    }
  }
}
if { $corner eq "fast" } {
  note "setup is judged at the slow corner only"
}

finish
