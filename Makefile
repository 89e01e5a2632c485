# mcs_top implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN := mcs_top
WINDOW_DEPTH ?= 3
NUM_THREADS ?= 8
SDC_FILE ?= constraints/flow.sdc
PYTHON ?= python3
# 1 draws the clock trunk (flow/clock_trunk.tcl); 0 leaves the whole tree to the builder
CLOCK_TRUNK ?= 1

RESULTS ?= build/$(DESIGN)
LOGS = $(RESULTS)/logs
STAMPS = $(RESULTS)/stamps

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(DESIGN).json"))["files"]))')
SDC_DEPS := $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))*.tcl)
SETUP := flow/config.tcl flow/setup.tcl

export DESIGN WINDOW_DEPTH NUM_THREADS SDC_FILE RTL_FILES RESULTS CLOCK_TRUNK

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit -threads $(NUM_THREADS)

# A stamp holds the hash of a stage's inputs and settings, and is rewritten only when
# that hash changes, so a touched but unchanged file redoes nothing. Only the contents
# count, so a build folder can be moved.
# $(call stamp,settings)
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; for file in $(filter-out FORCE,$^); do sha256sum < $$file; done; } | sha256sum > $@.new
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
all: gds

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

# pictures, in an offscreen GUI session
GUI = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 2 -gui -exit
IMAGE_RUN ?= $(notdir $(RESULTS))
export IMAGE_RUN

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
	$(call run,3_place_image,INPUT_ODB=$@ IMAGE=$(RESULTS)/reports/3_place.png IMAGE_ZOOM='0 0 110 86.4' $(GUI) flow/image.tcl)

place: $(RESULTS)/3_place.odb

# scan chains
$(STAMPS)/chains: $(RESULTS)/3_place.odb $(SDC_DEPS) $(SETUP) flow/chains.tcl FORCE
	$(call stamp,)

$(RESULTS)/3_2_chains.odb: $(STAMPS)/chains
	$(call run,3_2_chains,$(OPENROAD) flow/chains.tcl)

chains: $(RESULTS)/3_2_chains.odb

.PHONY: chains

# clock tree
$(STAMPS)/cts: $(RESULTS)/3_2_chains.odb $(SDC_DEPS) $(SETUP) flow/cts.tcl flow/clock_tree.tcl flow/clock_gates.tcl $(wildcard flow/lockups.tcl) \
    flow/clock_trunk.tcl flow/reports.tcl FORCE
	$(call stamp,trunk=$(CLOCK_TRUNK))

$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	$(call run,4_cts,$(OPENROAD) flow/cts.tcl)

cts: $(RESULTS)/4_cts.odb

.PHONY: cts

# global route
# The placed database can be routed for its congestion alone with GRT_INPUT=$(RESULTS)/3_place.odb.
GRT_INPUT = $(RESULTS)/4_cts.odb

$(STAMPS)/groute_route: $(GRT_INPUT) $(SDC_DEPS) $(SETUP) flow/global_route.tcl flow/grt_layers.tcl \
    flow/reports.tcl FORCE
	$(call stamp,input=$(notdir $(GRT_INPUT)))

$(RESULTS)/5_1_grt_route.odb: $(STAMPS)/groute_route
	$(call run,5_1_grt_route,INPUT_ODB=$(GRT_INPUT) $(OPENROAD) flow/global_route.tcl)

# The repair runs in a session of its own on the saved route, and the repaired netlist is
# routed again from scratch (see the scripts).
$(STAMPS)/groute: $(RESULTS)/5_1_grt_route.odb $(SDC_DEPS) $(SETUP) flow/global_route_repair.tcl \
    flow/grt_layers.tcl flow/reports.tcl FORCE
	$(call stamp,)

$(RESULTS)/5_1_grt_repair.odb: $(STAMPS)/groute
	$(call run,5_1_grt_repair,INPUT_ODB=$(RESULTS)/5_1_grt_route.odb $(OPENROAD) flow/global_route_repair.tcl)

$(STAMPS)/groute_final: $(RESULTS)/5_1_grt_repair.odb $(SDC_DEPS) $(SETUP) flow/global_route_final.tcl \
    flow/grt_layers.tcl flow/reports.tcl FORCE
	$(call stamp,)

$(RESULTS)/5_1_grt.odb: $(STAMPS)/groute_final
	$(call run,5_1_grt,INPUT_ODB=$(RESULTS)/5_1_grt_repair.odb $(OPENROAD) flow/global_route_final.tcl)

groute: $(RESULTS)/5_1_grt.odb

