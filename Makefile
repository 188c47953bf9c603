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
include tools/previous.mk
include tools/pnr.mk
include tools/scan.mk
include tools/views.mk
include flow/power.mk
include tools/sim.mk
include tb/bench.mk
include model/model.mk
include checks/mutant91/mutant91.mk
include checks/mutant94/mutant94.mk
include checks/mutant8/mutant8.mk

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
REVISIONS    := base ras

# Both revisions from a clean checkout: the layouts and their views side by
# side at four threads each, then the own checks of each and the abstracts
# check, then the command on each. The command runs one revision at a time,
# because a whole run of this size takes most of the machine's memory. The
# target fails if anything failed.
.PHONY: signoff-layouts signoff-own signoff-revision signoff-command
signoff:
	@mkdir -p build
	@status=0; pids=""; \
	for revision in $(REVISIONS); do \
	  $(MAKE) REVISION=$$revision signoff-layouts > build/signoff-layouts-$$revision.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for revision in $(REVISIONS); do \
	  tail -3 build/signoff-layouts-$$revision.log; \
	  $(MAKE) REVISION=$$revision signoff-own || status=1; \
	done; \
	$(MAKE) abstracts || status=1; \
	for revision in $(REVISIONS); do \
	  $(MAKE) REVISION=$$revision signoff-command || status=1; \
	done; \
	exit $$status

signoff-layouts: $(BUILD)/pnr/7_final.def $(BUILD)/pnr/7_final.gds
	$(MAKE) views

# The own checks of one revision's routed design
signoff-own: $(BUILD)/pnr/7_final.def $(BUILD)/pnr/7_final.gds
	@status=0; \
	$(MAKE) scan-chains scan-sim xcheck SCAN_STAGE=7_final || status=1; \
	$(MAKE) check-final port-registers || status=1; \
	exit $$status

signoff-command: $(BUILD)/pnr/7_final.def $(BUILD)/pnr/7_final.gds
	$(if $(filter ras,$(REVISION)),$(MAKE) REVISION=base signoff-layouts)
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/full

# One revision alone: its own checks and the command
signoff-revision: $(BUILD)/pnr/7_final.def $(BUILD)/pnr/7_final.gds
	@status=0; \
	$(MAKE) signoff-own || status=1; \
	$(MAKE) signoff-command || status=1; \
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

# ---------------------------------------------------------------- abstracts
# The revisions must match in outline, pins and pin lists of their timing
# models. The cases hold one reference and two faults that the check must
# find: a pin moved along its edge, and a pin left out.
ABSTRACTS_FIRST  ?= build/base/views
ABSTRACTS_SECOND ?= build/ras/views
ABSTRACT_CASES   := tests/cases/abstracts

.PHONY: abstracts abstracts-cases
abstracts:
	$(PYTHON) checks/abstracts.py $(ABSTRACTS_FIRST) $(ABSTRACTS_SECOND)

