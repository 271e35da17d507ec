# SRAM clock pins on an early tap, then port budgets against the built tree and timing repair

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

# Each SRAM clock pin gets a buffer of its own beside it, fed SRAM_CLOCK_TAP_LEVELS nets above the nearest leaf
# buffer: the pins sit up to 130 um from the nearest registers, too far for a leaf net's stub.
set block [ord::get_db_block]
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
detailed_placement
global_connect

# Controllers movable again
# Repair resizes their flops too, and a fixed cell that grows overlaps its neighbour (DPL-0033 at global route).
foreach inst [$block getInsts] {
  if { [string match u_core_occ.* [$inst getName]] || [string match u_mc_occ.* [$inst getName]] } {
    $inst setPlacementStatus PLACED
  }
}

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
repair_timing_helper
detailed_placement
global_connect
