# Hand-off views in a small top, through ORFS's 'make run' (openroad for build and model, sta for flat)

set step $::env(VIEW_STEP)
set directory $::env(VIEW_DIR)
set failures {}

proc fail { message } {
  lappend ::failures $message
  puts "FAIL $message"
}

proc finish { name lines } {
  set report [open $::env(VIEW_DIR)/$name.txt w]
  foreach line [concat $lines [lmap failure $::failures { string cat "FAIL " $failure }]] {
    puts $report $line
  }
  puts $report "check_views $name: [llength $::failures] failures"
  close $report
  puts "check_views $name: [llength $::failures] failures"
  exit [expr { [llength $::failures] ? 1 : 0 }]
}

# Top ports by interface, each named after its block port
set interfaces {
  west core_clk 400 {desc_valid desc_ready desc_data[0] m2s_req_valid m2s_req_ready m2s_sent_valid bisnp_valid
    bisnp_ready birsp_valid birsp_ready cpl_valid cpl_ready}
  east core_clk 450 {hostrd_valid hostrd_ready hostrd_addr[0]}
  east mc_clk 500 {pim_cmd_valid pim_cmd[0] pim_credit_valid pim_flush_req pim_flush_ack}
  south cfg_clk 1220 {s_axil_awvalid s_axil_awready s_axil_wvalid s_axil_wdata[0] s_axil_arvalid s_axil_arready
    s_axil_rvalid s_axil_rdata[0] s_axil_rready}
}
set controls {core_clk mc_clk cfg_clk test_mode scan_en}
set port_load 3
set top_bus_width 8

proc top_name { port } {
  return [string map {[ _ ] {}} $port]
}

