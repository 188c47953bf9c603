# ----------------------------------------------------------------------------
# previous.mk  eqcheck of the base units against the previous RTL
# ----------------------------------------------------------------------------

# The base revision of this tree against the RTL of release 1.1, taken from
# the history with git archive. A file that is byte-identical there needs no
# proof. Each changed unit is synthesized alone with synth_unit.tcl and
# proved equal to its previous RTL under the condition listed below, with
# the wrappers of checks/previous where the ports differ. Must be included
# after synth.mk, whose libraries and content_stamp it uses.
PREVIOUS_COMMIT    := d37561a
PREVIOUS_DIR       := $(BUILD)/previous
PREVIOUS_THREADS   ?= 4
PREVIOUS_BUDGET    ?= 900
PREVIOUS_PERIOD_PS := 1067

# ---------------------------------------------------------------- units
# Parameters as the top sets them in base, resets, clocks and held inputs.
# A golden or candidate wrapper names the top of that side.
PREVIOUS_UNITS := gifu_ctrl gifu_pass gifu_pmt gifu_replay gifu_utlb

# Not compared: the top counts REQUESTS and REPLAYS at other points by
# design, both counters are read over APB, and ENABLE is a register there.
PREVIOUS_TOP   := gifu_tlb

PREVIOUS_PARAMETERS_gifu_ctrl := CENTRE_COPIES=7 RAS=0
PREVIOUS_RESETS_gifu_ctrl     := core_rst_n apb_rst_n
PREVIOUS_CLOCKS_gifu_ctrl     := core_clk apb_clk
PREVIOUS_CONSTANTS_gifu_ctrl  := cfg_enable=1
PREVIOUS_REMOVED_gifu_ctrl    := event_replay
PREVIOUS_CLAIM_gifu_ctrl      := equal with cfg_enable held at 1; event_replay removed

PREVIOUS_CANDIDATE_gifu_pass  := checks/previous/gifu_pass_trimmed.v
PREVIOUS_CLAIM_gifu_pass      := equal; pair_replay, status_replay and status_fill added

PREVIOUS_PARAMETERS_gifu_pmt  := RAS=0
PREVIOUS_CONSTANTS_gifu_pmt   := scan_en=0 data_fill_dropped=0
PREVIOUS_GOLDEN_gifu_pmt      := checks/previous/gifu_pmt_extended.sv
PREVIOUS_CANDIDATE_gifu_pmt   := checks/previous/gifu_pmt_named.v
PREVIOUS_CLAIM_gifu_pmt       := equal with data_fill_dropped held at 0; replay_open and fill_open unread

PREVIOUS_CANDIDATE_gifu_replay := checks/previous/gifu_replay_trimmed.v
PREVIOUS_CLAIM_gifu_replay     := equal; status_wake added

PREVIOUS_PARAMETERS_gifu_utlb        := TLB_ENTRIES=48 RAS=0
PREVIOUS_GOLDEN_gifu_utlb            := checks/previous/gifu_utlb_mapped.sv
PREVIOUS_CANDIDATE_gifu_utlb         := checks/previous/gifu_utlb_mapped_netlist.v
PREVIOUS_GOLDEN_PARAMETERS_gifu_utlb := TLB_ENTRIES=48
PREVIOUS_CLAIM_gifu_utlb             := equal wherever no demap has size 3 (size 2 given to both); data_fill_dropped is 0

# defaults of the units above
PREVIOUS_RESETS    = $(or $(PREVIOUS_RESETS_$*),reset)
PREVIOUS_CLOCKS    = $(or $(PREVIOUS_CLOCKS_$*),clk)
PREVIOUS_CONSTANTS = $(or $(PREVIOUS_CONSTANTS_$*),scan_en=0)
PREVIOUS_GOLDEN_PARAMETERS = $(if $(PREVIOUS_GOLDEN_$*),$(PREVIOUS_GOLDEN_PARAMETERS_$*),$(PREVIOUS_PARAMETERS_$*))
PREVIOUS_GOLDEN_TOP    = $(if $(PREVIOUS_GOLDEN_$*),$(basename $(notdir $(PREVIOUS_GOLDEN_$*))),$*)
PREVIOUS_CANDIDATE_TOP = $(if $(PREVIOUS_CANDIDATE_$*),$(basename $(notdir $(PREVIOUS_CANDIDATE_$*))),$*)
PREVIOUS_CANDIDATE_FILES = $(patsubst %,'in/%',$(notdir $(PREVIOUS_CANDIDATE_$*)) netlist.v)

