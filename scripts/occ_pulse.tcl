# Netlist and SDF of one corner for the controller pulse simulation

cd $::env(PROJECT_ROOT)
set corner $::env(OCC_CORNER)
set out $::env(OCC_OUT)
file mkdir $out

# Libraries of this corner only
switch $corner {
  slow { set libraries $::env(SLOW_LIB_FILES) }
  fast { set libraries $::env(FAST_LIB_FILES) }
  default { error "OCC_CORNER is '$corner', not slow or fast" }
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $libraries {
  read_liberty $library
}
read_db $::env(OCC_ODB)

# Capture mode, clocks propagated through the built tree
set ::clock_tree_built 1
read_sdc constraints/handaxe_pce_capture.sdc

# The testbench moves scan_en and test_mode, so their arcs need delays as well.
unset_case_analysis [get_ports {test_mode scan_en}]

# Parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists ::env(OCC_SPEF)] && $::env(OCC_SPEF) ne "" } {
  read_spef $::env(OCC_SPEF)
  set parasitics "SPEF [file tail $::env(OCC_SPEF)]"
} elseif { [[ord::get_db_block] designIsRouted 0] } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set parasitics "extracted from routing"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "occ_pulse: $corner corner, parasitics $parasitics"

if { $::env(OCC_NETLIST) ne "" } {
  write_verilog $::env(OCC_NETLIST)
}
write_sdf -divider / -digits 2 -no_timestamp -no_version $out/$corner.sdf

