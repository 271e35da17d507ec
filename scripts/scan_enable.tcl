# Fall of scan_en at every SE pin against each controller's launch pulse, one corner a session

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
  set report [open $::env(SCAN_ENABLE_REPORT) w]
  foreach line $::lines {
    puts $report $line
  }
  foreach failure $::failures {
    puts $report "FAIL $failure"
  }
  puts $report "scan_enable: [llength $::failures] failures"
  close $report
  if { [llength $::failures] } {
    puts "scan_enable: [llength $::failures] failures"
    exit 1
  }
  puts "scan_enable: pass"
  exit 0
}

proc ps { value } {
  return [format %.1f $value]
}

proc arrival { end } {
  return [get_property [lindex [get_property $end points] end] arrival]
}

# Inputs
set corner $::env(SCAN_ENABLE_CORNER)
if { $corner ni {slow fast} } {
  error "SCAN_ENABLE_CORNER is '$corner', not slow or fast"
}
set final [expr { [info exists ::env(SCAN_ENABLE_FINAL)] && $::env(SCAN_ENABLE_FINAL) eq "1" }]
set spef [expr { [info exists ::env(SCAN_ENABLE_SPEF)] ? $::env(SCAN_ENABLE_SPEF) : "" }]
if { $final && $spef eq "" } {
  fail "the check on the final database needs its SPEF"
}
foreach file [list $::env(SCAN_ENABLE_ODB) $::env(SCAN_ENABLE_SDC) {*}$spef] {
  if { ![file readable $file] } {
    fail "can't read $file"
  }
}
if { [llength $failures] } {
  finish
}

define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(SCAN_ENABLE_ODB)

# Parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
if { $spef ne "" } {
  read_spef $spef
  set parasitics "SPEF [file tail $spef]"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Every net of the scan_en buffer tree must be annotated.
if { $spef ne "" } {
  sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if { ![regexp {Found \d+ unannotated drivers} $annotation] } {
    fail "no parasitic annotation summary"
  }
  set bare [dict create]
  foreach line [split $annotation "\n"] {
    if { [regexp {^\s+(\S+)\s*$} $line -> name] } {
      dict set bare $name 1
    }
  }
  if { [dict exists $bare scan_en] } {
    fail "scan_en's port net has no parasitics"
  }
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm scan_en] getNet]]
  set tree_nets 0
  while { [llength $nets] } {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    incr tree_nets
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] } {
        set driver [$inst getName]/[[$iterm getMTerm] getName]
        if { [dict exists $bare $driver] } {
          fail "scan_en tree net [$net getName] has no parasitics"
        }
      } elseif { [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  set parasitics "$parasitics, $tree_nets nets of the scan_en tree"
}

cd $::env(PROJECT_ROOT)
read_sdc $::env(SCAN_ENABLE_SDC)
set_propagated_clock [all_clocks]
note "[file tail $::env(SCAN_ENABLE_ODB)], [file tail $::env(SCAN_ENABLE_SDC)], $corner corner, $parasitics"

# SE pins by the clock of their cell
# With scan_en free, a core_clk or mc_clk flop sees its PLL clock and scan_clk, and a cfg flop sees scan_clk alone.
# The clock gates inside the controllers have their test enable tied low.
set domains {core_clk u_core_occ mc_clk u_mc_occ}
set sinks [dict create core_clk {} mc_clk {} scan_clk {}]
foreach pin [get_pins -quiet */SE] {
  set cell [get_cells -of_objects $pin]
  if { [regexp {^u_(core|mc)_occ\.} [get_name $cell]] } {
    continue
  }
  set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
  if { [llength $clock_pin] != 1 } {
    fail "[get_full_name $pin]: no clock pin at its cell"
    continue
  }
  set clocks [lsort [lmap clock [get_property $clock_pin clocks] { get_name $clock }]]
  switch -- $clocks {
    {core_clk scan_clk} { dict lappend sinks core_clk $pin }
    {mc_clk scan_clk} { dict lappend sinks mc_clk $pin }
    scan_clk { dict lappend sinks scan_clk $pin }
    default {
      fail "[get_full_name $pin]: clocks '$clocks' at its cell"
    }
  }
}
set total [tcl::mathop::+ {*}[lmap {clock pins} $sinks { llength $pins }]]
if { !$total } {
  fail "no SE pin found"
  finish
}
note [format "SE pins: %d on core_clk, %d on mc_clk, %d on scan_clk (cfg flops, captured after both pulse pairs)" \
  [llength [dict get $sinks core_clk]] [llength [dict get $sinks mc_clk]] [llength [dict get $sinks scan_clk]]]

# Controller clock path to its synchronizer and to its gate, back to the port
proc clock_pins { pin clock } {
  set pins {}
  while { 1 } {
    set net [get_nets -quiet -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { ![llength $driver] } {
      return [concat $pins [get_ports -quiet -of_objects $net]]
    }
    lappend pins $driver
    set pin ""
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      if { $clock in [lmap reached [get_property $input clocks] { get_name $reached }] } {
        set pin $input
        break
      }
    }
    if { $pin eq "" } {
      return $pins
    }
  }
}

# The bound
# The first synchronizer flop takes the low at PLL edge 0, the second flop at edge 1, the gate enable rises at
# edge 2 and the gate passes edge 3, the launch pulse. Edge 0 can be the first edge after the low reaches the
# flop's D pin, so a sink launches correctly only if
#   SE arrival (late) - synchronizer D arrival (early)
#     <= 3 periods + sink clock latency (early) - synchronizer clock latency (late) + common path credit
#        - SE setup - setup uncertainty
# with the credit being the late minus early arrival where the two clock paths part. STA checks exactly this when
# scan_en gets an input delay on the PLL clock that puts its early arrival at that D pin on the late edge there, and
# the sinks get a three-cycle setup relation (four to a falling edge, where the launch is the pulse's fall).
# A low that reaches the D pin within the flop's hold time after an edge may still be taken at that edge, about
# 16 ps earlier than modelled here at SS. The setup uncertainty in the bound covers that.
set header [format "%-6s %-9s %7s %11s %9s %9s  %s" corner clock pins difference bound margin "worst pin"]
set rows {}
dict for {clock controller} $domains {
  unset_input_delay [get_ports scan_en]
  set_input_delay 0 -clock $clock [get_ports scan_en]

  # Synchronizer
  set synchronizer [find_timing_paths -fall_from [get_ports scan_en] -to [get_cells $controller.*] -path_delay min \
    -group_path_count 100 -endpoint_path_count 1]
  if { [llength $synchronizer] != 1 } {
    fail "$clock: [llength $synchronizer] flops of $controller take scan_en, not one"
    continue
  }
  set synchronizer [lindex $synchronizer 0]
  set data_pin [get_property $synchronizer endpoint]
  set clock_pin [get_property $synchronizer endpoint_clock_pin]
  set data_early [arrival $synchronizer]
  set clock_late [get_property $clock_pin arrival_max_rise]

  set gate [get_cells -quiet -filter "ref_name =~ ICG*" $controller.*]
  if { [llength $gate] != 1 } {
    fail "$clock: [llength $gate] clock gates in $controller, not one"
    continue
  }
  set gate_path [lmap pin [clock_pins [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] $clock] { get_full_name $pin }]
  set common ""
  foreach pin [clock_pins $clock_pin $clock] {
    if { [get_full_name $pin] in $gate_path } {
      set common $pin
      break
    }
  }
  if { $common eq "" } {
    fail "$clock: the clock paths to [get_full_name $clock_pin] and to [get_name $gate] share no pin"
    continue
  }
  set credit 0.0
  if { ![llength [get_ports -quiet [get_full_name $common]]] } {
    set credit [expr { [get_property $common arrival_max_rise] - [get_property $common arrival_min_rise] }]
  }
  set offset [expr { $clock_late - $credit - $data_early }]
  note "$clock: scan_en early at [get_full_name $data_pin] [ps $data_early] ps, clock late [ps $clock_late] ps,\
    common path credit [ps $credit] ps at [get_full_name $common]"

  # SE pins
  set pins [dict get $sinks $clock]
  set_input_delay $offset -clock $clock [get_ports scan_en]
  set_multicycle_path 3 -setup -from [get_ports scan_en] -rise_to [get_clocks $clock]
  set_multicycle_path 4 -setup -from [get_ports scan_en] -fall_to [get_clocks $clock]
  set ends [find_timing_paths -fall_from [get_ports scan_en] -to $pins -path_delay max \
    -group_path_count [expr { [llength $pins] + 1 }] -endpoint_path_count 1]
  set ends [lmap end $ends { expr { [get_name [get_property $end endpoint_clock]] eq $clock ? $end : [continue] } }]
  if { [llength $ends] != [llength $pins] } {
    fail "$clock: [llength $pins] SE pins, [llength $ends] of them timed from scan_en"
  }
  if { ![llength $ends] } {
    continue
  }
  set worst [lindex [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]] 0]
  lassign $worst slack end
  set difference [expr { [arrival $end] - $offset - $data_early }]
  set pin [get_full_name [get_property $end endpoint]]
  lappend rows [format "%-6s %-9s %7d %11s %9s %9s  %s" $corner $clock [llength $pins] [ps $difference] \
    [ps [expr { $difference + $slack }]] [ps $slack] $pin]
  if { $slack < 0 } {
    fail "$clock: scan_en reaches $pin [ps [expr { -$slack }]] ps after the bound"
  }

  # Clock mux select
  # The mux must have left scan_clk by the time the launch pulse reaches it, or the pulse is lost.
  set mux [get_cells -quiet -filter "ref_name =~ AO22*" $controller.*]
  if { [llength $mux] != 1 } {
    fail "$clock: [llength $mux] clock muxes in $controller, not one"
    continue
  }
  set select [get_pins -of_objects $mux -filter "lib_pin_name == A2"]
  set gated [get_pins -of_objects $mux -filter "lib_pin_name == A1"]
  set select_late [expr { max([get_property $select arrival_max_rise], [get_property $select arrival_max_fall]) }]
  set difference [expr { $select_late - $offset - $data_early }]
  set bound [expr { 3 * [get_property [get_clocks $clock] period] + [get_property $gated arrival_min_rise] \
    - $offset - $data_early }]
  lappend rows [format "%-6s %-9s %7d %11s %9s %9s  %s" $corner $clock 1 [ps $difference] [ps $bound] \
    [ps [expr { $bound - $difference }]] [get_full_name $select]]
  if { $difference > $bound } {
    fail "$clock: scan_en reaches [get_full_name $select] [ps [expr { $difference - $bound }]] ps after the bound"
  }
}

note "scan_en fall (ps): latest SE arrival minus the earliest arrival at the controller's first synchronizer flop"
note $header
foreach row $rows {
  note $row
}
finish
