# ----------------------------------------------------------------------------
# mutant91.mk  Equivalence proof of the MMU link's resp_take mutant
# ----------------------------------------------------------------------------
# The mutant survives the testbench because its only difference, response
# words written during reset, is never dispatched. The miter proves that
# outputs agree, and the head fields whenever head_valid is high. It was
# seen to fail on three edits that do change behaviour (MUTANT91_EDIT):
# resp_take also masked by resp_fault, resp_take tied low, and the write
# pointer stepping by three.

MUTANT91_DIR  := $(BUILD)/mutant91
MUTANT91_EDIT ?= s/assign resp_take = resp_valid & ~reset;/assign resp_take = resp_valid;/

.PHONY: mutant91
mutant91:
	mkdir -p $(MUTANT91_DIR)
	sed -e 's/^module gifu_mmu_link$$/module gifu_mmu_link_mutant/' -e '$(MUTANT91_EDIT)' \
	  rtl/gifu_mmu_link.sv > $(MUTANT91_DIR)/gifu_mmu_link_mutant.sv
	grep -q '^module gifu_mmu_link_mutant$$' $(MUTANT91_DIR)/gifu_mmu_link_mutant.sv
	! cmp -s <(sed 's/^module gifu_mmu_link$$/module gifu_mmu_link_mutant/' rtl/gifu_mmu_link.sv) \
	  $(MUTANT91_DIR)/gifu_mmu_link_mutant.sv
	sed 's|build/mutant91/|$(MUTANT91_DIR)/|' checks/mutant91/mutant91.sby > $(MUTANT91_DIR)/mutant91.sby
	sby -f -d $(MUTANT91_DIR)/proof $(MUTANT91_DIR)/mutant91.sby
	grep -q '^PASS' $(MUTANT91_DIR)/proof/status
