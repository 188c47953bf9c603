# ----------------------------------------------------------------------------
# synth.mk  Synthesis with gatesyn and equivalence with eqcheck
# ----------------------------------------------------------------------------

BUILD ?= build/base

comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------- content stamps
# $(eval $(call content_stamp,NAME,FILES,COMMAND)) gives $(BUILD)/stamps/NAME.sha,
# rewritten only when the names or contents of FILES, or what COMMAND prints
# (settings, tool versions), change. A stage that depends on the stamp is
# redone on content, never on file dates.
define content_stamp
$(BUILD)/stamps/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) /dev/null; $(3); } | sha256sum > $$@.new
	@cmp -s $$@.new $$@ && rm -f $$@.new || mv $$@.new $$@
endef

# ---------------------------------------------------------------- kit
FLOW_HOME      ?= /opt/orfs/flow
ASAP7_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIB      := $(ASAP7_PLATFORM)/lib/NLDM
ASAP7_LEF      := $(ASAP7_PLATFORM)/lef

# Slow corner, LVT first (it sets the units), SLVT allowed, macros last
SYNTH_LIBERTY := \
  $(foreach vt,LVT SLVT, \
    $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(ASAP7_LIB)/fakeregfile_64x64.lib \
  $(ASAP7_LIB)/fakeram7_64x21.lib

SYNTH_LEF := \
  $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
  $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(ASAP7_LEF)/fakeregfile_64x64.lef \
  $(ASAP7_LEF)/fakeram7_64x21.lef

# ---------------------------------------------------------------- synthesis
SYNTH_DIR        := $(BUILD)/synth
SYNTH_SDC        := constraints/gifu_tlb_func.sdc
SYNTH_RTL_ALL    := $(if $(RTL_FILES),$(RTL_FILES),$(sort $(wildcard rtl/*.sv)))
SYNTH_RTL        := $(filter %_pkg.sv,$(SYNTH_RTL_ALL)) $(filter-out %_pkg.sv,$(SYNTH_RTL_ALL))
SYNTH_THREADS    ?= 8
SYNTH_PARAMETERS ?=

$(eval $(call content_stamp,synth,$(SYNTH_RTL) $(SYNTH_SDC) tools/synth.tcl tools/synth.mk,gatesyn --version; echo '$(SYNTH_PARAMETERS)'))

.PHONY: synth synth-count
synth: $(SYNTH_DIR)/gifu_tlb.v

$(SYNTH_DIR)/gifu_tlb.v: $(BUILD)/stamps/synth.sha
	@mkdir -p $(@D)
	set -eo pipefail; \
	SYNTH_LIBERTY="$(SYNTH_LIBERTY)" SYNTH_LEF="$(SYNTH_LEF)" \
	SYNTH_WIRE_RC=$(ASAP7_PLATFORM)/setRC.tcl SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	  gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_RTL) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@test -s $@
	@tail -n 1 $(SYNTH_DIR)/cells_by_unit.txt

synth-count: $(SYNTH_DIR)/gifu_tlb.v
	@cat $(SYNTH_DIR)/cells_by_unit.txt

# ---------------------------------------------------------------- equivalence
# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so it runs in the resolved folder with its inputs copied to in/.
EQCHECK_DIR      := $(BUILD)/eqcheck
EQCHECK_NETLIST  ?= $(SYNTH_DIR)/gifu_tlb.v
EQCHECK_HINTS    ?= $(SYNTH_DIR)/stages
EQCHECK_THREADS  ?= 4
EQCHECK_BUDGET   ?= 3600
EQCHECK_GOLDEN_X ?= free
EQCHECK_STAMP    ?= eqcheck

EQCHECK_LIBERTY := $(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(SYNTH_LIBERTY))))

$(eval $(call content_stamp,$(EQCHECK_STAMP),$(EQCHECK_NETLIST) $(SYNTH_RTL) tools/eqcheck.yaml.in tools/synth.mk,gatesyn --version; eqcheck --version; echo '$(SYNTH_PARAMETERS) $(EQCHECK_GOLDEN_X)'))

.PHONY: eqcheck
eqcheck: $(EQCHECK_DIR)/equivalent

$(EQCHECK_DIR)/equivalent: $(BUILD)/stamps/$(EQCHECK_STAMP).sha
	@rm -f $@
	set -eo pipefail; \
	work=$$(realpath -m $(EQCHECK_DIR)); \
	rm -rf $$work/in; mkdir -p $$work/in; \
	cp $(EQCHECK_NETLIST) $$work/in/gifu_tlb.v; \
	cp -r $(EQCHECK_HINTS) $$work/in/stages; \
	sed -e "s|@LIBERTY@|$(EQCHECK_LIBERTY)|" -e "s|@GOLDEN_X@|$(EQCHECK_GOLDEN_X)|" \
	    -e "s|@THREADS@|$(EQCHECK_THREADS)|" -e "s|@BUDGET@|$(EQCHECK_BUDGET)|" \
	    tools/eqcheck.yaml.in > $$work/job.yaml; \
	cd $$work; \
	gatesyn ref --top gifu_tlb --hierarchical $(foreach lib,$(SYNTH_LIBERTY),--lib $(lib)) \
	  $(foreach setting,$(SYNTH_PARAMETERS),-G $(setting)) \
	  -o in/ref.v --findings in/ref.findings $(abspath $(SYNTH_RTL)) 2>&1 | tee ref.log; \
	! grep -E '^(x|z|undriven|full_case|parallel_case|latch|stop)\b' in/ref.findings \
	  || echo "the reference holds the findings above (in/ref.findings), golden_x is $(EQCHECK_GOLDEN_X)"; \
	eqcheck --config job.yaml 2>&1 | tee eqcheck.out
	@touch $@

# ---------------------------------------------------------------- tool presence
# CI calls this first: a missing tool stops the run before any stage.
.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@gatesyn --version | head -1
	@eqcheck --version | head -1

# the names the rest of the project uses for these steps
.PHONY: equivalence
equivalence: eqcheck
