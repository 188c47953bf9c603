# ----------------------------------------------------------------------------
# mutant94.mk  Proof that the PMT's stale-bit mutant changes nothing
# ----------------------------------------------------------------------------
# Mutant 94 no longer holds entry 7's stale bit when a walk leaves for that
# entry. It differs from the RTL only if a walk leaves for an entry that is
# not WAIT, so the miter keeps the mutant's copy of the bit beside the
# design's and proves by induction, with the walk queue's invariants, that
# they never differ. It was seen to fail on an edit that does change
# behaviour (MUTANT94_EDIT): a mutant copy that is never marked stale.

MUTANT94_DIR    := $(BUILD)/mutant94
MUTANT94_EDIT   ?=
MUTANT94_FRAMES ?= 2
MUTANT94_FILES  := rtl/gifu_pkg.sv rtl/gifu_find_first.sv rtl/gifu_clock_gate.sv rtl/gifu_pmt.sv \
                   tb/cells/ICGx1_ASAP7_75t_L.sv

.PHONY: mutant94
mutant94:
	rm -rf $(MUTANT94_DIR)
	mkdir -p $(MUTANT94_DIR)
	cp $(MUTANT94_FILES) $(MUTANT94_DIR)/
	sed -e '$(MUTANT94_EDIT)' checks/mutant94/mutant94_miter.sv > $(MUTANT94_DIR)/mutant94_miter.sv
	cd $(MUTANT94_DIR) && yosys -q -l model.log $(abspath checks/mutant94/mutant94.ys)
	cd $(MUTANT94_DIR) && yosys-abc -c "read mutant94.aig; fold; orpos; bmc3 -F $(MUTANT94_FRAMES); \
	  ind -F $(MUTANT94_FRAMES)" 2>&1 | tee proof.log
	grep -q '^No output asserted in $(MUTANT94_FRAMES) frames' $(MUTANT94_DIR)/proof.log
	grep -q '^Networks are equivalent' $(MUTANT94_DIR)/proof.log
