# Caelum-DCF build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := place

DESIGN := caelum_dcf
BUILD ?= build
THREADS ?= 4
TAPS ?= 16
SYNTH_MAPPING ?= map
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
export FLOW_HOME ?= /opt/orfs/flow

DESIGN_DIR := $(BUILD)/$(DESIGN)
TAPS12_DIR := $(BUILD)/$(DESIGN)_taps12

# Stage inputs
RTL := flow/rtl_files.txt $(sort $(wildcard rtl/*.sv))
SYNTH_INPUTS := flow/synth.sh flow/synth.tcl flow/settings.tcl $(RTL)
FLOW_COMMON := flow/settings.tcl flow/checks.tcl flow/regions.tcl constraints/func.sdc
FLOORPLAN_INPUTS := flow/floorplan.tcl $(sort $(wildcard flow/floorplan_*)) flow/scan_swap.tcl $(FLOW_COMMON) \
  $(DESIGN_DIR)/1_synth.v $(DESIGN_DIR)/1_synth_instances.txt
PDN_INPUTS := flow/pdn.tcl $(sort $(wildcard flow/pdn_*)) $(FLOW_COMMON) $(DESIGN_DIR)/2_floorplan.odb
PLACE_INPUTS := flow/place.tcl $(sort $(wildcard flow/place_*)) flow/scan_stitch.tcl $(FLOW_COMMON) \
  $(DESIGN_DIR)/3_pdn.odb
CTS_INPUTS := flow/cts.tcl flow/hold_chains.tcl flow/scan_restitch.tcl $(FLOW_COMMON) $(DESIGN_DIR)/4_place.odb
GLOBAL_ROUTE_INPUTS := flow/route_global.tcl flow/hold_chains.tcl $(FLOW_COMMON) $(DESIGN_DIR)/5_cts.odb
ROUTE_INPUTS := flow/route_detail.tcl flow/settings.tcl $(DESIGN_DIR)/6_1_global_route.odb
ECO_INPUTS := flow/eco.tcl flow/hold_chains.tcl $(FLOW_COMMON) $(DESIGN_DIR)/6_route.odb
ECO_ROUTE_INPUTS := flow/eco_route.sh flow/eco_pins.txt flow/eco_check.tcl flow/eco_route.tcl flow/settings.tcl $(DESIGN_DIR)/6_eco_grt.odb $(DESIGN_DIR)/6_eco_cells.txt
ECO_CLEAN_INPUTS := flow/eco_clean.tcl flow/eco_clean_pins.txt flow/settings.tcl $(DESIGN_DIR)/6_eco.odb $(DESIGN_DIR)/reports/eco_drc.rpt \
  $(DESIGN_DIR)/6_eco_cells.txt $(DESIGN_DIR)/6_eco_pins.txt
ECO_PATHS_INPUTS := flow/eco_paths.tcl flow/eco_paths_nets.txt flow/settings.tcl $(DESIGN_DIR)/6_eco_swap.odb
ECO_SWAP_INPUTS := flow/eco_swap.tcl flow/settings.tcl flow/checks.tcl constraints/func.sdc $(DESIGN_DIR)/6_eco_clean.odb
# The final stage takes the ECO's database only with ECO=1
ECO ?= 0
ROUTED_DB := $(if $(filter 1,$(ECO)),6_eco_swap.odb,6_route.odb)
FINAL_INPUTS := flow/final.tcl flow/settings.tcl $(DESIGN_DIR)/$(ROUTED_DB)
STA_INPUTS := flow/sta.tcl flow/settings.tcl flow/checks.tcl $(DESIGN_DIR)/6_final.odb $(DESIGN_DIR)/6_final_SS.spef
VIEWS_INPUTS := flow/views.tcl $(FLOW_COMMON) $(DESIGN_DIR)/6_final.odb $(DESIGN_DIR)/6_final_SS.spef \
  $(DESIGN_DIR)/6_final_FF.spef
GDS_INPUTS := flow/stream_gds.py $(DESIGN_DIR)/6_final.def

# Detailed routing takes more threads than the other stages
ROUTE_THREADS ?= 8
SIGNOFF_ARGS ?=
KLAYOUT ?= klayout
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
STREAM_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# Run a stage unless its inputs are unchanged
# $(1) output, $(2) input files, $(3) settings, $(4) log, $(5) command.
# The digest of the inputs' contents and the settings is kept beside the
# output, so a touched but unchanged file does not rebuild anything.
define run_stage
	@mkdir -p "$$(realpath -m $(dir $(1)))/reports"
	@for file in $(2); do [ -f "$$file" ] || { echo "$(notdir $(1)): missing input $$file"; exit 1; }; done
	@digest=$$( { for file in $(2); do sha256sum < "$$file"; done; echo '$(3)'; } | sha256sum | cut -d ' ' -f 1 ); \
	if [ -f "$(1)" ] && [ -f "$(1).sha256" ] && [ "$$(cat "$(1).sha256")" = "$$digest" ]; then \
	  echo "$(notdir $(1)): up to date"; \
	else \
	  rm -f "$(1).sha256"; \
	  echo "$(notdir $(1)): building, log in $(4)"; \
	  start=$$(date +%s); \
	  $(5) > "$(4)" 2>&1 || { grep -i -m 10 "error" "$(4)"; tail -n 20 "$(4)"; echo "$(notdir $(1)): failed"; exit 1; }; \
	  echo "$(notdir $(1)): done in $$(( $$(date +%s) - start )) s"; \
	  echo "$$digest" > "$(1).sha256"; \
	fi
endef

.PHONY: synth floorplan pdn place cts global-route route eco-repair eco eco-clean eco-swap eco-paths final sta views gds count12 cases test clean check-floorplan \
  check-floorplan-selftest check-final picture routed-picture early signoff-function reset-x model-test \
  scan-shift scan-shift-selftest signoff ci place-legal ci-place-checks ci-grid-VDD ci-grid-VSS ci-early ci-floorplan

# Synthesis
# flow/synth.sh raises the stack, caps the memory and makes a run that dies
# once more (Yosys ran away in its opt_clean pass in two CI rehearsals).
synth:
	$(call run_stage,$(DESIGN_DIR)/1_synth.v,$(SYNTH_INPUTS),TAPS=$(TAPS) SYNTH_MAPPING=$(SYNTH_MAPPING),$(DESIGN_DIR)/1_synth.log,\
	  DESIGN_DIR=$(DESIGN_DIR) TAPS=$(TAPS) SYNTH_MAPPING=$(SYNTH_MAPPING) YOSYS=$(YOSYS) flow/synth.sh)
	@cat $(DESIGN_DIR)/reports/synth_cells.txt

# Floorplan, macros, pins, taps and scan flops
floorplan: synth
	$(call run_stage,$(DESIGN_DIR)/2_floorplan.odb,$(FLOORPLAN_INPUTS),,$(DESIGN_DIR)/2_floorplan.log,\
	  DESIGN_DIR=$(DESIGN_DIR) THREADS=$(THREADS) $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/floorplan.tcl)

# Power grid
pdn: floorplan
	$(call run_stage,$(DESIGN_DIR)/3_pdn.odb,$(PDN_INPUTS),,$(DESIGN_DIR)/3_pdn.log,\
	  DESIGN_DIR=$(DESIGN_DIR) THREADS=$(THREADS) $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/pdn.tcl)

# Global placement, scan chains and detailed placement
place: pdn
	$(call run_stage,$(DESIGN_DIR)/4_place.odb,$(PLACE_INPUTS),,$(DESIGN_DIR)/4_place.log,\
	  DESIGN_DIR=$(DESIGN_DIR) THREADS=$(THREADS) $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/place.tcl)

# Placement up to legalization, for CI
# The stage stops before setup repair and its own checks, which CI runs
# beside the other checks on this database.
place-legal: pdn
	$(call run_stage,$(DESIGN_DIR)/4_2_legal.odb,$(PLACE_INPUTS),PLACE_STOP=legal,$(DESIGN_DIR)/4_2_legal.log,\
	  DESIGN_DIR=$(DESIGN_DIR) THREADS=$(THREADS) PLACE_STOP=legal $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/place.tcl)

# Clock trees and timing repair
cts: place
	$(call run_stage,$(DESIGN_DIR)/5_cts.odb,$(CTS_INPUTS),,$(DESIGN_DIR)/5_cts.log,\
	  DESIGN_DIR=$(DESIGN_DIR) THREADS=$(THREADS) $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/cts.tcl)

# Global route and repair
global-route: cts
	$(call run_stage,$(DESIGN_DIR)/6_1_global_route.odb,$(GLOBAL_ROUTE_INPUTS),,$(DESIGN_DIR)/6_1_global_route.log,\
	  DESIGN_DIR=$(DESIGN_DIR) THREADS=$(THREADS) $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/route_global.tcl)

# Detailed route and fill
route: global-route
	$(call run_stage,$(DESIGN_DIR)/6_route.odb,$(ROUTE_INPUTS),ROUTE_THREADS=$(ROUTE_THREADS),$(DESIGN_DIR)/6_route.log,\
	  DESIGN_DIR=$(DESIGN_DIR) THREADS=$(ROUTE_THREADS) $(OPENROAD) -exit -no_init -no_splash -threads $(ROUTE_THREADS) flow/route_detail.tcl)

# Timing repair on the routed database, and the changed nets routed globally
eco-repair: route
	$(call run_stage,$(DESIGN_DIR)/6_eco_grt.odb,$(ECO_INPUTS),,$(DESIGN_DIR)/6_eco_grt.log,\
	  DESIGN_DIR=$(DESIGN_DIR) THREADS=$(THREADS) $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/eco.tcl)

# Detailed routing of the ECO
eco: eco-repair
	$(call run_stage,$(DESIGN_DIR)/6_eco.odb,$(ECO_ROUTE_INPUTS),ROUTE_THREADS=$(ROUTE_THREADS),$(DESIGN_DIR)/6_eco.log,\
	  DESIGN_DIR=$(DESIGN_DIR) THREADS=$(ROUTE_THREADS) OPENROAD=$(OPENROAD) flow/eco_route.sh)

# The ECO route's last violations routed again
eco-clean: eco
	$(call run_stage,$(DESIGN_DIR)/6_eco_clean.odb,$(ECO_CLEAN_INPUTS),ROUTE_THREADS=$(ROUTE_THREADS),$(DESIGN_DIR)/6_eco_clean.log,\
	  DESIGN_DIR=$(DESIGN_DIR) THREADS=$(ROUTE_THREADS) $(OPENROAD) -exit -no_init -no_splash -threads $(ROUTE_THREADS) flow/eco_clean.tcl)

# Slew misses of the routed ECO, mended by threshold voltage swaps that
# leave every wire in place
eco-swap: eco-clean
	$(call run_stage,$(DESIGN_DIR)/6_eco_swap.odb,$(ECO_SWAP_INPUTS),,$(DESIGN_DIR)/6_eco_swap.log,\
	  DESIGN_DIR=$(DESIGN_DIR) THREADS=$(THREADS) $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/eco_swap.tcl)
	@cat $(DESIGN_DIR)/reports/eco_swap.txt

# Window read paths over the wire limit: listed buffers' fan-out split in
# two, routed again (a trial stage; the final stage does not take it yet)
eco-paths: eco-swap
	$(call run_stage,$(DESIGN_DIR)/6_eco_paths.odb,$(ECO_PATHS_INPUTS),ROUTE_THREADS=$(ROUTE_THREADS),$(DESIGN_DIR)/6_eco_paths.log,\
	  DESIGN_DIR=$(DESIGN_DIR) THREADS=$(ROUTE_THREADS) $(OPENROAD) -exit -no_init -no_splash -threads $(ROUTE_THREADS) flow/eco_paths.tcl)

# Final database, netlist and parasitics
final: $(if $(filter 1,$(ECO)),eco-swap,route)
	$(call run_stage,$(DESIGN_DIR)/6_final.odb,$(FINAL_INPUTS),ROUTED_DB=$(ROUTED_DB),$(DESIGN_DIR)/6_final.log,\
	  DESIGN_DIR=$(DESIGN_DIR) THREADS=$(THREADS) ROUTED_DB=$(ROUTED_DB) $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/final.tcl)

# Final timing of each mode
sta: final
	$(call run_stage,$(DESIGN_DIR)/6_final_func.sdc,$(STA_INPUTS) constraints/func.sdc,MODE=func,$(DESIGN_DIR)/6_final_func.log,\
	  DESIGN_DIR=$(DESIGN_DIR) THREADS=$(THREADS) MODE=func $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/sta.tcl)
	$(call run_stage,$(DESIGN_DIR)/6_final_shift.sdc,$(STA_INPUTS) constraints/shift.sdc,MODE=shift,$(DESIGN_DIR)/6_final_shift.log,\
	  DESIGN_DIR=$(DESIGN_DIR) THREADS=$(THREADS) MODE=shift $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/sta.tcl)
	@grep -h -E "^(func|shift) " $(DESIGN_DIR)/reports/final_func.txt $(DESIGN_DIR)/reports/final_shift.txt

# Timing models and abstract, one session for each corner
views: final
	$(call run_stage,$(DESIGN_DIR)/$(DESIGN)_SS.lib,$(VIEWS_INPUTS),CORNER=SS,$(DESIGN_DIR)/views_SS.log,\
	  DESIGN_DIR=$(DESIGN_DIR) THREADS=$(THREADS) CORNER=SS $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/views.tcl)
	$(call run_stage,$(DESIGN_DIR)/$(DESIGN)_FF.lib,$(VIEWS_INPUTS),CORNER=FF,$(DESIGN_DIR)/views_FF.log,\
	  DESIGN_DIR=$(DESIGN_DIR) THREADS=$(THREADS) CORNER=FF $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/views.tcl)

# GDS with the platform's layer map
gds: final
	$(call run_stage,$(DESIGN_DIR)/6_final.gds,$(GDS_INPUTS),,$(DESIGN_DIR)/6_final_gds.log,\
	  $(KLAYOUT) -zz -rd design=$(DESIGN) -rd def_file=$(DESIGN_DIR)/6_final.def \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(STREAM_LEFS)" -rd gds_files="$(STREAM_GDS)" \
	  -rd out_file=$(DESIGN_DIR)/6_final.gds -r flow/stream_gds.py)

# Hand-off to the top level
# The folder is built afresh from the final stages, with a manifest of every
# file. HANDOFF_RUN names the run in the manifest and the figures.
HANDOFF_DIR := $(DESIGN_DIR)/handoff
HANDOFF_RUN ?=
SIGNOFF_REPORT ?= build/signoff/$(DESIGN)/report.json
SIGNOFF_LOG ?= $(BUILD)/signoff_run.log
HANDOFF_STAGES := 6_final.odb 6_final.gds $(DESIGN)_SS.lib $(DESIGN)_FF.lib 6_final_func.sdc 6_final_shift.sdc
FIGURES_REASON ?=
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifeq ($(HANDOFF_RUN),)
$(error make handoff: name the run, for example make handoff HANDOFF_RUN=R11)
endif
endif

.PHONY: handoff handoff-check handoff-selftest integration-figures integration-figures-selftest

handoff: final views gds sta
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/records $(HANDOFF_DIR)/reports
	cp $(DESIGN_DIR)/6_final.gds $(HANDOFF_DIR)/$(DESIGN).gds
	cp $(DESIGN_DIR)/$(DESIGN).lef $(DESIGN_DIR)/$(DESIGN)_SS.lib $(DESIGN_DIR)/$(DESIGN)_FF.lib $(HANDOFF_DIR)/
	cp $(DESIGN_DIR)/6_final.v $(HANDOFF_DIR)/$(DESIGN).v
	@for corner in SS TT FF; do cp $(DESIGN_DIR)/6_final_$$corner.spef $(HANDOFF_DIR)/$(DESIGN)_$$corner.spef; done
	@for mode in func shift; do \
	  cp $(DESIGN_DIR)/6_final_$$mode.sdc $(HANDOFF_DIR)/$(DESIGN)_$$mode.sdc; \
	  cp $(DESIGN_DIR)/reports/final_$$mode.txt $(HANDOFF_DIR)/reports/; \
	done
	@for corner in SS FF; do \
	  echo "handoff: clock arrival at $$corner, log in $(DESIGN_DIR)/handoff_clock_$$corner.log"; \
	  DESIGN_DIR=$(DESIGN_DIR) THREADS=$(THREADS) CORNER=$$corner REPORT=$(HANDOFF_DIR)/reports/clock_arrival_$$corner.txt \
	    $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) scripts/clock_arrival.tcl > $(DESIGN_DIR)/handoff_clock_$$corner.log 2>&1 \
	    || { tail -n 20 $(DESIGN_DIR)/handoff_clock_$$corner.log; exit 1; }; \
	done
	@echo "handoff: layout check and window placement"
	@$(OPENROAD) -python -exit -no_splash scripts/handoff_layout.py $(DESIGN_DIR)/6_final.odb > $(HANDOFF_DIR)/reports/layout.txt 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/reports/layout.txt; exit 1; }
	@grep -E "^(check_floorplan|handoff_layout): (FAIL|layout check|region|storage|read)" $(HANDOFF_DIR)/reports/layout.txt || true
	cp runs/README.rst $(HANDOFF_DIR)/records/runs.rst
	cp signoff/pending $(HANDOFF_DIR)/records/pending
	$(PYTHON) scripts/handoff_manifest.py excerpt --report $(SIGNOFF_REPORT) --log $(SIGNOFF_LOG) \
	  --odb $(DESIGN_DIR)/6_final.odb --gds $(DESIGN_DIR)/6_final.gds --out $(HANDOFF_DIR)/records/signoff_excerpt.txt
	$(PYTHON) scripts/handoff_manifest.py write $(HANDOFF_DIR) --run "$(HANDOFF_RUN)" --build $(DESIGN_DIR) \
	  $(foreach stage,$(HANDOFF_STAGES),--stage $(stage))

# Check a hand-off folder against its manifest
handoff-check:
	$(PYTHON) scripts/handoff_manifest.py check $(HANDOFF_DIR)

# Show that the manifest check fails on a changed or incomplete folder
handoff-selftest:
	$(PYTHON) scripts/handoff_manifest.py selftest $(HANDOFF_DIR)

# Integration figures from the hand-off folder
integration-figures:
	$(PYTHON) scripts/integration_figures.py --handoff $(HANDOFF_DIR) --out doc/integration_figures.rst \
	  $(if $(FIGURES_REASON),--missing-reason "$(FIGURES_REASON)")

# Show that the figures' readers refuse bad inputs
integration-figures-selftest:
	$(PYTHON) scripts/integration_figures.py --handoff $(HANDOFF_DIR) --selftest

# Layout checks of the routed database
check-final: final
	$(OPENROAD) -python -exit -no_splash scripts/check_floorplan.py $(DESIGN_DIR)/6_final.odb

# Routed layout picture for the README
routed-picture: gds
	$(KLAYOUT) -zz -r scripts/routed_picture.py -rd gds=$(DESIGN_DIR)/6_final.gds -rd out=doc/images/routed.png

# Trial synthesis at 12 taps
count12:
	$(call run_stage,$(TAPS12_DIR)/1_synth.v,$(SYNTH_INPUTS),TAPS=12 SYNTH_MAPPING=$(SYNTH_MAPPING),$(TAPS12_DIR)/1_synth.log,\
	  DESIGN_DIR=$(TAPS12_DIR) TAPS=12 SYNTH_MAPPING=$(SYNTH_MAPPING) YOSYS=$(YOSYS) flow/synth.sh)
	@cat $(TAPS12_DIR)/reports/synth_cells.txt

# Test cases from the model
cases:
	$(PYTHON) model/make_cases.py

# Floorplan and scan targets on the placed database
check-floorplan: place
	$(OPENROAD) -python -exit -no_splash scripts/check_floorplan.py $(DESIGN_DIR)/4_place.odb

# Show that the floorplan check fails on a bad database
check-floorplan-selftest: place
	$(OPENROAD) -python -exit -no_splash scripts/check_floorplan.py --selftest $(DESIGN_DIR)/4_place.odb

# Placed layout picture for the README
picture: place
	klayout -zz -r scripts/layout_picture.py -rd design_dir=$(DESIGN_DIR) -rd out=doc/images/placed.png

# Constraints and taps on the placed database
early: place
	signoff run signoff/$(DESIGN).toml --early $(DESIGN_DIR)/4_place.odb -j $(THREADS) \
	  --out $(BUILD)/signoff/$(DESIGN).early

# Testbench, mutants and the lock on the RTL
signoff-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(BUILD)/signoff/$(DESIGN).function

# Four-state reset check
reset-x:
	bash scripts/check_reset_x.sh $(BUILD)/reset_x

# Command link with its resets taken one edge apart, at 16 and 12 taps
.PHONY: link-reset
link-reset:
	bash scripts/check_link_reset.sh $(BUILD)/link_reset

# Reference model tests
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# Testbench at 12 taps
# The define lets the bench pass its TAPS to the design, which the sign-off
# bench may not do. Every run of design.json takes part except the workload,
# whose limit of 140 Mpixel/s holds only at 16 taps.
BENCH12_DIR := $(BUILD)/bench12
KIT_SEQUENTIAL := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: bench12
bench12:
	@mkdir -p $(BENCH12_DIR)
	@echo "bench12: building the testbench at TAPS = 12, log in $(BENCH12_DIR)/build.log"
	@start=$$(date +%s); \
	verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-SPECIFYIGN -Wno-MULTIDRIVEN --x-initial unique --x-assign unique --top-module caelum_dcf_tb \
	  -GTAPS=12 -DBENCH_SETS_TAPS -Mdir $(BENCH12_DIR)/obj $(KIT_SEQUENTIAL) tb/models/*.sv \
	  $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') tb/caelum_dcf_tb.sv \
	  > $(BENCH12_DIR)/build.log 2>&1 || { grep -m 10 '%Error' $(BENCH12_DIR)/build.log; echo "bench12: build failed"; exit 1; }; \
	echo "bench12: built in $$(( $$(date +%s) - start )) s"
	@period=$$($(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])'); \
	failed=""; \
	runs=0; \
	while IFS= read -r plusargs; do \
	  runs=$$(( runs + 1 )); \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	  log=$(BENCH12_DIR)/run.$$name.log; \
	  status=0; \
	  $(BENCH12_DIR)/obj/Vcaelum_dcf_tb +verilator+seed+1 $$plusargs +period_ns=$$period > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' $$log; then \
	    echo "bench12: $$name passed"; \
	  else \
	    grep -m 1 'BENCH FAIL' $$log || tail -n 5 $$log; \
	    echo "bench12: $$name FAILED, log in $$log"; \
	    failed="$$failed $$name"; \
	  fi; \
	done < <($(PYTHON) -c 'import json; print("\n".join(run for run in json.load(open("design.json"))["bench"]["plusargs"] if "test=workload" not in run))'); \
	if [ -n "$$failed" ]; then echo "bench12: failed:$$failed"; exit 1; fi; \
	if [ $$runs -eq 0 ]; then echo "bench12: design.json lists no runs"; exit 1; fi; \
	echo "bench12: all $$runs runs passed"

test: model-test reset-x link-reset signoff-function bench12

# Scan shift through every chain of the final netlist
scan-shift: final
	THREADS=$(THREADS) bash scripts/check_scan_shift.sh --out $(BUILD)/scan_shift $(DESIGN_DIR)/6_final.odb

# Show that the scan shift check fails on a broken chain
scan-shift-selftest: final
	THREADS=$(THREADS) bash scripts/check_scan_shift.sh --selftest --out $(BUILD)/scan_shift_selftest $(DESIGN_DIR)/6_final.odb

# Whole sign-off from the sources to GDS, both modes, and the project's own checks
# Every part runs even when an earlier one fails, and the target fails if any did.
# The sign-off run gets the stack raised to the hard limit, as synthesis
# does: in run R21 its RTL comparison's Yosys (read_slang) died with
# SIGSEGV at the default 8 MB, and the same script passed when run again.
signoff: gds views sta
	@failed=""; \
	( ulimit -s $$(ulimit -H -s) && signoff run signoff/$(DESIGN).toml -j $(THREADS) $(SIGNOFF_ARGS) ) > $(BUILD)/signoff_run.log 2>&1 & signoff_job=$$!; \
	$(MAKE) --no-print-directory scan-shift || failed="$$failed scan-shift"; \
	$(MAKE) --no-print-directory scan-shift-selftest || failed="$$failed scan-shift-selftest"; \
	$(MAKE) --no-print-directory reset-x || failed="$$failed reset-x"; \
	$(MAKE) --no-print-directory check-final || failed="$$failed check-final"; \
	wait $$signoff_job || failed="$$failed signoff"; \
	cat $(BUILD)/signoff_run.log; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every part passed"

# Sign-off in parts, side by side
# For working runs on stages that are already built: the parts depend on no
# stage. Each part writes a folder of its own, because a run empties the
# folder that it writes, and its time and peak memory go beside its log.
# The goals and the run record take figures from every check, so only the
# whole run of make signoff judges them and gives a verdict.
SIGNOFF_PARTS := function logic timing decks layout power
SIGNOFF_PART_THREADS ?= 3
signoff_checks_function := function
signoff_checks_logic := logic
signoff_checks_timing := timing
signoff_checks_decks := decks
signoff_checks_layout := placement,macros,grid,routing,antenna
signoff_checks_power := power,ir
SIGNOFF_PART_DIR := $(BUILD)/signoff/parts

.PHONY: signoff-parts $(addprefix signoff-part-,$(SIGNOFF_PARTS))

signoff-parts:
	$(MAKE) --no-print-directory --keep-going --output-sync=target -j $(words $(SIGNOFF_PARTS)) \
	  $(addprefix signoff-part-,$(SIGNOFF_PARTS))

$(addprefix signoff-part-,$(SIGNOFF_PARTS)): signoff-part-%:
	@mkdir -p $(SIGNOFF_PART_DIR)
	@echo "signoff part $*: --only $(signoff_checks_$*), log in $(SIGNOFF_PART_DIR)/$*.log"
	@status=0; ulimit -s $$(ulimit -H -s); \
	/usr/bin/time -f "signoff part $*: %e s wall, peak %M kB" -o $(SIGNOFF_PART_DIR)/$*.time \
	  signoff run signoff/$(DESIGN).toml --only $(signoff_checks_$*) -j $(SIGNOFF_PART_THREADS) \
	  --out $(SIGNOFF_PART_DIR)/$* > $(SIGNOFF_PART_DIR)/$*.log 2>&1 || status=$$?; \
	grep -E "^(PASS|FAIL|OPEN|N/A|ERROR) |^ +(fail|error) |^SIGNOFF" $(SIGNOFF_PART_DIR)/$*.log \
	  || { tail -n 20 $(SIGNOFF_PART_DIR)/$*.log; echo "signoff part $*: no verdict in the log"; exit 1; }; \
	cat $(SIGNOFF_PART_DIR)/$*.time; \
	exit $$status

# CI database, the placement stage stopped after legalization
CI_DB := $(DESIGN_DIR)/4_2_legal.odb

# Constraint, legality, macro and supply pin checks of the placement stage
ci-place-checks: place-legal
	DESIGN_DIR=$(DESIGN_DIR) $(OPENROAD) -exit -no_init -no_splash scripts/ci_place.tcl

# Power grid of one supply net with every placed cell
ci-grid-VDD ci-grid-VSS: ci-grid-%: place-legal
	DESIGN_DIR=$(DESIGN_DIR) SUPPLY_NET=$* $(OPENROAD) -exit -no_init -no_splash scripts/ci_grid.tcl

# Constraints and taps on the CI database
ci-early: place-legal
	signoff run signoff/$(DESIGN).toml --early $(CI_DB) -j $(THREADS) --out $(BUILD)/signoff/$(DESIGN).early

# Floorplan and scan check, then its negative test, in one session
ci-floorplan: place-legal
	$(OPENROAD) -python -exit -no_splash scripts/check_floorplan.py --selftest $(CI_DB)

# Everything CI runs
# The function checks need only the sources, so they run beside the flow,
# and the checks of the placed database run beside each other. Each part
# prints its output when it ends, so the parts' lines do not mix.
CI_PARTS := model-test reset-x link-reset signoff-function bench12 ci-place-checks ci-grid-VDD ci-grid-VSS ci-early ci-floorplan
ci:
	$(MAKE) --no-print-directory --output-sync=target -j $(words $(CI_PARTS)) $(CI_PARTS)

clean:
	rm -rf $(DESIGN_DIR) $(TAPS12_DIR)
