# Clock pads on the routed block
# The tree step balances on the placement estimate. Once routed, the early SRAM branches and a few cfg_clk registers
# and their core_clk partners fall outside the specification's skew limits (runs/cts_structure.rst), so each early
# sink gets buffers of its own in front of its clock pin here.
# Every decision is taken on the latencies of the extracted block with CLOCK_PAD_DELAY a pad, before any pad goes in.

set pad_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set pad_delay $::env(CLOCK_PAD_DELAY)
set skew_limit 80.0
set ::eco_pads 0
# First pad in front of each moved pin
set ::moved_pins [dict create]

proc insert_clock_pad { pin } {
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set name clock_pad_eco_[incr ::eco_pads]
  if { ![dict exists $::moved_pins [get_full_name $pin]] } {
    dict set ::moved_pins [get_full_name $pin] $name
  }
  set pad [odb::dbInst_create $block $::pad_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $iterm disconnect
  [$pad findITerm A] connect $net
  [$pad findITerm Y] connect $output
  $iterm connect $output
  $pad setLocation [expr { int($x) }] [expr { int($y) }]
  $pad setPlacementStatus PLACED
}

source $::env(PROJECT_ROOT)/flow/eco_pairs.tcl
set pads [dict create]

# SRAM clock pins
# The pads go between the pin and its own buffer, so the tap net keeps its wire. A pin ends no earlier than
# ECO_SKEW_GUARD inside the skew limit below its clock's latest register.
foreach pin $sram_pins {
  set clock [functional_clock $pin]
  if { $clock ni {core_clk mc_clk} } {
    continue
  }
  set floor [expr { [dict get $latest $clock] - $skew_limit + $::env(ECO_SKEW_GUARD) }]
  set before [get_property $pin arrival_max_rise]
  set count [expr { $before < $floor ? min(3, int(ceil(($floor - $before) / $pad_delay))) : 0 }]
  if { $count } {
    dict set pads $pin $count
    dict set latency $pin [expr { $before + $count * $pad_delay }]
    utl::info FLW 46 [format "%s (%s): %d pads, %.1f ps against %.1f ps" [get_full_name $pin] $clock $count $before \
      $floor]
  }
}

# cfg_clk registers and their core_clk partners
# Every start register of an end counts: a read mux's end pairs with each register that it selects, and a pad
# chosen against one of them alone left the end 31.0 ps from another (ECO run of f625a45).
# Each pair's latency difference ends within ECO_PLAN_LIMIT. The earlier register of the worst pair gets a pad,
# together with the early partner of any of its pairs that the pad would push out of the limit, when no pair of
# theirs then leaves the limit.
proc shift_latency { pins delay } {
  foreach pin $pins {
    dict set ::latency $pin [expr { [dict get $::latency $pin] + $delay }]
  }
}
proc pairs_outside { pins } {
  set outside {}
  foreach pair $::pairs {
    foreach pin $pins {
      if { $pin in $pair && abs([pair_difference $pair]) > $::env(ECO_PLAN_LIMIT) } {
        lappend outside $pair
        break
      }
    }
  }
  return $outside
}
proc match_pairs {} {
  set limit $::env(ECO_PLAN_LIMIT)
  set refused {}
  while { 1 } {
    set worst ""
    set worst_difference 0
    foreach pair $::pairs {
      set difference [pair_difference $pair]
      if { abs($difference) > $limit && abs($difference) > abs($worst_difference) && $pair ni $refused } {
        set worst $pair
        set worst_difference $difference
      }
    }
    if { $worst eq "" } {
      return
    }
    lassign $worst cfg core
    set moved [list [expr { $worst_difference > 0 ? $cfg : $core }]]
    shift_latency $moved $::pad_delay
    foreach pair [pairs_outside $moved] {
      set other [lindex $pair [expr { [lindex $pair 0] in $moved }]]
      if { $other ni $moved } {
        lappend moved $other
        shift_latency [list $other] $::pad_delay
      }
    }
    set outside [pairs_outside $moved]
    set names [join [lmap pin $moved { get_full_name $pin }] ", "]
    if { [llength $outside] } {
      set pair [lindex $outside 0]
      utl::info FLW 47 [format "%s: no pad, %s to %s would read %.1f ps" $names [get_full_name [lindex $pair 0]] \
        [get_full_name [lindex $pair 1]] [pair_difference $pair]]
      shift_latency $moved -$::pad_delay
      lappend refused $worst
    } else {
      foreach pin $moved {
        dict incr ::pads $pin
      }
      utl::info FLW 48 [format "%s: pad, pair difference %.1f to %.1f ps" $names $worst_difference \
        [pair_difference $worst]]
    }
  }
}

# Extracted parasitics with the pads
# A pad stands where its pin was, so the old net's wire to the pin ends at the pad's input. Left on the moved pin,
# that wire was dropped (STA-1651), and the pads' latencies read early by the wire's delay: 14.1 ps at FF in front of
# u_cfg.refill_bank[0], whose hold path missed by 8.9 ps once routed (clean run of f85ce57).
proc padded_spef {} {
  set file [open $::env(RESULTS_DIR)/$::eco_spef]
  fconfigure $file -translation binary
  set text [read $file]
  close $file
  set replacements {}
  set entries {}
  set index 900000000
  dict for {pin pad} $::moved_pins {
    set slash [string last / $pin]
    set instance [regsub -all {[^A-Za-z0-9_]} [string range $pin 0 [expr { $slash - 1 }]] {\\&}]
    set port [string range $pin [expr { $slash + 1 }] end]
    set end [string first " $instance\n" $text]
    set start [expr { [string last "\n*" $text $end] + 2 }]
    if { $end < 0 || ![string is integer -strict [string range $text $start [expr { $end - 1 }]]] } {
      utl::error FLW 61 "$pin is not in $::eco_spef's name map"
    }
    set number [string range $text $start [expr { $end - 1 }]]
    incr index
    lappend replacements " *$number:$port " " *$index:A "
    append entries "*$index $pad\n"
  }
  set padded $::env(RESULTS_DIR)/[file rootname $::eco_spef]_padded.spef
  set file [open $padded w]
  fconfigure $file -translation binary
  puts -nonewline $file [string map [list "*NAME_MAP\n" "*NAME_MAP\n$entries" {*}$replacements] $text]
  close $file
  return $padded
}

# Rounds of pads
# A pad's delay depends on its load and on the wire that it leaves on the old net, so each round after the first
# starts from the latencies as timed with the pads before it.
# The moved pins' old nets lose their extracted parasitics with the pads, which put those nets' sinks 15 ps early and
# let the hold repair pass an SRAM input that sign-off failed (ECO run of f625a45). Read again, each old net keeps its
# extracted wire, now ending at the first pad in front of each moved pin, and the pads' own short nets have none.
set round 1
while { 1 } {
  match_pairs
  utl::info FLW 49 [format "round %d: %d clock pads, %d cfg_clk and core_clk pairs, worst difference %.1f ps planned" \
    $round [tcl::mathop::+ 0 {*}[dict values $pads]] [llength $pairs] [worst_pair_difference]]
  dict for {pin count} $pads {
    for { set index 0 } { $index < $count } { incr index } {
      insert_clock_pad $pin
    }
  }
  if { [dict size $pads] } {
    set padded [padded_spef]
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $padded
    }
  }
  foreach pair $pairs {
    foreach pin $pair {
      dict set latency $pin [get_property $pin arrival_max_rise]
    }
  }
  set worst_difference [worst_pair_difference]
  utl::info FLW 52 [format "round %d: worst pair difference %.1f ps as timed with the pads" $round $worst_difference]
  if { ![dict size $pads] || $worst_difference <= $::env(ECO_PLAN_LIMIT) || $round == $::env(ECO_PAD_ROUNDS) } {
    break
  }
  set pads [dict create]
  incr round
}
set earliest [dict create]
foreach pin $sram_pins {
  set clock [functional_clock $pin]
  if { $clock in {core_clk mc_clk} } {
    set arrival [get_property $pin arrival_max_rise]
    if { ![dict exists $earliest $clock] || $arrival < [dict get $earliest $clock] } {
      dict set earliest $clock $arrival
    }
  }
}
utl::info FLW 53 [format "%d clock pads; earliest SRAM pin as timed: %s" $::eco_pads \
  [join [lmap {clock arrival} $earliest { format "%s %.1f ps" $clock $arrival }] ", "]]