# detailed route
# It starts from 5_1_grt.odb alone, so an interrupted route is taken up again without
# the earlier stages. This route is what the ECO stage extracts and repairs; the ECO
# stage then routes every net again from its own guides, to the router's own end. So
# this one is bounded at two passes: the router takes ROUTE_ITERATIONS as its last pass
# number, so 1 gives passes 0 and 1. On run 10 they left 20,576 markers, with every net
# routed, in 91 minutes at 12 threads; the ECO route's fourth pass then left 1,217.
ROUTE_ITERATIONS ?= 1

$(STAMPS)/route: $(RESULTS)/5_1_grt.odb $(SETUP) flow/detail_route.tcl FORCE
	$(call stamp,iterations=$(ROUTE_ITERATIONS))

$(RESULTS)/5_2_route.odb: $(STAMPS)/route
	$(call run,5_2_route,ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) $(OPENROAD) flow/detail_route.tcl)

route: $(RESULTS)/5_2_route.odb

# timing repair on the routed database, and a new route of every net from the repaired guides
# Repair (with a new global route of every net), hold in the shift mode and route are three
# sessions, so that the router has the memory to itself.
# ECO_ROUTE_ITERATIONS limits the router's passes for a trial. The flow leaves it empty,
# so the router runs to its own end. The route session peaked at 43.9 GB at 12 threads
# (run 10), so nothing large may run beside it on a 47 GB machine.
ECO_ROUTE_ITERATIONS ?=

$(STAMPS)/eco: $(RESULTS)/5_2_route.odb $(SDC_DEPS) $(dir $(SDC_FILE))shift.sdc $(SETUP) flow/eco.tcl \
    flow/grt_layers.tcl FORCE
	$(call stamp,iterations=$(ECO_ROUTE_ITERATIONS))

$(RESULTS)/5_3_eco.odb: $(STAMPS)/eco
	$(call run,5_3_eco_repair,ECO_STEP=repair $(OPENROAD) flow/eco.tcl)
	$(call run,5_3_eco_shift,ECO_STEP=shift $(OPENROAD) flow/eco.tcl)
	$(call run,5_3_eco_route,ECO_STEP=route ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) $(OPENROAD) flow/eco.tcl)

# A second round on the first round's route can be run by hand with ECO_INPUT=5_3_eco,
# ECO_STAGE=5_4_eco and margins in ECO_SETUP_MARGIN and ECO_HOLD_MARGIN (run 14). It is
# not part of the flow: its repair reached -5.6 ps at SS and its new route of every net
# gave -170.5 ps with more failing endpoints than one round, hold buffers at 7.2% of the
# cell area, and a wider clock spread.
eco: $(RESULTS)/5_3_eco.odb

# threshold-voltage ECO on the routed database: no cell moves and no wire changes
$(STAMPS)/eco_vt: $(RESULTS)/5_3_eco.odb $(SDC_DEPS) $(SETUP) flow/eco_vt.tcl FORCE
	$(call stamp,)

$(RESULTS)/5_4_vt.odb: $(STAMPS)/eco_vt
	$(call run,5_4_vt,$(OPENROAD) flow/eco_vt.tcl)

eco_vt: $(RESULTS)/5_4_vt.odb

# fill, netlist, DEF, SDC and SPEF
$(STAMPS)/final: $(RESULTS)/5_4_vt.odb $(SDC_DEPS) $(SETUP) flow/final.tcl flow/reports.tcl FORCE
	$(call stamp,)

$(RESULTS)/6_final.odb: $(STAMPS)/final
	$(call run,6_final,$(OPENROAD) flow/final.tcl)

final: $(RESULTS)/6_final.odb

