# mcs_top implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN := mcs_top
WINDOW_DEPTH ?= 3
NUM_THREADS ?= 8
SDC_FILE ?= constraints/flow.sdc
PYTHON ?= python3

RESULTS ?= build/$(DESIGN)
LOGS = $(RESULTS)/logs
STAMPS = $(RESULTS)/stamps

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(DESIGN).json"))["files"]))')
SDC_DEPS := $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))*.tcl)
SETUP := flow/config.tcl flow/setup.tcl

export DESIGN WINDOW_DEPTH NUM_THREADS SDC_FILE RTL_FILES RESULTS

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit -threads $(NUM_THREADS)

# A stamp holds the hash of a stage's inputs and settings, and is rewritten only when
# that hash changes, so a touched but unchanged file redoes nothing.
# $(call stamp,settings)
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call run,log name,command)
define run
	@mkdir -p $(LOGS) $(RESULTS)/reports
	@echo "$(1): running, log in $(LOGS)/$(1).log"
	@start=$$(date +%s); \
	if ! $(2) > $(LOGS)/$(1).log 2>&1; then tail -n 40 $(LOGS)/$(1).log; echo "$(1): FAILED"; exit 1; fi; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(RESULTS)/reports/time_$(1).txt
endef

.PHONY: all synth sizing scan floorplan global_place place groute ci-flow clean FORCE
all: groute

# synthesis
$(STAMPS)/synth: $(RTL_FILES) designs/$(DESIGN).json flow/config.tcl flow/synth.tcl flow/synth_report.tcl FORCE
	$(call stamp,depth=$(WINDOW_DEPTH))

$(RESULTS)/1_synth.v: $(STAMPS)/synth
	$(call run,1_synth,$(YOSYS) -c flow/synth.tcl)
	$(call run,1_synth_report,$(OPENROAD) flow/synth_report.tcl)

synth: $(RESULTS)/1_synth.v

SIZING_DEPTHS := 2 3 4

sizing:
	@for depth in $(SIZING_DEPTHS); do \
	  $(MAKE) --no-print-directory WINDOW_DEPTH=$$depth RESULTS=build/sizing/depth_$$depth \
	    build/sizing/depth_$$depth/1_synth.v; \
	done
	@for depth in $(SIZING_DEPTHS); do \
	  echo; cat build/sizing/depth_$$depth/reports/synth_area.txt; \
	done

# scan replacement
$(STAMPS)/scan: $(RESULTS)/1_synth.v $(SETUP) flow/scan.tcl FORCE
	$(call stamp,)

$(RESULTS)/2_1_scan.odb: $(STAMPS)/scan
	$(call run,2_1_scan,$(OPENROAD) flow/scan.tcl)

scan: $(RESULTS)/2_1_scan.odb

# floorplan, pins, taps and power grid
$(STAMPS)/floorplan: $(RESULTS)/2_1_scan.odb $(SDC_DEPS) $(SETUP) flow/floorplan.tcl flow/pdn.tcl FORCE
	$(call stamp,)

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	$(call run,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

floorplan: $(RESULTS)/2_floorplan.odb

# placement
$(STAMPS)/global_place: $(RESULTS)/2_floorplan.odb $(SDC_DEPS) $(SETUP) flow/global_place.tcl FORCE
	$(call stamp,)

$(RESULTS)/3_1_place_gp.odb: $(STAMPS)/global_place
	$(call run,3_1_place_gp,$(OPENROAD) flow/global_place.tcl)

global_place: $(RESULTS)/3_1_place_gp.odb

$(STAMPS)/place: $(RESULTS)/3_1_place_gp.odb $(SDC_DEPS) $(SETUP) flow/place.tcl flow/reports.tcl flow/image.tcl FORCE
	$(call stamp,)

$(RESULTS)/3_place.odb: $(STAMPS)/place
	$(call run,3_place,$(OPENROAD) flow/place.tcl)
	$(call run,3_place_image,QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/image.tcl)

place: $(RESULTS)/3_place.odb

# global route
GRT_INPUT = $(RESULTS)/3_place.odb

$(STAMPS)/groute: $(GRT_INPUT) $(SDC_DEPS) $(SETUP) flow/global_route.tcl FORCE
	$(call stamp,input=$(GRT_INPUT))

$(RESULTS)/5_1_grt.odb: $(STAMPS)/groute
	$(call run,5_1_grt,INPUT_ODB=$(GRT_INPUT) $(OPENROAD) flow/global_route.tcl)

groute: $(RESULTS)/5_1_grt.odb

# CI: synthesis through global placement, then the constraint, macro and supply checks
ci-flow: $(RESULTS)/3_1_place_gp.odb
	$(call run,ci_checks,$(OPENROAD) flow/checks.tcl)
	@cat $(RESULTS)/reports/time_*.txt

clean:
	rm -rf $(RESULTS)

# project checks outside sign-off
FLOORPLAN_INPUT ?= $(RESULTS)/3_1_place_gp.odb

check-floorplan:
	INPUT_ODB=$(FLOORPLAN_INPUT) FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb \
	  openroad -no_init -no_splash -threads 4 -exit scripts/check_floorplan.tcl

check-xprop:
	scripts/xcheck_reset.sh

# sign-off's source checks: bench, coverage and mutants
signoff-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

# constraints and taps on the placed database
signoff-early: $(RESULTS)/3_1_place_gp.odb
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/3_1_place_gp.odb --out build/signoff/ci_early

# The test command: the function checks run beside the flow, then the checks on its database.
ci:
	@mkdir -p build/ci; rm -f build/ci/function.rc; \
	( $(MAKE) --no-print-directory signoff-function > build/ci/function.log 2>&1; echo $$? > build/ci/function.rc ) & \
	passed=0; failed=0; \
	for step in ci-flow signoff-early check-floorplan check-xprop; do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	wait; \
	cat build/ci/function.log; \
	if [ "$$(cat build/ci/function.rc 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); echo "ci: signoff-function passed"; \
	else failed=$$((failed + 1)); echo "ci: signoff-function FAILED"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: check-floorplan check-xprop signoff-function signoff-early ci
