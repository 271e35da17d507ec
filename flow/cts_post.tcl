# Tree trim and balance, SRAM clock pins on an early tap, then port budgets against the built tree and timing repair

# Leaf buffers: those that drive register clock pins
proc ::leaf_buffers { root } {
  set leaves {}
  set nets [list $root]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if { $output eq "NULL" } {
        continue
      }
      set registers 0
      foreach load [$output getITerms] {
        if { [string match SDF* [[[$load getInst] getMaster] getName]] } {
          incr registers
        }
      }
      if { $registers } {
        lappend leaves $inst
      }
      lappend nets $output
    }
  }
  return $leaves
}

# Tree trim
# The builder pads every branch towards the latest one and overshoots by 60 to 75 ps, and it puts a root buffer in
# front of every net it builds, beside a driver that already drives that net alone. Both come out, so each gate
# drives its leaf buffers itself and takes the place of a tree level. Balance is restored by measurement below.
set block [ord::get_db_block]
proc ::remove_clock_buffer { buffer } {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] ne $buffer } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
set removed 0
foreach inst [$block getInsts] {
  if { [string match delaybuf_* [$inst getName]] } {
    ::remove_clock_buffer $inst
    incr removed
  }
}
set single 1
while { $single } {
  set single 0
  foreach inst [$block getInsts] {
    if { ![string match clkbuf_* [$inst getName]] } {
      continue
    }
    set loads 0
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads == 1 } {
      ::remove_clock_buffer $inst
      incr removed
      incr single
    }
  }
}

# Trunks
# Each controller's gate hangs on its port's trunk itself, and the builder's root buffers for the gates' and the
# registers' trees go, so the root driver feeds both trees directly.
foreach {port controller} {core_clk u_core_occ mc_clk u_mc_occ} {
  set trunk [[[$block findInst ${port}_port_buffer_0] findITerm Y] getNet]
  set clock_pin [[$block findInst $controller.u_gate.u_icg] findITerm CLK]
  set old [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $trunk
  while { $old ne $trunk } {
    set driver ""
    set loads 0
    foreach iterm [$old getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads || $driver eq "" || ![string match clkbuf_* [$driver getName]] } {
      break
    }
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $next
    incr removed
  }
}
foreach inst [$block getInsts] {
  if { ![regexp {^clkbuf_(0|regs_\d+)_(core|mc|cfg)_clk(_root)?$} [$inst getName]] } {
    continue
  }
  set driver ""
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [[$iterm getInst] getName]
    }
  }
  if { [string match *_root_buffer $driver] } {
    ::remove_clock_buffer $inst
    incr removed
  }
}
utl::info FLW 34 "$removed tree buffers removed"

# Trunk wires three tracks wide and at double spacing on M5 and M6
# Three tracks (120 nm on M5, 160 nm on M6) is the next width in each layer's width table. Double width is not in
# the table, and a VIA56's M5 landing, 54 nm long, stood out of the end of a 48 nm M5 stub: a Rect Only marker that
# detailed routing could not clear.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach name {M5 M6} {
  set layer [$tech findLayer $name]
  lappend widths $name [expr { ([$layer getWidth] + 2 * [$layer getPitch]) / double([$tech getDbUnitsPerMicron]) }]
  lappend spacings $name [expr { 2.0 * [$layer getSpacing] / [$tech getDbUnitsPerMicron] }]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach port {core_clk mc_clk cfg_clk} {
  assign_ndr -ndr clock_trunk -net ${port}_port_0
}

# Gates drive their leaf buffers
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_TREE_CELL)]
set gates 0
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] && ![string match u_*_occ.* [$inst getName]] } {
    $inst swapMaster $gate_master
    incr gates
  }
}
utl::info FLW 35 "$gates clock gates resized to [$gate_master getName]"

