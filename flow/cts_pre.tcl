# Controllers at the root of their trees

# Placement leaves each controller at its port on the south edge, and the tree builder then moved the mux alone to
# the middle, so the gate drove 80 um of wire into it. The whole controller goes to the middle of its sinks instead,
# fixed there, and the port's wire gets the tree builder's buffers.
set block [ord::get_db_block]
foreach controller {u_core_occ u_mc_occ} {
  set root [$block findInst $controller.u_mux.u_and_or]
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [[[$root findITerm Y] getNet] getITerms] {
    if { [$iterm getInst] eq $root } {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr sinks
  }
  set center_x [expr { $sum_x / $sinks }]
  set center_y [expr { $sum_y / $sinks }]
  foreach inst [$block getInsts] {
    if { [string match "$controller.*" [$inst getName]] } {
      $inst setLocation $center_x $center_y
    }
  }
  utl::info FLW 33 "$controller at [expr { $center_x / 1000.0 }] [expr { $center_y / 1000.0 }] um, the mean of $sinks sinks"
}

# SLVT gate and mux in each controller, ahead of the whole tree
foreach name {u_core_occ.u_gate.u_icg u_mc_occ.u_gate.u_icg u_cfg_mux.u_and_or u_core_occ.u_mux.u_and_or
    u_mc_occ.u_mux.u_and_or} {
  set inst [$block findInst $name]
  regsub {_R$} [[$inst getMaster] getName] _SL faster
  $inst swapMaster [[ord::get_db] findMaster $faster]
}
# Clock ports
# A buffer at each functional clock port drives the wire to the middle of the die, which the port's own driver took
# 94 ps over. cfg_clk's chain is longer, to match its registers' latency to core_clk's at the paths between them
# (DR-10).
foreach {port count} [list core_clk 1 mc_clk 1 cfg_clk [expr { 1 + $::env(CFG_CLOCK_DELAY_BUFFERS) }]] {
  set port_net [[$block findBTerm $port] getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    lappend loads $iterm
  }
  set box [[$block findBTerm $port] getBBox]
  set net $port_net
  for { set index 0 } { $index < $count } { incr index } {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_BUF_LIST)] ${port}_port_buffer_$index]
    set output [odb::dbNet_create $block ${port}_port_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [$box xMin] [expr { [$box yMax] + 1000 }]
    $buffer setPlacementStatus PLACED
    set net $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

detailed_placement
global_connect
foreach controller {u_core_occ u_mc_occ} {
  foreach inst [$block getInsts] {
    if { [string match "$controller.*" [$inst getName]] } {
      $inst setPlacementStatus FIRM
    }
  }
}

# SRAM clock pins leave the tree here and join it again on an early tap (DR-9)
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] ni {clk wclk rclk} } {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 31 "[llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# Clock wires on M5 and above
set_wire_rc -clock -layer M5
