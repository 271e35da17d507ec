# Timing model of the routed block at one corner, through ORFS's 'make run'

# One corner a session: with both loaded, the fast model took the slow clock-to-output.
set corner $::env(HANDOFF_CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Functional constraints
# HANDOFF_SDC holds a copy of the mode files without set_driving_cell, because write_timing_model would count the
# clock port's driver into every arc. Its constraints directory keeps the mode file's source line valid.
cd $::env(HANDOFF_SDC)
read_sdc constraints/handaxe_pce_func.sdc
set_propagated_clock [all_clocks]

# Model
write_timing_model -library_name handaxe_pce_$corner -cell_name handaxe_pce \
  $::env(HANDOFF_DIR)/handaxe_pce_$corner.lib