# Each SRAM clock pin gets a buffer of its own beside it, fed SRAM_CLOCK_TAP_LEVELS nets above the nearest leaf
# buffer: the pins sit up to 130 um from the nearest registers, too far for a leaf net's stub. The branch balance
# below then holds each pin SRAM_CLOCK_LEAD ahead of its clock's latest register (DR-9).
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach leaf [::leaf_buffers [$block findNet $root_name]] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  set tap [[$best findITerm A] getNet]
  for { set level 1 } { $level < $::env(SRAM_CLOCK_TAP_LEVELS) } { incr level } {
    set driver ""
    foreach driver_iterm [$tap getITerms] {
      if { [$driver_iterm isOutputSignal] } {
        set driver [$driver_iterm getInst]
      }
    }
    if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
      break
    }
    set tap [[$driver findITerm A] getNet]
  }
  set name [string map {. _ \\ "" [ _ ] _} "${inst_name}_$pin_name"]
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$name]
  set net [odb::dbNet_create $block sram_clock_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr { int($x) }] [expr { int($y) }]
  $buffer setPlacementStatus PLACED
  utl::info FLW 32 "$inst_name/$pin_name through [$buffer getName] on [$tap getName], [expr { $best_distance / 1000.0 }] um from [$best getName]"
}

# Slow tree stages
# The gates' tree has few levels and long branches, so a stage with an edge over CLOCK_SLOW_EDGE gets the strong
# buffer. Timing here is in functional mode, where every register sees its PLL clock and not scan_clk.
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set strong_master [[ord::get_db] findMaster $::env(CLOCK_ROOT_BUFFER)]
set resized 0
foreach inst [$block getInsts] {
  if { [string match clkbuf_* [$inst getName]]
      && [get_property [get_pins [$inst getName]/Y] slew_max_rise] > $::env(CLOCK_SLOW_EDGE) } {
    $inst swapMaster $strong_master
    incr resized
  }
}
estimate_parasitics -placement
utl::info FLW 37 "$resized tree buffers resized to [$strong_master getName]"

