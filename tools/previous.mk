# ----------------------------------------------------------------------------
# previous.mk  eqcheck of the base revision against the previous release
# ----------------------------------------------------------------------------

# The whole base netlist of this tree against the RTL of release 1.3 (commit
# d46865f), taken from the history with git archive, with the job of the top
# (eqcheck.yaml.in): every output, register and macro pin, scan_en at 0.
# PREVIOUS_COMMIT=COMMIT compares with another commit. Must be included after
# synth.mk, whose libraries, netlist and content_stamp it uses.
PREVIOUS_COMMIT  ?= d46865f
PREVIOUS_DIR     := $(BUILD)/previous-$(PREVIOUS_COMMIT)
PREVIOUS_THREADS ?= 4
PREVIOUS_BUDGET  ?= 900

# ---------------------------------------------------------------- previous RTL
$(eval $(call content_stamp,previous_rtl_$(PREVIOUS_COMMIT),,git rev-parse $(PREVIOUS_COMMIT)))

$(PREVIOUS_DIR)/rtl.sha256: $(BUILD)/stamps/previous_rtl_$(PREVIOUS_COMMIT).sha
	rm -rf $(PREVIOUS_DIR)/rtl; mkdir -p $(PREVIOUS_DIR)
	git archive $(PREVIOUS_COMMIT) rtl | tar -x -C $(PREVIOUS_DIR)
	cd $(PREVIOUS_DIR) && sha256sum rtl/* > rtl.sha256

# Each file of rtl/ against the previous tree, for the record; the proof
# below covers the changed ones.
.PHONY: eqcheck-previous-files
eqcheck-previous-files: $(PREVIOUS_DIR)/rtl.sha256
	@test "$(SYNTH_PARAMETERS)" = "" || { echo "eqcheck-previous compares the base revision only"; exit 1; }
	@for file in $$(cd $(PREVIOUS_DIR) && ls rtl/*) ; do \
	  test -e $$file || printf '%-10s %s\n' removed $$file; \
	done
	@for file in rtl/*; do \
	  if [ ! -e $(PREVIOUS_DIR)/$$file ]; then \
	    printf '%-10s %s\n' added $$file; \
	  elif cmp -s $$file $(PREVIOUS_DIR)/$$file; then \
	    printf '%-10s %-26s sha256 %s\n' unchanged $$file $$(sha256sum < $$file | cut -c1-16); \
	  else \
	    printf '%-10s %s\n' changed $$file; \
	  fi; \
	done

# ---------------------------------------------------------------- proof
$(eval $(call content_stamp,previous_eqcheck_$(PREVIOUS_COMMIT),$(EQCHECK_NETLIST) $(PREVIOUS_DIR)/rtl.sha256 tools/eqcheck.yaml.in tools/previous.mk,gatesyn --version; eqcheck --version; echo '$(EQCHECK_GOLDEN_X) $(PREVIOUS_BUDGET) $(PREVIOUS_THREADS)'))

# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so the job runs in the resolved folder with its inputs in in/.
$(PREVIOUS_DIR)/equivalent: $(BUILD)/stamps/previous_eqcheck_$(PREVIOUS_COMMIT).sha
	@test "$(SYNTH_PARAMETERS)" = "" || { echo "eqcheck-previous compares the base revision only"; exit 1; }
	@rm -f $@
	@set -eo pipefail; \
	work=$$(realpath -m $(PREVIOUS_DIR)/eqcheck); \
	previous=$$(realpath $(PREVIOUS_DIR)/rtl); \
	rm -rf $$work; mkdir -p $$work/in; \
	cp $(EQCHECK_NETLIST) $$work/in/gifu_tlb.v; \
	cp -r $(EQCHECK_HINTS) $$work/in/stages; \
	sed -e "s|@LIBERTY@|$(EQCHECK_LIBERTY)|" -e "s|@GOLDEN_X@|$(EQCHECK_GOLDEN_X)|" \
	    -e "s|@THREADS@|$(PREVIOUS_THREADS)|" -e "s|@BUDGET@|$(PREVIOUS_BUDGET)|" \
	    tools/eqcheck.yaml.in > $$work/job.yaml; \
	cd $$work; \
	gatesyn ref --top gifu_tlb --hierarchical $(foreach lib,$(SYNTH_LIBERTY),--lib $(lib)) \
	  -o in/ref.v --findings in/ref.findings \
	  $$previous/gifu_pkg.sv $$(ls $$previous/*.sv | grep -v _pkg.sv) > ref.log 2>&1 \
	  || { tail -20 ref.log; exit 1; }; \
	! grep -E '^(x|z|undriven|full_case|parallel_case|latch|stop)\b' in/ref.findings \
	  || echo "the reference holds the findings above, golden_x is $(EQCHECK_GOLDEN_X)"; \
	start=$$(date +%s); status=0; \
	eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -h 'Verdict:\|^counted:' eqcheck.out | sed 's/^.*\[eqcheck\] //'; \
	printf 'base netlist against the RTL of %s: exit %s, %s s\n' $(PREVIOUS_COMMIT) $$status $$seconds \
	  | tee ../summary.txt; \
	test $$status -eq 0
	@touch $@

.PHONY: eqcheck-previous
eqcheck-previous: eqcheck-previous-files $(PREVIOUS_DIR)/equivalent
	@cat $(PREVIOUS_DIR)/summary.txt

# the name the rest of the project uses for this step
.PHONY: equivalence-previous
equivalence-previous: eqcheck-previous