yaml_list = $(subst $(space),$(comma)$(space),$(strip $(1)))

# ---------------------------------------------------------------- previous RTL
$(eval $(call content_stamp,previous_rtl,,git rev-parse $(PREVIOUS_COMMIT)))

$(PREVIOUS_DIR)/rtl.sha256: $(BUILD)/stamps/previous_rtl.sha
	rm -rf $(PREVIOUS_DIR)/rtl; mkdir -p $(PREVIOUS_DIR)
	git archive $(PREVIOUS_COMMIT) rtl | tar -x -C $(PREVIOUS_DIR)
	cd $(PREVIOUS_DIR) && sha256sum rtl/* > rtl.sha256

# Every file of rtl/ must be in the previous tree, and each that is neither
# a proved unit nor the top must be byte-identical to it.
.PHONY: eqcheck-previous-files
eqcheck-previous-files: $(PREVIOUS_DIR)/rtl.sha256
	@test "$(SYNTH_PARAMETERS)" = "" || { echo "eqcheck-previous compares the base revision only"; exit 1; }
	@status=0; \
	if ! diff <(cd rtl && ls) <(cd $(PREVIOUS_DIR)/rtl && ls) > /dev/null; then \
	  echo "rtl/ and the RTL of $(PREVIOUS_COMMIT) hold other files:"; \
	  diff <(cd rtl && ls) <(cd $(PREVIOUS_DIR)/rtl && ls) || true; status=1; \
	fi; \
	for file in rtl/*; do \
	  unit=$$(basename $$file .sv); \
	  if [[ " $(PREVIOUS_UNITS) " == *" $$unit "* ]]; then \
	    printf '%-10s %-26s %s\n' changed $$file "proved as a unit"; \
	  elif [ "$$unit" = "$(PREVIOUS_TOP)" ]; then \
	    printf '%-10s %-26s %s\n' changed $$file "not compared, counting points moved"; \
	  elif cmp -s $$file $(PREVIOUS_DIR)/$$file; then \
	    printf '%-10s %-26s sha256 %s\n' unchanged $$file $$(sha256sum < $$file | cut -c1-16); \
	  else \
	    printf '%-10s %-26s %s\n' DIFFERS $$file "listed as unchanged"; status=1; \
	  fi; \
	done; \
	exit $$status

# ---------------------------------------------------------------- units
$(foreach unit,$(PREVIOUS_UNITS),$(eval $(call content_stamp,previous_synth_$(unit),$(SYNTH_RTL) tools/synth_unit.tcl tools/previous.mk,gatesyn --version; echo '$(PREVIOUS_PARAMETERS_$(unit)) $(PREVIOUS_RESETS_$(unit))')))

$(foreach unit,$(PREVIOUS_UNITS),$(eval $(call content_stamp,previous_eqcheck_$(unit),$(PREVIOUS_DIR)/$(unit)/netlist.v $(PREVIOUS_DIR)/rtl.sha256 $(PREVIOUS_GOLDEN_$(unit)) $(PREVIOUS_CANDIDATE_$(unit)) tools/eqcheck_previous.yaml.in tools/previous.mk,gatesyn --version; eqcheck --version; echo '$(PREVIOUS_CONSTANTS_$(unit)) $(PREVIOUS_CLOCKS_$(unit)) $(EQCHECK_GOLDEN_X) $(PREVIOUS_BUDGET)')))

$(PREVIOUS_DIR)/%/netlist.v: $(BUILD)/stamps/previous_synth_%.sha
	@mkdir -p $(@D)
	@echo "gatesyn: $* alone, $(or $(PREVIOUS_PARAMETERS_$*),default parameters)"
	@set -eo pipefail; \
	SYNTH_LIBERTY="$(SYNTH_LIBERTY)" SYNTH_THREADS=$(PREVIOUS_THREADS) \
	UNIT_PARAMETERS="$(PREVIOUS_PARAMETERS_$*)" UNIT_RESETS="$(PREVIOUS_RESETS)" \
	UNIT_PERIOD_PS=$(PREVIOUS_PERIOD_PS) \
	  gatesyn tools/synth_unit.tcl $(@D) $* $(SYNTH_RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h '\[FLOW-040\]' $(@D)/synth.log
	@mv $(@D)/$*.v $@

# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so each job runs in the resolved folder with its inputs in in/.
$(PREVIOUS_DIR)/%/equivalent: $(BUILD)/stamps/previous_eqcheck_%.sha
	@rm -f $@ $(@D)/summary.txt
	@set -eo pipefail; \
	work=$$(realpath -m $(@D)/eqcheck); \
	previous=$$(realpath $(PREVIOUS_DIR)/rtl); \
	rm -rf $$work; mkdir -p $$work/in; \
	cp $(@D)/netlist.v $(PREVIOUS_CANDIDATE_$*) $$work/in/; \
	cp -r $(@D)/stages $$work/in/stages; \
	sed -e "s|@CANDIDATE@|$(call yaml_list,$(PREVIOUS_CANDIDATE_FILES))|" \
	    -e "s|@GOLDEN_TOP@|$(PREVIOUS_GOLDEN_TOP)|" -e "s|@CANDIDATE_TOP@|$(PREVIOUS_CANDIDATE_TOP)|" \
	    -e "s|@LIBERTY@|$(EQCHECK_LIBERTY)|" -e "s|@GOLDEN_X@|$(EQCHECK_GOLDEN_X)|" \
	    -e "s|@CLOCKS@|$(call yaml_list,$(patsubst %,'%',$(PREVIOUS_CLOCKS)))|" \
	    -e "s|@CONTROL_RULE@|$(if $(word 2,$(PREVIOUS_CLOCKS)),off,on)|" \
	    -e "s|@CONSTANTS@|$(subst =,: ,$(call yaml_list,$(PREVIOUS_CONSTANTS)))|" \
	    -e "s|@THREADS@|$(PREVIOUS_THREADS)|" -e "s|@BUDGET@|$(PREVIOUS_BUDGET)|" \
	    tools/eqcheck_previous.yaml.in > $$work/job.yaml; \
	cd $$work; \
	gatesyn ref --top $(PREVIOUS_GOLDEN_TOP) --hierarchical $(foreach lib,$(SYNTH_LIBERTY),--lib $(lib)) \
	  $(foreach setting,$(PREVIOUS_GOLDEN_PARAMETERS),-G $(setting)) \
	  $(foreach port,$(PREVIOUS_REMOVED_$*),--remove-port $(port)) \
	  -o in/ref.v --findings in/ref.findings \
	  $$previous/gifu_pkg.sv $$(ls $$previous/*.sv | grep -v _pkg.sv) $(abspath $(PREVIOUS_GOLDEN_$*)) > ref.log 2>&1 \
	  || { tail -20 ref.log; exit 1; }; \
	! grep -E '^(x|z|undriven|full_case|parallel_case|latch|stop)\b' in/ref.findings \
	  || echo "$*: the reference holds the findings above, golden_x is $(EQCHECK_GOLDEN_X)"; \
	start=$$(date +%s); status=0; \
	eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -h 'Verdict:' eqcheck.out | sed 's/^.*\[eqcheck\] //'; \
	printf '%-12s exit %s  %4s s  %s\n' $* $$status $$seconds "$(PREVIOUS_CLAIM_$*)" | tee ../summary.txt; \
	test $$status -eq 0
	@touch $@

.PHONY: eqcheck-previous $(addprefix eqcheck-previous-,$(PREVIOUS_UNITS))
$(foreach unit,$(PREVIOUS_UNITS),$(eval eqcheck-previous-$(unit): $(PREVIOUS_DIR)/$(unit)/equivalent))

eqcheck-previous: eqcheck-previous-files $(addprefix $(PREVIOUS_DIR)/,$(addsuffix /equivalent,$(PREVIOUS_UNITS)))
	@echo "eqcheck-previous: base units against $(PREVIOUS_COMMIT), each exit 0:"
	@cat $(addprefix $(PREVIOUS_DIR)/,$(addsuffix /summary.txt,$(PREVIOUS_UNITS)))

# the name the rest of the project uses for this step
.PHONY: equivalence-previous
equivalence-previous: eqcheck-previous
