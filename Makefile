# Handaxe-PCE
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/handaxe_pce.toml
RTL := $(shell $(PYTHON) -c "import json;print(' '.join(json.load(open('design.json'))['files']))")
PLACED := build/flow/results/asap7/handaxe_pce/base/3_place.odb
CI_STEPS := function units xcheck flow early damaged

include flow/flow.mk

.PHONY: lint cases model bench mutants units xcheck xcheck-final signoff signoff-checks signoff-run ci ci-function ci-units ci-xcheck ci-flow ci-early ci-damaged clean

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module handaxe_pce tests/occ/kit_cells.sv macros/*.sv $(RTL)

cases:
	$(PYTHON) model/pce_model.py tests/cases

model:
	$(MAKE) -C model

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff-function

xcheck:
	$(PYTHON) scripts/xcheck.py
	$(PYTHON) scripts/xcheck.py --netlist build/flow/results/asap7/handaxe_pce/base/1_2_yosys.v

units:
	OCC_BUILD=build/units/occ tests/occ/run
	BUILD=build/units/issue tests/units/pce_issue/run
	BUILD=build/units/tracker tests/units/tracker/run.sh
	for unit in cfg desc_queue sequencer xlat; do BUILD=build/units/$$unit tests/units/run $$unit || exit 1; done

# Sign-off from a clean checkout: the flow to GDS, then the sign-off command and every own check on the result, side
# by side. No step stops the others, and each one's status is reported at the end.
# NUM_CORES and FLOW_CPUS pass on to the flow.
SIGNOFF_CHECKS := signoff-run scan-shift clock-trace clock-skew scan-enable final-checks occ-pulse xcheck xcheck-final \
  routed-picture handoff-checked
SIGNOFF_STEPS := gds $(SIGNOFF_CHECKS)

signoff:
	rm -rf build/signoff-steps
	mkdir -p build/signoff-steps
	@echo "== gds"; $(MAKE) --no-print-directory gds > build/signoff-steps/gds.log 2>&1; \
	  echo $$? > build/signoff-steps/gds.rc; tail -4 build/signoff-steps/gds.log
	@$(MAKE) --no-print-directory signoff-checks SIGNOFF_REPORTED="$(SIGNOFF_STEPS)"

# The checks alone, on the layout in build/
SIGNOFF_REPORTED ?= $(SIGNOFF_CHECKS)

signoff-checks:
	mkdir -p build/signoff-steps
	@for step in $(SIGNOFF_CHECKS); do \
	  ( $(MAKE) --no-print-directory $$step > build/signoff-steps/$$step.log 2>&1; \
	    echo $$? > build/signoff-steps/$$step.rc ) & \
	done; wait
	@passed=0; failed=0; for step in $(SIGNOFF_REPORTED); do \
	  echo "== $$step"; tail -4 build/signoff-steps/$$step.log; \
	  if [ "$$(cat build/signoff-steps/$$step.rc)" = 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "failed: $$step (build/signoff-steps/$$step.log)"; fi; \
	done; echo "signoff steps: $$passed passed, $$failed failed"; test $$failed -eq 0

signoff-run:
	taskset -c $(FLOW_CPUS) signoff run $(SIGNOFF_CONFIG)

xcheck-final:
	$(PYTHON) scripts/xcheck.py --netlist build/flow/results/asap7/handaxe_pce/base/6_final.v --build build/xcheck/final

# Continuous integration: the function checks beside the flow through placement, then the placed checks
ci:
	rm -rf build/ci
	mkdir -p build/ci
	-$(MAKE) -j4 ci-function ci-units ci-xcheck ci-flow
	-$(MAKE) -j2 ci-early ci-damaged
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ "$$(cat build/ci/$$step.rc 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "failed: $$step (build/ci/$$step.log)"; tail -20 build/ci/$$step.log; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-function > build/ci/function.log 2>&1; \
	echo $$? > build/ci/function.rc; tail -8 build/ci/function.log

ci-units:
	$(MAKE) -j1 units > build/ci/units.log 2>&1; echo $$? > build/ci/units.rc; tail -3 build/ci/units.log

ci-xcheck:
	$(PYTHON) scripts/xcheck.py > build/ci/xcheck.log 2>&1; echo $$? > build/ci/xcheck.rc; tail -3 build/ci/xcheck.log

ci-flow:
	$(MAKE) -j1 flow-ci NUM_CORES=8 > build/ci/flow.log 2>&1; echo $$? > build/ci/flow.rc; tail -8 build/ci/flow.log

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED) --out build/signoff-early > build/ci/early.log 2>&1; \
	echo $$? > build/ci/early.rc; tail -8 build/ci/early.log

ci-damaged:
	$(MAKE) flow-checks-fail NUM_CORES=8 > build/ci/damaged.log 2>&1; echo $$? > build/ci/damaged.rc; tail -3 build/ci/damaged.log

clean:
	rm -rf build/*
