# ----------------------------------------------------------------------------
# Makefile  Build, check and sign-off targets of Gifu-TLB
# ----------------------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

REVISION ?= base
BUILD    ?= build/$(REVISION)
THREADS  ?= 4
SIGNOFF  ?= signoff
CONFIG   := signoff/gifu_tlb.toml -D revision=$(REVISION)
PYTHON   ?= python3

DESIGN_JSON := $(if $(filter base,$(REVISION)),design.json,design_$(REVISION).json)
RTL_FILES   := $(shell $(PYTHON) -c "import json;print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")

# ---------------------------------------------------------------- revisions
# One RTL tree builds both revisions; the top parameter RAS selects ras.
# Its default comes from the define GIFU_RAS, which the simulators are given.
RTL_DEFINES :=
ifeq ($(REVISION),ras)
SYNTH_PARAMETERS := RAS=1
RTL_DEFINES      := +define+GIFU_RAS=1
else ifneq ($(REVISION),base)
$(error REVISION is base or ras, not $(REVISION))
endif

include tools/synth.mk
include tools/pnr.mk
include tools/scan.mk
include flow/power.mk
include tools/sim.mk
include tb/bench.mk
include model/model.mk
include checks/mutant91/mutant91.mk

# ---------------------------------------------------------------- lint
.PHONY: lint
lint:
	verilator --lint-only -Wall $(RTL_DEFINES) --top-module gifu_tlb checks/lint_waivers.vlt \
	  $(RTL_FILES) tb/macros/*.sv tb/cells/*.sv

# ---------------------------------------------------------------- sign-off
.PHONY: signoff-function signoff-early signoff signoff-layout
signoff-function:
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff-function

# The whole run on the routed design, and its layout and timing groups alone
# SIGNOFF_ARGS=--record writes the run's figures into runs/signoff.csv.
SIGNOFF_ARGS ?=
# The own checks and the command all run; the target fails if any failed.
signoff: $(BUILD)/pnr/7_final.def $(BUILD)/pnr/7_final.gds
	@status=0; \
	$(MAKE) scan-chains scan-sim xcheck SCAN_STAGE=7_final || status=1; \
	$(MAKE) check-final port-registers || status=1; \
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/full || status=1; \
	exit $$status

signoff-layout: $(BUILD)/pnr/7_final.def
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --only placement,routing,slack,clocks,electrical \
	  --out $(BUILD)/signoff/layout

signoff-early: $(BUILD)/pnr/4_place.def
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --early $< --out $(BUILD)/signoff-early

# ---------------------------------------------------------------- final layout
# The floorplan checks again on the routed layout: utilization over the
# core, SLVT share, macros, pins, scan flops and layers.
.PHONY: check-final port-registers
check-final: $(BUILD)/pnr/7_final.def $(BUILD)/pnr/3_scan.def
	$(PYTHON) checks/placed_check.py --def $(BUILD)/pnr/7_final.def --start $(BUILD)/pnr/3_scan.def \
	  --record $(BUILD)/pnr/floorplan.json --lef $(PNR_LEFS) --revision $(REVISION) \
	  > $(BUILD)/pnr/reports/7_final_check.rpt || { cat $(BUILD)/pnr/reports/7_final_check.rpt; exit 1; }
	@cat $(BUILD)/pnr/reports/7_final_check.rpt

# Port registers of the core_clk interfaces: distance from the pin (at most
# 10 um, the plan's few microns beside the 2.16 um from die to core edge)
# and clock arrival within 30 ps of the interface's mean, at each corner.
PORT_CORNERS := SS TT FF
port-registers: $(BUILD)/pnr/7_final.def
	@for corner in $(PORT_CORNERS); do \
	  PLATFORM_DIR=$(PLATFORM_DIR) PORT_DEF=$< PORT_SPEF=$(BUILD)/pnr/7_final.spef \
	  PORT_SDC=constraints/gifu_tlb_func.sdc PORT_CORNER=$$corner PORT_MAX_UM=10 PORT_MAX_SPREAD_PS=30 \
	  PORT_TABLE=$(BUILD)/pnr/reports/7_final_ports_$$corner.tsv \
	  openroad -no_splash -exit checks/port_registers.tcl > $(BUILD)/pnr/reports/7_final_ports_$$corner.rpt 2>&1 & \
	done; failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	for corner in $(PORT_CORNERS); do \
	  grep -E "^(FAIL|Port registers|interface|link|request|translation|[0-9]+ failures)" \
	    $(BUILD)/pnr/reports/7_final_ports_$$corner.rpt | head -20 || true; \
	  grep -q "^0 failures" $(BUILD)/pnr/reports/7_final_ports_$$corner.rpt || failed=1; \
	done; exit $$failed

# ---------------------------------------------------------------- reset timing
# Each domain's reset leaves its synchronizer's pipe flop as a timed path;
# the script fails if a pipe drives no timed flop or misses.
.PHONY: reset-paths
reset-paths: $(BUILD)/pnr/4_place.def
	PLATFORM_DIR=$(PLATFORM_DIR) RESET_DEF=$< RESET_SDC=constraints/gifu_tlb_func.sdc \
	  openroad -no_splash -exit checks/reset_paths.tcl > $(BUILD)/pnr/reports/4_place_reset_paths.rpt 2>&1 \
	  || { tail -6 $(BUILD)/pnr/reports/4_place_reset_paths.rpt; exit 1; }
	@tail -3 $(BUILD)/pnr/reports/4_place_reset_paths.rpt

# ---------------------------------------------------------------- CI
# The test command of the README: function, flow to placement, equivalence,
# early sign-off and the floorplan check.
.PHONY: ci ci-steps
ci:
	$(MAKE) -j 3 ci-steps

ci-steps: lint signoff-function place equivalence signoff-early check-placed scan-chains reset-paths mutant91

.PHONY: help
help:
	@echo "make ci                 the test command: what CI runs"
	@echo "make lint bench refcheck synth equivalence floorplan place check-placed"
	@echo "make signoff-function signoff-early model picture"