# Constraints of the top
# write_timing_model leaves the derates out of the model, so its cell is derated like any other. What that cannot
# restore, the comparison shows.
proc constrain_top { model } {
  create_clock -name core_clk -period 1111 -waveform {0 555.5} [get_ports core_clk]
  create_clock -name mc_clk -period 1250 -waveform {0 625} [get_ports mc_clk]
  create_clock -name cfg_clk -period 2222 -waveform {0 1111} [get_ports cfg_clk]
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup 33.4 [get_clocks core_clk]
  set_clock_uncertainty -setup 37.5 [get_clocks mc_clk]
  set_clock_uncertainty -setup 66.7 [get_clocks cfg_clk]
  set_clock_uncertainty -hold 8 [all_clocks]
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  set_load $::port_load [all_outputs]
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  if { !$model } {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
  }

  # Budgets from each clock's reference arrival, as written out in the handed-off constraints of this corner
  set file [open $::env(VIEW_SDC)]
  set arrivals [regexp -all -inline -line {^#\s+(\w+) (\S+) late, (\S+) early$} [read $file]]
  close $file
  foreach {edge clock budget ports} $::interfaces {
    set index [lsearch -exact $arrivals $clock]
    if { $index < 0 } {
      error "[file tail $::env(VIEW_SDC)] gives no arrival of $clock"
    }
    lassign [lrange $arrivals [expr { $index + 1 }] [expr { $index + 2 }]] late early
    foreach port $ports {
      set object [get_ports [top_name $port]]
      if { [get_property $object direction] eq "input" } {
        set_input_delay -clock $clock -max [expr { $budget + $late }] $object
        set_input_delay -clock $clock -min $early $object
      } else {
        set_output_delay -clock $clock -max [expr { $budget - $late }] $object
        set_output_delay -clock $clock -min [expr { -$early }] $object
      }
    }
  }
}

# Worst setup and hold slack of each port's paths, in ps
proc port_slacks {} {
  set rows {}
  foreach {edge clock budget ports} $::interfaces {
    foreach port $ports {
      set object [get_ports [top_name $port]]
      set direction [get_property $object direction]
      set row [list $port $direction]
      foreach side {max min} {
        if { $direction eq "input" } {
          set ends [find_timing_paths -from $object -path_delay $side -group_path_count 1]
        } else {
          set ends [find_timing_paths -to $object -path_delay $side -group_path_count 1]
        }
        if { ![llength $ends] } {
          fail "$port: no [dict get {max setup min hold} $side] path"
          lappend row -
          continue
        }
        set slack [tcl::mathfunc::min {*}[lmap end $ends { $end slack }]]
        lappend row [format %.1f [sta::time_sta_ui $slack]]
      }
      lappend rows $row
    }
  }
  return $rows
}

set corner [expr { [info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow" }]

if { $step eq "build" } {
  # Top netlist
  read_lef $::env(TECH_LEF)
  read_lef $::env(VIEW_LEF)
  set master [[lindex [[ord::get_db] getLibs] end] findMaster handaxe_pce]
  if { $master eq "NULL" } {
    utl::error FLW 60 "[file tail $::env(VIEW_LEF)] has no macro handaxe_pce"
  }
  set widths {}
  foreach mterm [$master getMTerms] {
    if { [regexp {^(\w+)\[(\d+)\]$} [$mterm getName] -> bus bit] } {
      dict set widths $bus [expr { max([dict exists $widths $bus] ? [dict get $widths $bus] : 0, $bit + 1) }]
    }
  }
  set declarations {}
  set connections {}
  foreach port [concat [join [lmap {edge clock budget ports} $interfaces { set ports }]] $controls] {
    set mterm [$master findMTerm $port]
    if { $mterm eq "NULL" } {
      utl::error FLW 61 "the abstract has no pin $port"
    }
    set name [top_name $port]
    lappend declarations "  [string tolower [$mterm getIoType]] $name;"
    if { [regexp {^(\w+)\[0\]$} $port -> bus] } {
      set width [dict get $widths $bus]
      lappend declarations "  wire \[[expr { $width - 1 }]:1\] ${bus}_open;"
      lappend connections "    .$bus\({${bus}_open, $name}\)"
    } else {
      lappend connections "    .$port\($name\)"
    }
  }
  set names [lmap port [concat [join [lmap {edge clock budget ports} $interfaces { set ports }]] $controls] { top_name $port }]
  set file [open $directory/view_top.v w]
  puts $file "module view_top ([join $names {, }]);"
  puts $file [join $declarations \n]
  puts $file "  handaxe_pce u_pce (\n[join $connections ,\n]\n  );"
  puts $file "endmodule"
  close $file
  read_verilog $directory/view_top.v
  link_design view_top

  # Die and block
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr { round(20.16 * $dbu) }]
  set width [expr { [$master getWidth] + 2 * $margin }]
  set height [expr { [$master getHeight] + 2 * $margin }]
  $block setDieArea [odb::Rect x 0 0 $width $height]
  source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
  set instance [$block findInst u_pce]
  $instance setLocation $margin $margin
  $instance setPlacementStatus FIRM

  # Top pins at the block's pins, on the die edge and the pin's layer
  foreach mterm [$master getMTerms] {
    set bterm [$block findBTerm [top_name [$mterm getName]]]
    if { $bterm eq "NULL" || [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [$box getTechLayer]
    set low_x [expr { [$box xMin] + $margin }]
    set high_x [expr { [$box xMax] + $margin }]
    set low_y [expr { [$box yMin] + $margin }]
    set high_y [expr { [$box yMax] + $margin }]
    if { [$box xMin] == 0 } {
      set high_x [expr { [$box xMax] - [$box xMin] }]
      set low_x 0
    } elseif { [$box xMax] == [$master getWidth] } {
      set low_x [expr { $width - ([$box xMax] - [$box xMin]) }]
      set high_x $width
    } elseif { [$box yMin] == 0 } {
      set high_y [expr { [$box yMax] - [$box yMin] }]
      set low_y 0
    } else {
      utl::error FLW 62 "pin [$mterm getName] is on no west, east or south edge of the abstract"
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer $low_x $low_y $high_x $high_y
    $pin setPlacementStatus FIRM
  }

  # Top bus across the block on reserved M7 tracks, north edge to south edge
  set m7 [$tech findLayer M7]
  set half [expr { round(0.016 * $dbu) }]
  set bus_tracks {}
  for { set index 0 } { $index < $top_bus_width } { incr index } {
    set track [expr { round((0.144 + 0.192 * (50 + 100 * $index)) * $dbu) + $margin }]
    dict set bus_tracks $index $track
    set net [odb::dbNet_create $block top_bus_$index]
    foreach {side low high} [list north [expr { $height - round(0.2 * $dbu) }] $height south 0 [expr { round(0.2 * $dbu) }]] {
      set bterm [odb::dbBTerm_create $net top_bus_${index}_$side]
      $bterm setIoType [expr { $side eq "north" ? "INPUT" : "OUTPUT" }]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m7 [expr { $track - $half }] $low [expr { $track + $half }] $high
      $pin setPlacementStatus FIRM
    }
  }

  # Routing
  set_routing_layers -signal M2-M7
  global_route -verbose

  # Guides for the top bus
  # The global router finds no M7 capacity over the block, where the cover of the block's own tracks leaves one free
  # track in three, and takes the bus round it. Each bus net gets a straight M7 guide along its track instead.
  write_guides $directory/global.guide
  set file [open $directory/global.guide]
  set sections [split [string trim [read $file]] ")"]
  close $file
  set columns [[$block getGCellGrid] getGridX]
  set file [open $directory/view_top.guide w]
  foreach section $sections {
    set name [lindex [string trim $section] 0]
    if { $name eq "" } {
      continue
    }
    if { [regexp {^top_bus_(\d+)$} $name -> index] } {
      set track [dict get $bus_tracks $index]
      set low 0
      set high $width
      foreach column $columns {
        if { $column <= $track } {
          set low $column
        } elseif { $column < $high } {
          set high $column
        }
      }
      puts $file "$name\n(\n$low 0 $high $height M7\n)"
    } else {
      puts $file "[string trim $section]\n)"
    }
  }
  close $file
  grt::clear_route_guides
  read_guides $directory/view_top.guide
  detailed_route -output_drc $directory/route_drc.rpt -droute_end_iter 20 -verbose 0
  set lines {}
  set violations 0
  if { [file exists $directory/route_drc.rpt] } {
    set file [open $directory/route_drc.rpt]
    set violations [llength [regexp -all -inline -line {^\s*violation type} [read $file]]]
    close $file
  }
  lappend lines "detailed route: $violations violations"
  if { $violations } {
    fail "$violations routing violations in the top ($directory/route_drc.rpt)"
  }

  # Routes
  # Over the block a top bus net may only use M7, on a reserved track, and must cross it from edge to edge.
  set block_west $margin
  set block_east [expr { $margin + [$master getWidth] }]
  set block_south $margin
  set block_north [expr { $margin + [$master getHeight] }]
  set origin [expr { $margin + round(0.144 * $dbu) }]
  set step [expr { round(0.192 * $dbu) }]
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
      continue
    }
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      fail "net [$net getName] is not routed"
      continue
    }
    if { ![string match top_bus_* [$net getName]] } {
      continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set covered {}
    set tracks {}
    while { [$paths getNextPath $path] } {
      while { [$paths getNextShape $shape] } {
        set box [$shape cget -shape]
        if { [$box isVia] || [$box xMax] <= $block_west || [$box xMin] >= $block_east
             || [$box yMax] <= $block_south || [$box yMin] >= $block_north } {
          continue
        }
        set centre [expr { ([$box xMin] + [$box xMax]) / 2 }]
        if { [[$box getTechLayer] getName] ne "M7" || ($centre - $origin) % $step } {
          fail "net [$net getName] crosses the block off the reserved M7 tracks, on [[$box getTechLayer] getName] at x [expr { ($centre - $margin) / double($dbu) }] um of the block"
          continue
        }
        lappend covered [list [$box yMin] [$box yMax]]
        lappend tracks [format %.3f [expr { ($centre - $margin) / double($dbu) }]]
      }
    }
    set reach $block_south
    foreach span [lsort -integer -index 0 $covered] {
      if { [lindex $span 0] <= $reach } {
        set reach [expr { max($reach, [lindex $span 1]) }]
      }
    }
    if { $reach < $block_north } {
      fail "net [$net getName] does not cross the block on M7"
    } else {
      lappend lines "[$net getName]: across the block on M7 at x [join [lsort -unique $tracks] {, }] um of the block"
    }
  }

  # Parasitics and database for the timing steps
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $directory/view_top.spef
  write_db $directory/view_top.odb
  finish build $lines
}

if { $step eq "flat" } {
  # Routed netlist and parasitics in the top
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
  read_verilog $directory/view_top.v
  read_verilog $::env(VIEW_NETLIST)
  link_design view_top
  read_spef $directory/view_top.spef
  read_spef -path u_pce $::env(VIEW_SPEF)
  constrain_top 0

  # Port-node capacitance
  # Read under the instance path, every capacitance on a port node of the block's SPEF is dropped (STA-1655), which
  # leaves an output lighter than the model, whose pin carries its net's whole capacitance. What each output net
  # loses goes back as load on its top port, beside the block's pin.
  set file [open $::env(VIEW_SPEF)]
  set ports {}
  set names {}
  set dropped {}
  set section ""
  while { [gets $file line] >= 0 } {
    set first [lindex $line 0]
    switch -glob -- $first {
      "\*C_UNIT" {
        if { [lrange $line 1 2] ne "1 PF" } {
          error "[file tail $::env(VIEW_SPEF)] gives capacitance in [lrange $line 1 2], not 1 PF"
        }
      }
      "\*NAME_MAP" - "\*PORTS" { set section [string range $first 1 end] }
      "\*D_NET" {
        set section net
        set net [lindex $line 1]
        if { [dict exists $names $net] } {
          set net [dict get $names $net]
        }
      }
      "\*CAP" { set section cap }
      "\*RES" - "\*END" - "\*CONN" { set section "" }
      default {
        if { $section eq "NAME_MAP" && [llength $line] == 2 } {
          dict set names $first [string map {\\ {}} [lindex $line 1]]
        } elseif { $section eq "PORTS" && [llength $line] >= 2 } {
          dict set ports $first 1
        } elseif { $section eq "cap" && [llength $line] >= 3 } {
          foreach node [lrange $line 1 end-1] {
            if { [dict exists $ports $node] } {
              set sum [expr { [dict exists $dropped $net] ? [dict get $dropped $net] : 0 }]
              dict set dropped $net [expr { $sum + [lindex $line end] }]
              break
            }
          }
        }
      }
    }
  }
  close $file
  set restored {}
  foreach {edge clock budget block_ports} $::interfaces {
    foreach port $block_ports {
      set top [get_ports [top_name $port]]
      if { [get_property $top direction] ne "output" || ![dict exists $dropped $port] } {
        continue
      }
      set capacitance [expr { [dict get $dropped $port] * 1000 }]
      set_load -pin_load [expr { $::port_load + $capacitance }] $top
      lappend restored [format "%s %.2f" $port $capacitance]
    }
  }
  puts "port-node capacitance restored (fF): [join $restored {, }]"
  set file [open $directory/slacks_flat_$corner.txt w]
  foreach row [port_slacks] {
    puts $file $row
  }
  close $file
  finish flat_$corner {}
}

if { $step eq "model" } {
  # Liberty model in the top
  read_liberty $::env(VIEW_LIB)
  read_db $directory/view_top.odb
  read_spef $directory/view_top.spef
  constrain_top 1
  set model [port_slacks]

  # Model against flat
  # The model may be optimistic by the margin that the top keeps at the block's ports, and a little pessimistic.
  set margin $::env(VIEW_MARGIN)
  set pessimism $::env(VIEW_PESSIMISM)
  set file [open $directory/slacks_flat_$corner.txt]
  set flat [split [string trim [read $file]] \n]
  close $file
  set lines [list "$corner corner, [file tail $::env(VIEW_LIB)]: worst slack of each port's paths (ps), Liberty model\
    against the routed netlist, difference model minus flat"]
  lappend lines [format "%-18s %-6s %8s %8s %6s %8s %8s %6s" port dir setup flat diff hold flat diff]
  foreach model_row $model flat_row $flat {
    lassign $model_row port direction model_setup model_hold
    lassign $flat_row flat_port - flat_setup flat_hold
    if { $flat_port ne $port } {
      fail "the flat report lists $flat_port where the model's lists $port"
      continue
    }
    set differences {}
    foreach model_slack [list $model_setup $model_hold] flat_slack [list $flat_setup $flat_hold] side {setup hold} {
      if { ![string is double -strict $model_slack] || ![string is double -strict $flat_slack] } {
        fail "$port: no $side slack to compare"
        lappend differences -
        continue
      }
      set difference [expr { $model_slack - $flat_slack }]
      lappend differences [format %+.1f $difference]
      if { $difference > $margin || $difference < -$pessimism } {
        fail "$port: the model's $side slack differs from the flat one by [format %+.1f $difference] ps"
      }
    }
    lappend lines [format "%-18s %-6s %8s %8s %6s %8s %8s %6s" $port $direction $model_setup $flat_setup \
      [lindex $differences 0] $model_hold $flat_hold [lindex $differences 1]]
  }
  finish [expr { [info exists ::env(VIEW_REPORT)] ? $::env(VIEW_REPORT) : "views_$corner" }] $lines
}

error "VIEW_STEP '$step' is not build, model or flat"
