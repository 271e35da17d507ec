# Physical design of handaxe_pce in ORFS

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/handaxe_pce/base
FLOW_REPORTS = $(FLOW_BUILD)/reports/asap7/handaxe_pce/base
FLOW_LOGS = $(FLOW_BUILD)/logs/asap7/handaxe_pce/base
FLOW_CHECKS = $(FLOW_BUILD)/checks
FLOW_DAMAGED = $(FLOW_BUILD)/damaged
NUM_CORES ?= 4
FLOW_CPUS ?= 0-$(shell echo $$(($(NUM_CORES) - 1)))
FLOW_RTL ?=

# The platform's list plus the flops that have no scan twin (DFFHQx4, DFFLQx4)
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# The platform sets DONT_USE_CELLS and MAKE_TRACKS after the design's config.mk, so they go on the command line.
ORFS = taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(FLOW_BUILD) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' MAKE_TRACKS=$(PROJECT_ROOT)/flow/make_tracks.tcl FLOW_RTL='$(FLOW_RTL)'
CHECK_PLACED = $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_placed.tcl
CHECK_FLOORPLAN = $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_floorplan.py \
  CHECK_SDC=$(PROJECT_ROOT)/constraints/handaxe_pce_flow.sdc SCAN_REPORT=$(FLOW_BUILD)/reports/scan_chains.txt
MODES = flow func shift capture

.PHONY: synth floorplan place cts route eco do-eco gds routed-picture flow-ci flow-checks flow-checks-fail flow-picture flow-clean

synth:
	$(ORFS) synth

$(FLOW_BUILD)/floorplan/floorplan.mk: $(FLOW_RESULTS)/1_synth.odb $(FLOW_DIR)/floorplan.py
	python3 $(FLOW_DIR)/floorplan.py --stat $(FLOW_REPORTS)/synth_stat.txt --out $(FLOW_BUILD)/floorplan

$(FLOW_RESULTS)/1_synth.odb: synth

floorplan: synth $(FLOW_BUILD)/floorplan/floorplan.mk
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) do-cts

route: cts
	$(ORFS) do-route

# Hold ECO: 5_2_route.odb stays as routed, and the finish stage reads the ECO's database as 5_route.odb.
ECO_CLEAN_ROUNDS ?= 3
eco: route
	$(MAKE) --no-print-directory do-eco

do-eco:
	rm -f $(FLOW_RESULTS)/5_4_eco_hold.spef $(FLOW_RESULTS)/5_4_eco_hold_padded.spef $(FLOW_RESULTS)/5_4_eco_placed.odb \
	  $(FLOW_RESULTS)/5_4_eco_hold.odb $(FLOW_RESULTS)/5_6_eco_clean*.odb $(FLOW_RESULTS)/5_7_eco_trim.spef $(FLOW_RESULTS)/5_7_eco_trim.odb
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	  ECO_EXTRACT_DB=5_2_route.odb ECO_EXTRACT_SPEF=5_4_eco_hold.spef
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco_hold
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route
	for round in $$(seq $(ECO_CLEAN_ROUNDS)); do \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_clean.tcl RUN_LOG_NAME_STEM=5_6_eco_clean_$$round \
	    ECO_CLEAN_ROUND=$$round || exit 1; \
	  cp $(FLOW_RESULTS)/5_6_eco_clean_$$round.odb $(FLOW_RESULTS)/5_6_eco_clean.odb; \
	  grep -q 'FLW-005[45]\] 0 markers' $(FLOW_LOGS)/5_6_eco_clean_$$round.log && break; \
	done
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_7_eco_extract \
	  ECO_EXTRACT_DB=5_6_eco_clean.odb ECO_EXTRACT_SPEF=5_7_eco_trim.spef
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_trim.tcl RUN_LOG_NAME_STEM=5_7_eco_trim
	cp $(FLOW_RESULTS)/5_7_eco_trim.odb $(FLOW_RESULTS)/5_route.odb

gds: eco
	$(ORFS) do-finish
	$(ORFS) do-gds

