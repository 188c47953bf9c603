# ----------------------------------------------------------------------------
# bench.mk  Testbench build, runs and reference-model check
# ----------------------------------------------------------------------------

BENCH_F      ?= tb/bench.f
BENCH_DIR    ?= $(BUILD)/bench
BENCH_OBJ    := $(BENCH_DIR)/obj
BENCH_BIN    := $(BENCH_OBJ)/Vgifu_tlb_tb
BENCH_JOBS   ?= 4
PERIOD_NS    ?= 1.0667
PYTHON       ?= python3

# one entry per run, named as sign-off names them (plusargs, comma separated)
BENCH_RUNS   := test=workload test=pick test=pmt test=demap test=reset test=hazards \
                test=registers test=random,seed=1 test=random,seed=2 test=ras

# log files are named without '=' and ',' (test=random,seed=1 gives
# test-random_seed-1), since make reads '=' on its command line as a variable
comma        := ,
run_file      = $(subst =,-,$(subst $(comma),_,$(1)))
file_args     = $(addprefix +,$(subst -,=,$(subst _, ,$(1))))
plusargs      = $(addprefix +,$(subst $(comma), ,$(1)))
BENCH_LOGS   := $(addprefix $(BENCH_DIR)/,$(addsuffix .log,$(call run_file,$(BENCH_RUNS))))

# ============================================================================
# Build
# ============================================================================
BENCH_TB      := $(shell sed -e 's/\#.*//' $(BENCH_F) 2>/dev/null)
BENCH_SOURCES := $(RTL_FILES) $(wildcard tb/macros/*.sv tb/cells/*.sv) $(BENCH_TB)

$(BENCH_BIN): $(BENCH_F) $(BENCH_SOURCES)
	mkdir -p $(BENCH_OBJ)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style $(RTL_DEFINES) \
	  --timescale 1ns/1ps -j $(BENCH_JOBS) --top-module gifu_tlb_tb \
	  $(BENCH_SOURCES) -Mdir $(BENCH_OBJ) -o Vgifu_tlb_tb

.PHONY: bench-build bench bench-clean refcheck refselftest
bench-build: $(BENCH_BIN)

# ============================================================================
# Runs
# ============================================================================
# A run passes when its last line is BENCH PASS. Lines starting with "- "
# are the simulator's own report after $finish and are skipped.
$(BENCH_DIR)/%.log: $(BENCH_BIN)
	@start=$$(date +%s.%N); \
	$(BENCH_BIN) $(call file_args,$*) +period_ns=$(PERIOD_NS) > $@ 2>&1; \
	end=$$(date +%s.%N); \
	if [ "$$(grep -v '^- ' $@ | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $@; \
	then result=pass; else result=FAIL; fi; \
	awk -v n="$*" -v r=$$result -v s=$$start -v e=$$end 'BEGIN { printf "%-22s %-5s %6.2f s\n", n, r, e - s }' | tee $@.result

bench: $(BENCH_BIN)
	@rm -f $(BENCH_LOGS) $(addsuffix .result,$(BENCH_LOGS))
	@$(MAKE) --no-print-directory $(BENCH_LOGS)
	@! grep -l FAIL $(addsuffix .result,$(BENCH_LOGS))

# ============================================================================
# Reference model
# ============================================================================
# The run is repeated with +log and its transfer log checked by the model.
REF_RUN      ?= test=random,seed=1

REF_LOG       = $(BENCH_DIR)/ref-$(call run_file,$(REF_RUN)).log

refcheck: $(BENCH_BIN)
	$(BENCH_BIN) $(call plusargs,$(REF_RUN)) +log +period_ns=$(PERIOD_NS) > $(REF_LOG) 2>&1 || true
	$(PYTHON) model/gifu_ref.py $(REF_LOG)

refselftest:
	$(PYTHON) model/gifu_ref.py --self-test tests/cases

bench-clean:
	rm -rf $(BENCH_OBJ) $(BENCH_LOGS) $(addsuffix .result,$(BENCH_LOGS))
