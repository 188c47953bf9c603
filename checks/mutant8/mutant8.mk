# ----------------------------------------------------------------------------
# mutant8.mk  Equivalence proof of the register handshake's mutant
# ----------------------------------------------------------------------------
# Mutant 8 completes a handshake on the acknowledge alone, without the
# request. It differs from the RTL only after a requester drops an access
# phase before apb_pready, which APB3 allows only in the requester's reset,
# and the apb_clk logic enters reset before the stale answer can reach
# apb_pready. The miter takes APB3 and the power-up reset of the "Gifu-TLB
# interface" (sections 6 and 9) as its only input rules, and ABC's PDR
# proves apb_pready, apb_prdata and apb_pslverr with apb_pready, and the
# register access toward the core, equal in every cycle of both clocks. The
# cover task shows that the rules still allow answered reads and errors.
# The proof was seen to fail on edits that do change behaviour
# (MUTANT8_EDIT): a handshake completed on the request alone, and a new
# access started while the old acknowledge is still high. With the rule
# that an access phase lasts until apb_pready left out (MUTANT8_MITER_EDIT)
# the mutant itself fails, and with contradictory start rules the cover task
# fails.

MUTANT8_DIR         := $(BUILD)/mutant8
MUTANT8_EDIT        ?= s/assign handshake_complete = request & acknowledge_apb;/assign handshake_complete = acknowledge_apb;/
MUTANT8_MITER_EDIT  ?=

.PHONY: mutant8
mutant8:
	rm -rf $(MUTANT8_DIR)
	mkdir -p $(MUTANT8_DIR)
	sed -e 's/^module gifu_cdc ($$/module gifu_cdc_mutant (/' -e '$(MUTANT8_EDIT)' \
	  rtl/gifu_cdc.sv > $(MUTANT8_DIR)/gifu_cdc_mutant.sv
	grep -q '^module gifu_cdc_mutant ($$' $(MUTANT8_DIR)/gifu_cdc_mutant.sv
	! cmp -s <(sed 's/^module gifu_cdc ($$/module gifu_cdc_mutant (/' rtl/gifu_cdc.sv) \
	  $(MUTANT8_DIR)/gifu_cdc_mutant.sv
	sed -e '$(MUTANT8_MITER_EDIT)' checks/mutant8/mutant8_miter.sv > $(MUTANT8_DIR)/mutant8_miter.sv
	sed 's|build/mutant8/|$(MUTANT8_DIR)/|' checks/mutant8/mutant8.sby > $(MUTANT8_DIR)/mutant8.sby
	sby -f -d $(MUTANT8_DIR)/proof $(MUTANT8_DIR)/mutant8.sby prove
	grep -q '^PASS' $(MUTANT8_DIR)/proof/status
	sby -f -d $(MUTANT8_DIR)/cover $(MUTANT8_DIR)/mutant8.sby cover
	grep -q '^PASS' $(MUTANT8_DIR)/cover/status
