# ----------------------------------------------------------------------------
# sim.mk  Four-state simulation of the testbench with Poppy
# ----------------------------------------------------------------------------

POPPY         ?= poppy
SIM4_DIR      ?= $(BUILD)/sim4
SIM4_F        ?= $(SIM4_DIR)/files.f
SIM4_THREADS  ?= 4
SIM4_PERIOD   ?= 1.0667
SIM4_RUNS     ?= test=workload test=pick test=pmt test=demap test=reset \
                 test=hazards test=registers test=random,seed=1 test=random,seed=2

# file names carry no '=' or ',' (test=random,seed=1 gives test-random_seed-1)
sim4_comma    := ,
sim4_file      = $(subst =,-,$(subst $(sim4_comma),_,$(1)))
sim4_args      = $(addprefix +,$(subst -,=,$(subst _, ,$(1))))
SIM4_LOGS     := $(addprefix $(SIM4_DIR)/,$(addsuffix .log,$(call sim4_file,$(SIM4_RUNS))))

.PHONY: sim4 sim4-clean

# The design's files from the revision's design description, the macro and
# cell models, then the testbench files of tb/bench.f.
$(SIM4_DIR)/files.f: $(DESIGN_JSON) tb/bench.f
	@mkdir -p $(SIM4_DIR)
	@printf '%s\n' $(RTL_FILES) $(wildcard tb/macros/*.sv tb/cells/*.sv) > $@
	@sed -e 's/#.*//' -e '/^ *$$/d' tb/bench.f >> $@

# Poppy compiles and runs in one step and exits 1 on $error or a failed
# assertion. Its own "poppy:" notes may follow the bench's last line.
$(SIM4_DIR)/%.log: $(SIM4_F)
	@mkdir -p $(SIM4_DIR)
	@$(POPPY) sim -f $(SIM4_F) $(RTL_DEFINES) --top gifu_tlb_tb --timescale 1ns/1ps \
	  --threads $(SIM4_THREADS) $(call sim4_args,$*) +period_ns=$(SIM4_PERIOD) > $@ 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(grep -v '^poppy:' $@ | tail -n 1)" = "BENCH PASS" ]; \
	then result=pass; else result=FAIL; fi; \
	echo "$* $$result" | tee $@.result

sim4:
	@rm -f $(SIM4_LOGS) $(addsuffix .result,$(SIM4_LOGS))
	@$(MAKE) --no-print-directory $(SIM4_LOGS)
	@! grep -l FAIL $(addsuffix .result,$(SIM4_LOGS))

sim4-clean:
	rm -rf $(SIM4_DIR)

# ---------------------------------------------------------------- upsets
# The upsets test of ras (make upsets) in poppy, whatever REVISION says. The
# deposits into flops draw poppy's warning of a second writer (row 69), which
# is what the test intends.
SIM4_UPSETS_F := $(SIM4_DIR)/upsets.f

$(SIM4_UPSETS_F): $(DESIGN_JSON) tools/sim.mk
	@mkdir -p $(SIM4_DIR)
	@printf '%s\n' $(RTL_FILES) $(wildcard tb/macros/*.sv tb/cells/*.sv) \
	  tests/upsets/gifu_upsets_tb.sv > $@

.PHONY: upsets-sim4
upsets-sim4: $(SIM4_UPSETS_F)
	@status=0; $(POPPY) sim -f $(SIM4_UPSETS_F) +define+GIFU_RAS=1 --top gifu_upsets_tb \
	  --timescale 1ns/1ps --threads $(SIM4_THREADS) > $(SIM4_DIR)/upsets.log 2>&1 || status=$$?; \
	cat $(SIM4_DIR)/upsets.log; \
	[ $$status -eq 0 ] && [ "$$(grep -v '^poppy:' $(SIM4_DIR)/upsets.log | tail -n 1)" = "UPSETS PASS" ]
