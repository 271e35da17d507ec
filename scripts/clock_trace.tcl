# Clock source of every flop and SRAM clock pin in TRACE_ODB, through ORFS's 'make run'

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TRACE_ODB)
set block [ord::get_db_block]
set failures {}

proc fail { message } {
  lappend ::failures $message
  puts "FAIL $message"
}

# Clock pins of every master, from its Liberty cell
set ::master_type {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  set cell [sta::find_liberty_cell $master]
  if { $cell eq "NULL" } {
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
      if { [$mterm getSigType] eq "CLOCK" } {
        fail "$master has a clock pin and no Liberty cell"
      }
    }
    dict set ::master_type $master [list other {} {}]
    continue
  }
  # A write clock with no output arc is not a register clock to STA, so every clock pin of a macro counts.
  set macro [[[ord::get_db] findMaster $master] isBlock]
  set registers {}
  set gates {}
  foreach pin [get_lib_pins -of_objects [lindex [get_lib_cells */$master] 0]] {
    if { [get_property $pin direction] ne "input" } {
      continue
    }
    if { [get_property $pin is_register_clock] || ($macro && [get_property $pin is_clock]) } {
      lappend registers [get_name $pin]
    } elseif { [get_property $pin is_clock] } {
      lappend gates [get_name $pin]
    }
  }
  if { [$cell is_buffer] || [$cell is_inverter] } {
    set type buffer
  } elseif { [llength $gates] == 1 && ![llength $registers] } {
    set type gate
  } else {
    set type other
  }
  dict set ::master_type $master [list $type $registers $gates]
}

# Controller muxes, the roots of the three domains
set roots {
  core_clk u_core_occ.u_mux.u_and_or
  mc_clk   u_mc_occ.u_mux.u_and_or
  cfg_clk  u_cfg_mux.u_and_or
}
set ::root_of {}
dict for {clock name} $roots {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    fail "no controller mux $name for $clock"
    continue
  }
  dict set ::root_of $inst $clock
}

# Source of a net: a port, a controller mux or the cell where the trace stops, with the buffers and gates passed
set ::traced {}
proc clock_source { net } {
  if { $net eq "NULL" } {
    return [list none "unconnected" 0 {}]
  }
  if { [dict exists $::traced $net] } {
    return [dict get $::traced $net]
  }
  set drivers [lmap bterm [$net getBTerms] { expr { [$bterm getIoType] eq "INPUT" ? "port [$bterm getName]" : [continue] } }]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers $iterm
    }
  }
  if { [llength $drivers] != 1 } {
    set result [list none "[llength $drivers] drivers on [$net getName]" 0 {}]
  } elseif { [string match "port *" [lindex $drivers 0]] } {
    set result [list port [lindex [lindex $drivers 0] 1] 0 {}]
  } else {
    set inst [[lindex $drivers 0] getInst]
    lassign [dict get $::master_type [[$inst getMaster] getName]] type registers gates
    if { [dict exists $::root_of $inst] } {
      set result [list root [$inst getName] 0 {}]
    } elseif { $type eq "buffer" } {
      set input [lindex [$inst getITerms] [lsearch [lmap iterm [$inst getITerms] { $iterm isInputSignal }] 1]]
      lassign [clock_source [$input getNet]] kind source depth passed
      set result [list $kind $source [expr { $depth + 1 }] $passed]
    } elseif { $type eq "gate" } {
      lassign [clock_source [[$inst findITerm [lindex $gates 0]] getNet]] kind source depth passed
      set result [list $kind $source [expr { $depth + 1 }] [linsert $passed end [$inst getName]]]
    } else {
      set result [list none "[$inst getName] ([[$inst getMaster] getName])" 0 {}]
    }
  }
  dict set ::traced $net $result
  return $result
}

# Each controller's own inputs: its PLL clock and scan_clk, whichever mux inputs the resizer left them on
set controller_clock {}
dict for {clock name} $roots {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    continue
  }
  set ports {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [clock_source [$iterm getNet]] kind source
      if { $kind eq "port" } {
        lappend ports $source
      }
    }
  }
  foreach port [list $clock scan_clk] {
    if { $port ni $ports } {
      fail "$name does not take port $port"
    }
  }
  foreach port [dict keys $roots] {
    if { $port ne $clock && $port in $ports } {
      fail "$name also takes port $port"
    }
  }
  dict set controller_clock $name $clock
}

# Every register clock pin
# Each is followed back through buffers, inverters and clock gates to a controller's mux or a port. Only the
# controllers' own flops may take the PLL clock without passing the mux.
set counts {}
foreach inst [$block getInsts] {
  lassign [dict get $::master_type [[$inst getMaster] getName]] type registers
  foreach pin $registers {
    set iterm [$inst findITerm $pin]
    lassign [clock_source [$iterm getNet]] kind source stages passed
    set name "[$inst getName]/$pin"
    set controller [lindex [split [$inst getName] .] 0]
    if { $kind eq "root" } {
      set key "[dict get $controller_clock $source] through $source"
    } elseif { $kind eq "port" && $controller in {u_core_occ u_mc_occ}
        && [dict exists $controller_clock $controller.u_mux.u_and_or]
        && [dict get $controller_clock $controller.u_mux.u_and_or] eq $source } {
      set key "$source inside $controller"
    } elseif { $kind eq "port" } {
      fail "$name reaches port $source without passing its controller"
      set key "$source without its controller"
    } else {
      fail "$name: its clock stops at $source"
      set key "no clock source"
    }
    set group [expr { [[$inst getMaster] isBlock] ? "sram" : "flop" }]
    if { ![dict exists $counts $key] } {
      dict set counts $key [dict create flop 0 sram 0 depth 0 gates {}]
    }
    dict with counts $key {
      incr $group
      set depth [expr { max($depth, $stages) }]
      set gates [lsort -unique [concat $gates $passed]]
    }
  }
}

# Report
set report [open $::env(TRACE_REPORT) w]
puts $report "[file tail $::env(TRACE_ODB)]: [llength $failures] failures"
puts $report [format "%-44s %7s %11s %12s %11s" source flops "SRAM pins" "clock gates" "max stages"]
dict for {key entry} $counts {
  puts $report [format "%-44s %7d %11d %12d %11d" $key [dict get $entry flop] [dict get $entry sram] \
    [llength [dict get $entry gates]] [dict get $entry depth]]
}
foreach failure $failures {
  puts $report $failure
}
close $report
puts [read [open $::env(TRACE_REPORT)]]
if { [llength $failures] } {
  puts "clock_trace: [llength $failures] failures"
  exit 1
}
if { ![dict size $counts] } {
  puts "clock_trace: no register clock pin found"
  exit 1
}
puts "clock_trace: pass"