# A case passes only when the check finds a difference (exit 1, not an
# error) that names the changed pin.
abstracts-cases:
	@mkdir -p $(BUILD)
	$(PYTHON) checks/abstracts.py $(ABSTRACT_CASES)/reference $(ABSTRACT_CASES)/reference
	@for case in pin_moved:mmu_walk_valid pin_missing:xl_valid; do \
	  folder=$${case%%:*}; pin=$${case##*:}; status=0; \
	  $(PYTHON) checks/abstracts.py $(ABSTRACT_CASES)/reference $(ABSTRACT_CASES)/$$folder \
	    > $(BUILD)/abstracts_$$folder.txt || status=$$?; \
	  cat $(BUILD)/abstracts_$$folder.txt; \
	  if [ $$status -ne 1 ] || ! grep -q " $$pin[ :]" $(BUILD)/abstracts_$$folder.txt; then \
	    echo "abstracts-cases: $$folder not found (exit $$status)"; exit 1; \
	  fi; \
	  echo "abstracts-cases: $$folder found"; \
	done

# ---------------------------------------------------------------- parity paths
# Routed setup slack at SS of the ras parity logic, for the run records.
.PHONY: parity-paths
parity-paths: $(BUILD)/pnr/7_final.def
	PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(BUILD)/pnr/scratch SDC_FILE=constraints/gifu_tlb_func.sdc \
	  PARITY_ODB=$(BUILD)/pnr/7_final.odb PARITY_SPEF=$(BUILD)/pnr/7_final.spef \
	  $(PNR) -threads 4 -no_splash -exit flow/parity_paths.tcl > $(BUILD)/pnr/reports/7_final_parity_paths.log 2>&1
	grep -A9 "^setup slack" $(BUILD)/pnr/reports/7_final_parity_paths.log | tee $(BUILD)/pnr/reports/7_final_parity_paths.rpt

# ---------------------------------------------------------------- reset timing
# Each domain's reset leaves its synchronizer's pipe flop as a timed path;
# the script fails if a pipe drives no timed flop or misses.
.PHONY: reset-paths
reset-paths: $(BUILD)/pnr/4_place.def
	PLATFORM_DIR=$(PLATFORM_DIR) RESET_DEF=$< RESET_SDC=constraints/gifu_tlb_func.sdc \
	  openroad -no_splash -exit checks/reset_paths.tcl > $(BUILD)/pnr/reports/4_place_reset_paths.rpt 2>&1 \
	  || { tail -6 $(BUILD)/pnr/reports/4_place_reset_paths.rpt; exit 1; }
	@tail -3 $(BUILD)/pnr/reports/4_place_reset_paths.rpt

# ---------------------------------------------------------------- upsets
# Single-bit upsets of micro-TLB VALID and of PMT state, deposited into the
# RTL by hierarchical reference. Both revisions are built from the one tree
# whatever REVISION says. The ras build must pass, and base, which has no
# parity, must fail case 1.
#
# The three upsets builds use Debian's Verilator 5.032, not the 5.046 that
# PATH gives. The test calls tasks of the generate block g_upset, which both
# branches of a generate if declare. 5.046 reads freed memory while it
# elaborates the test (valgrind: invalid reads in a lint run of ras), and
# its internal error names that task call; that the freed node is the task
# of the branch that elaboration deletes is inferred, not traced in its
# source. Whether that read stops the build with "Class method has no
# class above it" depends on the heap, so on the path and environment: it
# stopped the ras build of CI on a clean checkout, and the base build in a
# clone at the same path here, while runs in other folders passed. 5.032
# makes no invalid read of either revision under valgrind. The testbench of
# make bench, linted in 5.046 under valgrind for each revision, makes none.
UPSETS_DIR     := $(BUILD)/upsets
UPSETS_VERILATOR := /usr/bin/verilator
UPSETS_SOURCES := $(RTL_FILES) $(wildcard tb/macros/*.sv tb/cells/*.sv) tests/upsets/gifu_upsets_tb.sv

$(UPSETS_DIR)/ras/Vgifu_upsets_tb $(UPSETS_DIR)/base/Vgifu_upsets_tb: $(UPSETS_DIR)/%/Vgifu_upsets_tb: $(UPSETS_SOURCES)
	mkdir -p $(UPSETS_DIR)/$*
	$(UPSETS_VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style +define+GIFU_RAS=$(if $(filter ras,$*),1,0) \
	  --timescale 1ns/1ps -j $(THREADS) --top-module gifu_upsets_tb \
	  $(UPSETS_SOURCES) -Mdir $(UPSETS_DIR)/$* -o Vgifu_upsets_tb > $(UPSETS_DIR)/$*/build.log 2>&1 \
	  || { tail -20 $(UPSETS_DIR)/$*/build.log; exit 1; }

.PHONY: upsets upsets-base-fails
upsets: $(UPSETS_DIR)/ras/Vgifu_upsets_tb
	@status=0; $< > $(UPSETS_DIR)/ras.log 2>&1 || status=$$?; \
	grep -v '^- ' $(UPSETS_DIR)/ras.log; \
	[ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(UPSETS_DIR)/ras.log | tail -n 1)" = "UPSETS PASS" ]

# The base run may also stop early on an assertion of the RTL, since the
# upsets break the state that the assertions rely on.
upsets-base-fails: $(UPSETS_DIR)/base/Vgifu_upsets_tb
	@status=0; $< > $(UPSETS_DIR)/base.log 2>&1 || status=$$?; \
	grep -v '^- ' $(UPSETS_DIR)/base.log; \
	if [ $$status -ne 0 ] && grep -q '^case 1 .* FAIL$$' $(UPSETS_DIR)/base.log; then \
	  echo "upsets-base-fails: base failed case 1 as expected (exit $$status)"; \
	else \
	  echo "upsets-base-fails: base was expected to fail case 1 (exit $$status)"; exit 1; \
	fi

# Case 3g must fail on a copy of the RTL in which a state parity error does
# not poison a SENT entry, the fault that the case is written against.
UPSETS_FAULT       := tests/upsets/sent_state_error_unpoisoned.patch
UPSETS_FAULT_DIR   := $(UPSETS_DIR)/fault

$(UPSETS_FAULT_DIR)/Vgifu_upsets_tb: $(UPSETS_SOURCES) $(UPSETS_FAULT)
	rm -rf $(UPSETS_FAULT_DIR) && mkdir -p $(UPSETS_FAULT_DIR)/src
	cp -r rtl tb tests $(UPSETS_FAULT_DIR)/src/
	patch -d $(UPSETS_FAULT_DIR)/src -p1 --no-backup-if-mismatch < $(UPSETS_FAULT)
	cd $(UPSETS_FAULT_DIR)/src && $(UPSETS_VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  +define+GIFU_RAS=1 --timescale 1ns/1ps -j $(THREADS) --top-module gifu_upsets_tb \
	  $(UPSETS_SOURCES) -Mdir ../obj -o ../Vgifu_upsets_tb > ../build.log 2>&1 \
	  || { tail -20 ../build.log; exit 1; }

.PHONY: upsets-fault
upsets-fault: $(UPSETS_FAULT_DIR)/Vgifu_upsets_tb
	@status=0; $< > $(UPSETS_FAULT_DIR)/run.log 2>&1 || status=$$?; \
	grep -v '^- ' $(UPSETS_FAULT_DIR)/run.log; \
	if [ $$status -ne 0 ] && grep -q '^case 3g .* FAIL$$' $(UPSETS_FAULT_DIR)/run.log; then \
	  echo "upsets-fault: case 3g failed on the planted fault as expected (exit $$status)"; \
	else \
	  echo "upsets-fault: case 3g was expected to fail on the planted fault (exit $$status)"; exit 1; \
	fi

# ---------------------------------------------------------------- CI
# The test command of the README. The flow of each revision (synthesis,
# placement, equivalence, the early sign-off, the floorplan, scan and reset
# checks) runs in the background while the function checks of the command
# run in the foreground, one revision after the other, since two function
# runs side by side were seen to fail on their own build files under load.
# Then, once, the proofs of mutants 8, 91 and 94, the abstracts check on its
# bad inputs, the upsets test of ras in both simulators, and the upsets test
# of base and of ras with a planted fault, both of which must fail.
.PHONY: ci ci-flow
ci:
	@mkdir -p build
	@status=0; pids=""; \
	for revision in $(REVISIONS); do \
	  $(MAKE) REVISION=$$revision ci-flow > build/ci-flow-$$revision.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for revision in $(REVISIONS); do \
	  $(MAKE) REVISION=$$revision signoff-function || status=1; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for revision in $(REVISIONS); do \
	  echo "==== flow of $$revision"; tail -30 build/ci-flow-$$revision.log; \
	done; \
	$(MAKE) -j 3 mutant8 mutant91 mutant94 abstracts-cases upsets upsets-sim4 upsets-base-fails upsets-fault || status=1; \
	echo "ci: $$( [ $$status = 0 ] && echo passed || echo FAILED )"; \
	exit $$status

ci-flow:
	$(MAKE) place
	$(MAKE) -j 3 lint equivalence signoff-early check-placed scan-chains reset-paths

.PHONY: help
help:
	@echo "make ci                 the test command: what CI runs"
	@echo "make lint bench refcheck synth equivalence floorplan place check-placed"
	@echo "make signoff-function signoff-early model picture"
	@echo "make views model-ports  hand-off views of REVISION, SS model against flat timing"
	@echo "make abstracts abstracts-cases"
	@echo "make upsets upsets-base-fails  deposited upsets: ras must pass, base must fail"
	@echo "make final gds check-final port-registers parity-paths equivalence-previous"
	@echo "make signoff            both revisions from a clean checkout, then the command on each"
	@echo "make signoff-revision   one revision's own checks and whole sign-off run"
	@echo "every target takes REVISION=base (default) or REVISION=ras"