# Constraints, macros and supplies in every mode, then the floorplan and scan targets
flow-checks:
	mkdir -p $(FLOW_CHECKS)
	for mode in $(MODES); do \
	  ( $(CHECK_PLACED) RUN_LOG_NAME_STEM=check_placed_$$mode CHECK_ODB=$(FLOW_RESULTS)/3_place.odb \
	      CHECK_SDC=$(PROJECT_ROOT)/constraints/handaxe_pce_$$mode.sdc CHECK_REPORT=$(FLOW_CHECKS)/placed_$$mode.txt \
	      > $(FLOW_CHECKS)/placed_$$mode.log 2>&1; echo $$? > $(FLOW_CHECKS)/placed_$$mode.rc ) & \
	done; \
	( $(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(FLOW_RESULTS)/3_place.odb \
	    CHECK_FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb CHECK_REPORT=$(FLOW_CHECKS)/floorplan.txt \
	    > $(FLOW_CHECKS)/floorplan.log 2>&1; echo $$? > $(FLOW_CHECKS)/floorplan.rc ) & \
	wait; \
	status=0; for check in $(addprefix placed_,$(MODES)) floorplan; do \
	  cat $(FLOW_CHECKS)/$$check.log; test "$$(cat $(FLOW_CHECKS)/$$check.rc)" = 0 || status=1; \
	done; exit $$status

flow-ci: place flow-checks

# The same checks on deliberately damaged copies: each damage must show in its check's report.
DAMAGES = \
  placed:"matches nothing" placed:"unconstrained endpoint" placed:"overlaps" placed:"off the manufacturing grid" \
  placed:"not on a POWER net" floorplan:"starting utilization" floorplan:"has its pins" floorplan:"um of macro" \
  floorplan:"desc_valid is on the south edge" floorplan:"reserved track" floorplan:"MAX_ROUTING_LAYER" \
  floorplan:"mixes"

flow-checks-fail:
	mkdir -p $(FLOW_DAMAGED)
	sed '/hostrd_/d' $(PROJECT_ROOT)/constraints/handaxe_pce_func.sdc > $(FLOW_DAMAGED)/func.sdc
	echo 'set_false_path -hold -to [get_ports no_such_port]' >> $(FLOW_DAMAGED)/func.sdc
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/damage_placed.tcl RUN_LOG_NAME_STEM=damage \
	  DAMAGE_IN=$(FLOW_RESULTS)/3_place.odb DAMAGE_OUT=$(FLOW_DAMAGED)/3_place.odb \
	  DAMAGE_FLOORPLAN_IN=$(FLOW_RESULTS)/2_floorplan.odb DAMAGE_FLOORPLAN_OUT=$(FLOW_DAMAGED)/2_floorplan.odb \
	  SCAN_REPORT=$(FLOW_BUILD)/reports/scan_chains.txt
	! $(CHECK_PLACED) RUN_LOG_NAME_STEM=damaged_placed CHECK_ODB=$(FLOW_DAMAGED)/3_place.odb \
	  CHECK_SDC=$(FLOW_DAMAGED)/func.sdc CHECK_REPORT=$(FLOW_DAMAGED)/placed.txt
	! $(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=damaged_floorplan MAX_ROUTING_LAYER=M8 CHECK_ODB=$(FLOW_DAMAGED)/3_place.odb \
	  CHECK_FLOORPLAN_ODB=$(FLOW_DAMAGED)/2_floorplan.odb CHECK_REPORT=$(FLOW_DAMAGED)/floorplan.txt
	@passed=0; failed=0; for damage in $(DAMAGES); do \
	  report=$${damage%%:*}; text=$${damage#*:}; \
	  if grep -q "$$text" $(FLOW_DAMAGED)/$$report.txt; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "not caught: $$report: $$text"; fi; \
	done; echo "damaged inputs: $$passed passed, $$failed failed"; test $$failed -eq 0

# Layout pictures, cells coloured by unit
PICTURE = taskset -c $(FLOW_CPUS) klayout -zz -r $(PROJECT_ROOT)/scripts/layout_picture.py
PICTURE_COMMIT = $(shell git -C $(PROJECT_ROOT) describe --always --dirty)

flow-picture:
	ODB_FILE=$(FLOW_RESULTS)/3_place.odb DEF_FILE=$(FLOW_BUILD)/handaxe_pce_placed.def \
	  taskset -c $(FLOW_CPUS) openroad -no_splash -exit $(FLOW_HOME)/scripts/write_def.tcl
	PICTURE_DEF=$(FLOW_BUILD)/handaxe_pce_placed.def PICTURE_PNG=$(FLOW_BUILD)/handaxe_pce_placed.png \
	  PICTURE_TITLE='handaxe_pce placed, commit $(PICTURE_COMMIT)' $(PICTURE)

routed-picture:
	ODB_FILE=$(FINAL_ODB) DEF_FILE=$(FLOW_BUILD)/handaxe_pce_routed.def \
	  taskset -c $(FLOW_CPUS) openroad -no_splash -exit $(FLOW_HOME)/scripts/write_def.tcl
	PICTURE_DEF=$(FLOW_BUILD)/handaxe_pce_routed.def PICTURE_PNG=$(FLOW_BUILD)/handaxe_pce_routed.png \
	  PICTURE_TITLE='handaxe_pce routed, commit $(PICTURE_COMMIT)' $(PICTURE)

flow-clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects \
	  $(FLOW_BUILD)/floorplan $(FLOW_CHECKS) $(FLOW_DAMAGED)

# Own checks on the routed database
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
FINAL_SPEF = $(FLOW_RESULTS)/6_final.spef
CHECK_ROUTED = $(ORFS) run FLOORPLAN_DIR=$(FLOW_BUILD)/floorplan

.PHONY: clock-trace clock-skew final-checks scan-shift occ-pulse

clock-trace:
	mkdir -p $(FLOW_CHECKS)
	$(CHECK_ROUTED) RUN_SCRIPT=$(PROJECT_ROOT)/scripts/clock_trace.tcl RUN_LOG_NAME_STEM=clock_trace \
	  TRACE_ODB=$(FINAL_ODB) TRACE_REPORT=$(FLOW_CHECKS)/clock_trace.txt

# One corner a session
clock-skew:
	mkdir -p $(FLOW_CHECKS)
	status=0; for corner in slow fast; do \
	  $(CHECK_ROUTED) RUN_SCRIPT=$(PROJECT_ROOT)/scripts/clock_skew.tcl RUN_LOG_NAME_STEM=clock_skew_$$corner \
	    SKEW_CORNER=$$corner SKEW_ODB=$(FINAL_ODB) SKEW_SPEF=$(FINAL_SPEF) SKEW_FINAL=1 \
	    SKEW_SDC=$(PROJECT_ROOT)/constraints/handaxe_pce_func.sdc SKEW_REPORT=$(FLOW_CHECKS)/clock_skew_$$corner.txt \
	    || status=1; \
	done; exit $$status

final-checks:
	mkdir -p $(FLOW_CHECKS)
	$(CHECK_ROUTED) RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_final.py RUN_LOG_NAME_STEM=check_final \
	  FINAL_ODB=$(FINAL_ODB) FINAL_ROUTED=1 FINAL_REPORT=$(FLOW_CHECKS)/final.txt

scan-shift:
	taskset -c $(FLOW_CPUS) python3 $(PROJECT_ROOT)/scripts/scan_shift.py $(FLOW_RESULTS)/6_final.v \
	  $(FLOW_BUILD)/reports/scan_chains.txt --build $(FLOW_BUILD)/scan_shift

occ-pulse:
	python3 $(PROJECT_ROOT)/scripts/occ_pulse.py --odb $(FINAL_ODB) --build $(FLOW_BUILD)/occ_pulse --cpus $(FLOW_CPUS)

# Hand-off views of the routed block
# The kit's extraction rules have one RC corner, so both corners' SPEF files hold the same parasitics.
HANDOFF = $(FLOW_BUILD)/handoff
HANDOFF_SDC = $(FLOW_BUILD)/handoff_sdc
HANDOFF_RUN ?= commit $(shell git -C $(PROJECT_ROOT) rev-parse --short HEAD)
FINAL_GDS = $(FLOW_RESULTS)/6_final.gds
FINAL_NETLIST = $(FLOW_RESULTS)/6_final.v
HANDOFF_SESSION = $(CHECK_ROUTED) HANDOFF_ODB=$(FINAL_ODB) HANDOFF_SPEF=$(FINAL_SPEF) HANDOFF_DIR=$(HANDOFF) \
  HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_RUN='$(HANDOFF_RUN)'

.PHONY: handoff check-views check-views-fail handoff-checked

handoff: $(FINAL_ODB) $(FINAL_SPEF) $(FINAL_GDS) $(FINAL_NETLIST)
	rm -rf $(HANDOFF) $(HANDOFF_SDC)
	mkdir -p $(HANDOFF)/constraints $(HANDOFF_SDC)
	cp $(FINAL_GDS) $(HANDOFF)/handaxe_pce.gds
	cp $(FINAL_NETLIST) $(HANDOFF)/handaxe_pce.v
	for corner in slow fast; do cp $(FINAL_SPEF) $(HANDOFF)/handaxe_pce_$$corner.spef; done
	$(HANDOFF_SESSION) RUN_SCRIPT=$(PROJECT_ROOT)/scripts/handoff.tcl RUN_LOG_NAME_STEM=handoff
	for corner in slow fast; do \
	  for mode in func shift capture; do \
	    $(HANDOFF_SESSION) RUN_SCRIPT=$(PROJECT_ROOT)/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_$${mode}_$$corner \
	      HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode || exit 1; \
	  done; \
	  $(HANDOFF_SESSION) RUN_SCRIPT=$(PROJECT_ROOT)/scripts/handoff_model.tcl RUN_LOG_NAME_STEM=handoff_$$corner \
	    HANDOFF_CORNER=$$corner || exit 1; \
	done

# The views in a small top: abstract routed against, Liberty timed against the routed netlist at each corner
VIEWS = $(FLOW_BUILD)/views
# The Liberty model carries no on-chip variation, which leaves it up to 42 ps optimistic at the ports (Handaxe-PCE
# integration, section View check).
VIEW_MARGIN ?= 45
VIEW_PESSIMISM ?= 15
VIEW_SESSION = $(ORFS) run VIEW_DIR=$(VIEWS) VIEW_MARGIN=$(VIEW_MARGIN) VIEW_PESSIMISM=$(VIEW_PESSIMISM) \
  RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_views.tcl

check-views:
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	$(VIEW_SESSION) VIEW_STEP=build VIEW_LEF=$(HANDOFF)/handaxe_pce.lef RUN_LOG_NAME_STEM=views_build
	status=0; for corner in slow fast; do \
	  $(VIEW_SESSION) OPENROAD_CMD='sta -exit' VIEW_STEP=flat VIEW_CORNER=$$corner VIEW_NETLIST=$(HANDOFF)/handaxe_pce.v \
	    VIEW_SPEF=$(HANDOFF)/handaxe_pce_$$corner.spef VIEW_SDC=$(HANDOFF)/constraints/handaxe_pce_func_$$corner.sdc \
	    RUN_LOG_NAME_STEM=views_flat_$$corner || exit 1; \
	  $(VIEW_SESSION) VIEW_STEP=model VIEW_CORNER=$$corner VIEW_LIB=$(HANDOFF)/handaxe_pce_$$corner.lib \
	    VIEW_SDC=$(HANDOFF)/constraints/handaxe_pce_func_$$corner.sdc RUN_LOG_NAME_STEM=views_model_$$corner || status=1; \
	done; cat $(VIEWS)/build.txt $(VIEWS)/views_*.txt; exit $$status

# The comparison on a damaged model, after check-views: desc_valid's setup arc 50 ps longer must fail it.
check-views-fail:
	perl -pe '$$pin = 1 if /pin\("desc_valid"\)/; $$setup = 1 if $$pin && /setup_rising/;' \
	  -e 's/"(-?[\d.]+)"/sprintf("\"%.5f\"", $$1 + 50)/e if $$setup && /values/; $$pin = $$setup = 0 if $$setup && /^      }/' \
	  $(HANDOFF)/handaxe_pce_slow.lib > $(VIEWS)/damaged_slow.lib
	! $(VIEW_SESSION) VIEW_STEP=model VIEW_CORNER=slow VIEW_LIB=$(VIEWS)/damaged_slow.lib VIEW_REPORT=damaged_slow \
	  VIEW_SDC=$(HANDOFF)/constraints/handaxe_pce_func_slow.sdc RUN_LOG_NAME_STEM=views_damaged_slow
	cat $(VIEWS)/damaged_slow.txt
	grep -q "desc_valid: the model's setup slack differs" $(VIEWS)/damaged_slow.txt

# Views, their check and the check on a damaged model, one after another
handoff-checked:
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory check-views
	$(MAKE) --no-print-directory check-views-fail

# scan_en against the controllers' launch pulse, one corner a session
SCAN_ENABLE_ODB ?= $(FINAL_ODB)
SCAN_ENABLE_SPEF ?= $(FINAL_SPEF)
SCAN_ENABLE_FINAL ?= 1
SCAN_ENABLE = $(CHECK_ROUTED) RUN_SCRIPT=$(PROJECT_ROOT)/scripts/scan_enable.tcl SCAN_ENABLE_ODB=$(SCAN_ENABLE_ODB) \
  SCAN_ENABLE_SPEF=$(SCAN_ENABLE_SPEF) SCAN_ENABLE_FINAL=$(SCAN_ENABLE_FINAL)

.PHONY: scan-enable scan-enable-fail

scan-enable:
	mkdir -p $(FLOW_CHECKS)
	status=0; for corner in slow fast; do \
	  $(SCAN_ENABLE) RUN_LOG_NAME_STEM=scan_enable_$$corner SCAN_ENABLE_CORNER=$$corner \
	    SCAN_ENABLE_SDC=$(PROJECT_ROOT)/constraints/handaxe_pce_scan_enable.sdc \
	    SCAN_ENABLE_REPORT=$(FLOW_CHECKS)/scan_enable_$$corner.txt || status=1; \
	done; cat $(FLOW_CHECKS)/scan_enable_slow.txt $(FLOW_CHECKS)/scan_enable_fast.txt; exit $$status

# The check on a damaged tree, at SS: 10 pF more on the leaf net of one SE pin of each PLL clock must fail it.
scan-enable-fail:
	mkdir -p $(FLOW_DAMAGED)
	cp $(PROJECT_ROOT)/constraints/handaxe_pce_scan_enable.sdc $(FLOW_DAMAGED)/scan_enable.sdc
	for name in u_bank_queues.write_binary?0? u_bank_queues.read_binary?0?; do \
	  echo "set_load 10000 [get_nets -of_objects [lindex [get_pins $$name*/SE] 0]]"; \
	done >> $(FLOW_DAMAGED)/scan_enable.sdc
	! $(SCAN_ENABLE) RUN_LOG_NAME_STEM=scan_enable_damaged SCAN_ENABLE_CORNER=slow \
	  SCAN_ENABLE_SDC=$(FLOW_DAMAGED)/scan_enable.sdc SCAN_ENABLE_REPORT=$(FLOW_DAMAGED)/scan_enable_slow.txt
	cat $(FLOW_DAMAGED)/scan_enable_slow.txt
	grep -q "FAIL core_clk: scan_en reaches" $(FLOW_DAMAGED)/scan_enable_slow.txt
	grep -q "FAIL mc_clk: scan_en reaches" $(FLOW_DAMAGED)/scan_enable_slow.txt