# Branch balance
# A branch is a gate, a free tree or an SRAM clock pin. Each gets buffers ahead of it, one for every CLOCK_PAD_DELAY
# by which it is clocked before its target, and a second measurement takes back one from a branch that overshot.
# The target is the latest branch of its clock, SRAM_CLOCK_LEAD earlier for an SRAM, and for cfg_clk the mean of
# the core_clk registers it exchanges data with (DR-10).
proc ::branch_arrivals {} {
  set arrivals [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set clock [lsearch -inline -regexp [lmap reached [get_property $pin clocks] { get_name $reached }] {^(core|mc|cfg)_clk$}]
    if { $clock eq "" } {
      continue
    }
    set branch ""
    set input $pin
    while { 1 } {
      set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"]
      if { ![llength $driver] } {
        break
      }
      set cell [get_cells -of_objects $driver]
      if { [regexp {_port_buffer_|_root_buffer$|^u_(core|mc)_occ\.|^u_cfg_mux\.} [get_name $cell]] } {
        break
      }
      set input ""
      foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
        if { [sta::is_clock $candidate] } {
          set input $candidate
          break
        }
      }
      if { $input eq "" } {
        break
      }
      if { [regexp {^(sram_clock_buffer_|clock_pad_)} [get_name $cell]] } {
        continue
      }
      set branch [list [get_full_name $input] $clock register]
      if { [string match ICG* [get_property $cell ref_name]] } {
        break
      }
    }
    if { $branch eq "" } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { ![dict exists $arrivals $branch] || $arrival > [dict get $arrivals $branch] } {
      dict set arrivals $branch $arrival
    }
  }
  foreach buffer [get_cells sram_clock_buffer_*] {
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [get_name $buffer]/Y]] -filter "direction == input"] {
      set clock [lsearch -inline -regexp [lmap reached [get_property $pin clocks] { get_name $reached }] {^(core|mc)_clk$}]
      if { $clock ne "" } {
        dict set arrivals [list [get_name $buffer]/A $clock sram] [get_property $pin arrival_max_rise]
      }
    }
  }
  return $arrivals
}
proc ::pad_chain { pin_name } {
  regexp {^(.*)/([^/]+)$} $pin_name -> inst_name terminal
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $terminal]
  set chain {}
  set net [$iterm getNet]
  while { 1 } {
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver eq "" || ![string match clock_pad_* [$driver getName]] } {
      return [list $iterm $chain]
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
}
set ::pad_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set ::pads 0
proc ::pad_branches { arrivals target } {
  set block [ord::get_db_block]
  dict for {branch arrival} $arrivals {
    if { ![dict exists $target $branch] } {
      continue
    }
    set count [expr { int(floor(([dict get $target $branch] - $arrival) / $::env(CLOCK_PAD_DELAY) + 0.3)) }]
    lassign [::pad_chain [lindex $branch 0]] iterm chain
    if { $count < 0 && [llength $chain] } {
      ::remove_clock_buffer [lindex $chain 0]
      incr ::pads -1
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set net [$iterm getNet]
    if { $count > 0 } {
      $iterm disconnect
    }
    for { set index 0 } { $index < $count } { incr index } {
      set name clock_pad_[incr ::pad_index]
      set buffer [odb::dbInst_create $block $::pad_master $name]
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $buffer setLocation [expr { int($x) }] [expr { int($y) }]
      $buffer setPlacementStatus PLACED
      set net $output
      incr ::pads
    }
    if { $count > 0 } {
      $iterm connect $net
    }
  }
}
proc ::branch_targets { arrivals } {
  set latest [dict create core_clk 0 mc_clk 0]
  dict for {branch arrival} $arrivals {
    lassign $branch pin clock kind
    if { $kind eq "register" && $clock ne "cfg_clk" && $arrival > [dict get $latest $clock] } {
      dict set latest $clock $arrival
    }
  }
  # Path ends go stale once a pin's arrival is read, so the cells are collected first.
  set partner_cells {}
  foreach {from to} {cfg_clk core_clk core_clk cfg_clk} {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 1000 \
        -endpoint_path_count 1] {
      set pin [expr { $from eq "core_clk" ? [get_property $path startpoint] : [get_property $path endpoint] }]
      lappend partner_cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set partners {}
  foreach cell_name $partner_cells {
    foreach candidate [get_pins -of_objects [sta::find_instance $cell_name]] {
      if { [sta::is_clock $candidate] } {
        lappend partners [get_property $candidate arrival_max_rise]
      }
    }
  }
  set cfg_target [expr { [llength $partners] ? [tcl::mathop::+ {*}$partners] / [llength $partners] : [dict get $latest core_clk] }]
  set targets [dict create]
  dict for {branch arrival} $arrivals {
    lassign $branch pin clock kind
    if { $clock eq "cfg_clk" } {
      dict set targets $branch $cfg_target
    } elseif { $kind eq "sram" } {
      dict set targets $branch [expr { [dict get $latest $clock] - $::env(SRAM_CLOCK_LEAD) }]
    } else {
      dict set targets $branch [dict get $latest $clock]
    }
  }
  utl::info FLW 36 "branch targets [format %.1f [dict get $latest core_clk]] ps (core_clk), [format %.1f [dict get $latest mc_clk]] ps (mc_clk), [format %.1f $cfg_target] ps (cfg_clk, [llength $partners] core_clk partners)"
  return $targets
}
set ::pad_index 0
foreach pass {1 2} {
  set arrivals [::branch_arrivals]
  ::pad_branches $arrivals [::branch_targets $arrivals]
  estimate_parasitics -placement
}
unset_case_analysis [get_ports {test_mode scan_en}]
utl::info FLW 38 "[dict size $arrivals] branches, $::pads pad buffers"

detailed_placement
global_connect

# Controllers movable again
# Repair resizes their flops too, and a fixed cell that grows overlaps its neighbour (DPL-0033 at global route).
foreach inst [$block getInsts] {
  if { [regexp {^(u_core_occ\.|u_mc_occ\.|u_cfg_mux\.|(core|mc|cfg)_clk_root_buffer$)} [$inst getName]] } {
    $inst setPlacementStatus PLACED
  }
}

# Scan chains in clock-tree order
source $::env(PROJECT_ROOT)/scripts/scan_order.tcl

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(HANDAXE_FLOW_SDC)
estimate_parasitics -placement
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
if { [env_var_equals CTS_TREE_ONLY 1] } {
  return
}
# Hold buffers
# About 9,000 endpoints miss hold after the tree, most of them scan paths and SRAM inputs, by up to 96 ps at FF.
# The platform bars the HB delay cells with the other *xp* sizes; they give several BUFx2 delays in one cell.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
# The resizer prunes the HB cells from its buffer list unless pruning is off.
set_opt_config -disable_buffer_pruning true
repair_timing_helper
detailed_placement
global_connect