# GDS
# The platform's stream script merges the kit's cell layouts into the DEF. Its technology
# file finds the LEFs relative to the DEF, so a copy with our LEFs is made beside it. The
# fakeregfile has no layout in the platform and stays an empty cell.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
KLAYOUT ?= klayout
GDS_ALLOW_EMPTY := fake.*
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(call run,6_final_lyt,$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(RESULTS)/klayout.lyt \
	  --lef-files $(GDS_LEFS) --reference-dir $(RESULTS))
	$(call run,6_final_gds,GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(RESULTS)/6_final.def -rd in_files="$(GDS_CELLS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(RESULTS)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py)

gds: $(RESULTS)/6_final.gds

$(RESULTS)/images/routing.png: $(RESULTS)/6_final.odb flow/image_routed.tcl
	@mkdir -p $(@D)
	$(call run,image_routing,IMAGE_VIEW=routing INPUT_ODB=$< IMAGE=$@ IMAGE_ZOOM='212 0 221 6' $(GUI) flow/image_routed.tcl)

$(RESULTS)/images/clock.png: $(RESULTS)/6_final.odb flow/image_routed.tcl
	@mkdir -p $(@D)
	$(call run,image_clock,IMAGE_VIEW=clock INPUT_ODB=$< IMAGE=$@ $(GUI) flow/image_routed.tcl)

$(RESULTS)/images/congestion.png: $(RESULTS)/5_1_grt.odb flow/image_routed.tcl
	@mkdir -p $(@D)
	$(call run,image_congestion,IMAGE_VIEW=congestion INPUT_ODB=$< IMAGE=$@ $(GUI) flow/image_routed.tcl)
	$(call run,image_congestion_horizontal,IMAGE_VIEW=congestion IMAGE_DIRECTION=Horizontal INPUT_ODB=$< \
	  IMAGE=$(@D)/congestion_horizontal.png $(GUI) flow/image_routed.tcl)
	$(call run,image_congestion_vertical,IMAGE_VIEW=congestion IMAGE_DIRECTION=Vertical INPUT_ODB=$< \
	  IMAGE=$(@D)/congestion_vertical.png $(GUI) flow/image_routed.tcl)

images: $(RESULTS)/images/routing.png $(RESULTS)/images/clock.png $(RESULTS)/images/congestion.png

.PHONY: route eco eco_vt final gds images

# CI: synthesis through scan stitching, then the constraint, macro and supply checks
ci-flow: $(RESULTS)/3_2_chains.odb
	$(call run,ci_checks,$(OPENROAD) flow/checks.tcl)
	@cat $(RESULTS)/reports/time_*.txt

# sign-off inputs
# The macro's Liberty without its placeholder internal power, and the bump feed points
# from the floorplan's M9 straps. The committed copy of the feed points must equal the
# one built here.
$(RESULTS)/fakeregfile_128x64.lib: scripts/macro_liberty.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/macro_liberty.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $@

$(RESULTS)/mcs_top.bumps.toml: $(RESULTS)/2_floorplan.odb scripts/bump_sources.tcl
	INPUT_ODB=$< OUTPUT=$@ openroad -no_init -no_splash -exit scripts/bump_sources.tcl

bumps: $(RESULTS)/mcs_top.bumps.toml
	cp $< signoff/mcs_top.bumps.toml

.PHONY: bumps

clean:
	rm -rf $(RESULTS)

# project checks outside sign-off
FLOORPLAN_INPUT ?= $(RESULTS)/3_2_chains.odb

check-floorplan:
	INPUT_ODB=$(FLOORPLAN_INPUT) FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb \
	  openroad -no_init -no_splash -threads 4 -exit scripts/check_floorplan.tcl

check-xprop:
	scripts/xcheck_reset.sh

CHAINS_INPUT ?= $(RESULTS)/6_final.odb

check-chains:
	INPUT_ODB=$(CHAINS_INPUT) CHAINS_FILE=$(RESULTS)/$(DESIGN).chains \
	  openroad -no_init -no_splash -threads 4 -exit scripts/check_chains.tcl

scan-shift:
	scripts/scan_shift.sh $(RESULTS)/6_final.v $(RESULTS)/$(DESIGN).chains

.PHONY: check-chains scan-shift

# own checks on the final database
check-floorplan-final:
	@$(MAKE) --no-print-directory check-floorplan FLOORPLAN_INPUT=$(RESULTS)/6_final.odb

check-cells:
	INPUT_ODB=$(RESULTS)/6_final.odb openroad -no_init -no_splash -threads 1 -exit scripts/check_cells.tcl

check-clocks:
	scripts/check_clocks.sh

.PHONY: check-floorplan-final check-cells check-clocks

# sign-off
# Every step runs to its end, so that one failure does not hide the others. Each step's
# output is kept in build/signoff/steps, and OPEN lines are items on the pending list.
SIGNOFF_STEPS := signoff-run scan-shift check-xprop check-floorplan-final check-chains check-cells check-clocks

signoff-run:
	signoff run signoff/$(DESIGN).toml -j 4 --record --out build/signoff/$(DESIGN)

signoff: $(RESULTS)/6_final.gds $(RESULTS)/fakeregfile_128x64.lib $(RESULTS)/mcs_top.bumps.toml
	@rm -rf build/signoff/steps; mkdir -p build/signoff/steps; \
	passed=0; failed=0; missed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step 2>&1 | tee build/signoff/steps/$$step.log; then \
	    passed=$$((passed + 1)); echo "signoff: $$step passed"; \
	  else failed=$$((failed + 1)); missed="$$missed $$step"; echo "signoff: $$step FAILED"; fi; \
	done; \
	opened=$$(cat build/signoff/steps/*.log | grep -c -e '^OPEN  ' -e '^SIGNOFF OPEN' || true); \
	echo "signoff: $$passed passed, $$failed failed$${missed:+ (}$${missed# }$${missed:+)}, $$opened open"; \
	[ $$failed -eq 0 ]

.PHONY: signoff-run signoff

# sign-off's source checks: bench, coverage and mutants
signoff-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

# constraints and taps on the placed database
signoff-early: $(RESULTS)/3_1_place_gp.odb $(RESULTS)/fakeregfile_128x64.lib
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

# pin order
# The floorplan writes the table at its end. It is written again on its own from the
# floorplan's database when the table is missing or its script has changed.
PIN_TABLE = $(RESULTS)/reports/$(DESIGN).pins.txt

$(PIN_TABLE): $(RESULTS)/2_floorplan.odb flow/pin_order.tcl
	INPUT_ODB=$< openroad -no_init -no_splash -threads 1 -exit flow/pin_order.tcl

pins: $(PIN_TABLE)
	cp $< doc/$(DESIGN).pins.txt

# hand-off views
# One session a corner and mode. Every mode gets its SDC, and func and shift get a timing
# model at each corner, since only shift times the scan ports.
VIEWS = $(RESULTS)/views
VIEW_MODES := func mbist shift capture
VIEW_LIBERTY_MODES := func shift

# $(call view_session,mode,corner)
define view_session
	$(call run,views_$(1)_$(2),VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SDC=constraints/$(1).sdc VIEWS=$(VIEWS) \
	  VIEW_LIBERTY_MODES='$(VIEW_LIBERTY_MODES)' $(OPENROAD) flow/views.tcl)

endef

$(STAMPS)/views: $(RESULTS)/6_final.odb $(wildcard constraints/*.sdc constraints/*.tcl) flow/config.tcl \
    flow/views.tcl FORCE
	$(call stamp,modes=$(VIEW_MODES) models=$(VIEW_LIBERTY_MODES))

VIEW_FILES = $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN).chains.txt \
  $(foreach corner,slow fast,$(DESIGN)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(DESIGN)_$(mode).sdc) \
  $(foreach mode,$(VIEW_LIBERTY_MODES),$(foreach corner,slow fast,$(DESIGN)_$(mode)_$(corner).lib))

$(VIEWS)/files.txt: $(STAMPS)/views $(RESULTS)/6_final.gds
	@mkdir -p $(VIEWS)
	$(foreach mode,$(VIEW_MODES),$(call view_session,$(mode),slow))
	$(foreach mode,$(VIEW_LIBERTY_MODES),$(call view_session,$(mode),fast))
	cp $(RESULTS)/6_final.gds $(VIEWS)/$(DESIGN).gds
	cp $(RESULTS)/6_final.v $(VIEWS)/$(DESIGN).v
	cp $(RESULTS)/6_final_slow.spef $(VIEWS)/$(DESIGN)_slow.spef
	cp $(RESULTS)/6_final_fast.spef $(VIEWS)/$(DESIGN)_fast.spef
	$(MAKE) --no-print-directory chain-order
	cd $(VIEWS) && for file in $(VIEW_FILES); do \
	  if [ ! -s $$file ]; then echo "views: $$file is missing or empty"; exit 1; fi; \
	done && ls -l $(VIEW_FILES) > files.txt

views: $(VIEWS)/files.txt

# chain order
# Traced from scan_in to scan_out in the final database and held against the stitching's
# own chain file. The committed copy in doc/ is refreshed with it.
chain-order:
	@mkdir -p $(VIEWS)
	INPUT_ODB=$(RESULTS)/6_final.odb CHAINS_FILE=$(RESULTS)/$(DESIGN).chains OUTPUT=$(VIEWS)/$(DESIGN).chains.txt \
	  openroad -no_init -no_splash -threads 1 -exit scripts/write_chain_order.tcl
	cp $(VIEWS)/$(DESIGN).chains.txt doc/$(DESIGN).chains.txt

# abstract against flat timing, one corner and mode a session
ABSTRACT_SESSIONS := func:slow func:fast shift:slow shift:fast

check-abstract: $(VIEWS)/files.txt
	@mkdir -p $(LOGS)
	@rm -f $(RESULTS)/reports/abstract_*.txt; failed=0; \
	for session in $(ABSTRACT_SESSIONS); do \
	  mode=$${session%:*}; corner=$${session#*:}; \
	  if ! VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_SDC=constraints/$$mode.sdc VIEWS=$(VIEWS) \
	      $(OPENROAD) scripts/compare_abstract.tcl > $(LOGS)/abstract_$${mode}_$$corner.log 2>&1; then \
	    tail -n 20 $(LOGS)/abstract_$${mode}_$$corner.log; failed=1; \
	  fi; \
	done; \
	cat $(RESULTS)/reports/abstract_*.txt; \
	[ $$failed -eq 0 ]

.PHONY: pins views chain-order check-abstract
