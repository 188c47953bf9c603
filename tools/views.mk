# ----------------------------------------------------------------------------
# views.mk  Hand-off views of the final layout with laypnr
# ----------------------------------------------------------------------------
# Included by the top Makefile after pnr.mk, whose tool, kit and final layout
# it reuses. The views land in build/REVISION/views, and the logs, run times,
# reports and intermediate files of their sessions in views/run.

$(if $(value PNR_DIR),,$(error views.mk needs pnr.mk first))

VIEWS_DIR     := $(BUILD)/views
VIEWS_RUN     := $(VIEWS_DIR)/run
VIEWS_FINAL   := $(PNR_DIR)/7_final
VIEWS_CORNERS := ss tt ff
VIEWS_MODES   := func shift
VIEWS_JOBS    ?= 4
SIGNOFF_SDC   ?= /opt/signoff/sdc.tcl

VIEWS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/gifu_tlb_$(corner).lib) \
         $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/gifu_tlb_$(mode).sdc) \
         $(VIEWS_DIR)/gifu_tlb.lef $(VIEWS_DIR)/gifu_tlb.gds $(VIEWS_DIR)/gifu_tlb.v \
         $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/gifu_tlb_$(corner).spef)

# The sessions are independent, so `make views` alone runs up to VIEWS_JOBS
# of them at once, each on one thread. The timing models take longest and
# come first.
ifeq ($(MAKECMDGOALS),views)
MAKEFLAGS += -j$(VIEWS_JOBS)
endif

# ---------------------------------------------------------------- stamps
# Each view hangs on a content stamp of its inputs and of the laypnr
# version, as the layout stages do. The large layout files are hashed once
# a run, into stamps of their own that the views' stamps take in.
STAMPS := $(BUILD)/stamps

$(eval $(call content_stamp,views_database,$(VIEWS_FINAL).odb,true))
$(eval $(call content_stamp,views_parasitics,$(VIEWS_FINAL).spef,true))
$(eval $(call content_stamp,views_def,$(VIEWS_FINAL).def,true))
$(eval $(call content_stamp,views_gds,$(VIEWS_FINAL).gds,true))
$(eval $(call content_stamp,views_netlist,$(VIEWS_FINAL).v,true))

VIEWS_TIMING_INPUTS := $(STAMPS)/views_database.sha $(STAMPS)/views_parasitics.sha flow/views.tcl $(SIGNOFF_SDC)

$(eval $(call content_stamp,views_abstract,$(STAMPS)/views_database.sha flow/views.tcl,$(PNR) -version))
$(foreach corner,$(VIEWS_CORNERS), \
  $(eval $(call content_stamp,views_model_$(corner),$(VIEWS_TIMING_INPUTS) constraints/gifu_tlb_func.sdc,$(PNR) -version)))
$(foreach mode,$(VIEWS_MODES), \
  $(eval $(call content_stamp,views_sdc_$(mode),$(VIEWS_TIMING_INPUTS) constraints/gifu_tlb_$(mode).sdc,$(PNR) -version)))
$(eval $(call content_stamp,views_pins,$(VIEWS_DIR)/gifu_tlb.lef $(STAMPS)/views_def.sha checks/lef_def_pins.py checks/abstracts.py,true))

# ---------------------------------------------------------------- sessions
# $(call views_run,NAME,ENVIRONMENT) runs one session of views.tcl into
# $@ with its log and run time. The view is written under another name and
# moved into place only when the session ends well.
define views_run
	@mkdir -p $(VIEWS_RUN)
	@echo "views: $(1)"
	@rm -f $@
	@/usr/bin/time -f "$(1) %e s, %M kB" -o $(VIEWS_RUN)/$(1).time \
	  env PLATFORM_DIR=$(PLATFORM_DIR) VIEW_DATABASE=$(VIEWS_FINAL).odb VIEW_OUT=$@.part $(2) \
	  $(PNR) -threads 1 -no_splash -exit flow/views.tcl > $(VIEWS_RUN)/$(1).log 2>&1 \
	  || { tail -20 $(VIEWS_RUN)/$(1).log; exit 1; }
	@test -s $@.part
	@mv $@.part $@
	@cat $(VIEWS_RUN)/$(1).time
endef

# ---------------------------------------------------------------- abstract
$(VIEWS_DIR)/gifu_tlb.lef: $(STAMPS)/views_abstract.sha
	$(call views_run,abstract,VIEW_KIND=abstract)

# ---------------------------------------------------------------- timing models
# A model counts the clock port's driving cell into every arc, so its
# session reads the functional constraints without set_driving_cell.
$(VIEWS_DIR)/gifu_tlb_%.lib: $(STAMPS)/views_model_%.sha
	@mkdir -p $(VIEWS_RUN)
	@sed '/^set_driving_cell/d' constraints/gifu_tlb_func.sdc > $(VIEWS_RUN)/model_$*.sdc
	@! grep -q set_driving_cell $(VIEWS_RUN)/model_$*.sdc
	$(call views_run,model_$*,VIEW_KIND=model VIEW_CORNERS=$* VIEW_SPEF=$(VIEWS_FINAL).spef \
	  VIEW_SDC=$(VIEWS_RUN)/model_$*.sdc)

# ---------------------------------------------------------------- mode constraints
$(VIEWS_DIR)/gifu_tlb_%.sdc: $(STAMPS)/views_sdc_%.sha
	$(call views_run,sdc_$*,VIEW_KIND=sdc VIEW_CORNERS="$(VIEWS_CORNERS)" \
	  VIEW_SPEF=$(VIEWS_FINAL).spef VIEW_SDC=constraints/gifu_tlb_$*.sdc)

# ---------------------------------------------------------------- copies
# The kit has one set of extraction rules, so every corner gets the
# parasitics of the final stage.
$(VIEWS_DIR)/gifu_tlb.gds: $(STAMPS)/views_gds.sha
	@mkdir -p $(@D)
	cp $(VIEWS_FINAL).gds $@

$(VIEWS_DIR)/gifu_tlb.v: $(STAMPS)/views_netlist.sha
	@mkdir -p $(@D)
	cp $(VIEWS_FINAL).v $@

$(VIEWS_DIR)/gifu_tlb_%.spef: $(STAMPS)/views_parasitics.sha
	@mkdir -p $(@D)
	cp $(VIEWS_FINAL).spef $@

# ---------------------------------------------------------------- pin check
$(VIEWS_RUN)/lef_def_pins.rpt: $(STAMPS)/views_pins.sha
	@mkdir -p $(@D)
	@$(PYTHON) checks/lef_def_pins.py --lef $(VIEWS_DIR)/gifu_tlb.lef --def $(VIEWS_FINAL).def \
	  > $@.part || { cat $@.part; rm -f $@.part; exit 1; }
	@mv $@.part $@
	@cat $@

# ---------------------------------------------------------------- model against flat
# The SS model and the flat layout are timed side by side, one session each,
# on a few ports of every interface. The table goes to the integration notes.
PORTS_DIR := $(VIEWS_RUN)/ports

$(eval $(call content_stamp,views_ports,$(VIEWS_DIR)/gifu_tlb_ss.lib $(STAMPS)/views_database.sha \
  $(STAMPS)/views_parasitics.sha constraints/gifu_tlb_func.sdc $(SIGNOFF_SDC) \
  checks/model_ports.tcl checks/model_ports.py checks/abstracts.py,$(PNR) -version))

$(VIEWS_RUN)/model_ports.txt: $(STAMPS)/views_ports.sha
	@mkdir -p $(PORTS_DIR)
	$(PYTHON) checks/model_ports.py wrapper --lib $(VIEWS_DIR)/gifu_tlb_ss.lib --out $(PORTS_DIR)/wrapper.v
	@for kind in model flat; do \
	  /usr/bin/time -f "ports_$$kind %e s, %M kB" -o $(PORTS_DIR)/$$kind.time \
	    env PLATFORM_DIR=$(PLATFORM_DIR) PORTS_KIND=$$kind PORTS_SDC=constraints/gifu_tlb_func.sdc \
	    PORTS_MODEL=$(VIEWS_DIR)/gifu_tlb_ss.lib PORTS_WRAPPER=$(PORTS_DIR)/wrapper.v \
	    PORTS_DATABASE=$(VIEWS_FINAL).odb PORTS_SPEF=$(VIEWS_FINAL).spef PORTS_OUT=$(PORTS_DIR)/$$kind.tsv \
	    $(PNR) -threads 1 -no_splash -exit checks/model_ports.tcl > $(PORTS_DIR)/$$kind.log 2>&1 & \
	done; failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	cat $(PORTS_DIR)/model.time $(PORTS_DIR)/flat.time; \
	if [ $$failed -ne 0 ]; then tail -5 $(PORTS_DIR)/model.log $(PORTS_DIR)/flat.log; exit 1; fi
	$(PYTHON) checks/model_ports.py compare --model $(PORTS_DIR)/model.tsv --flat $(PORTS_DIR)/flat.tsv > $@.part
	@mv $@.part $@

# ---------------------------------------------------------------- targets
.PHONY: views model-ports
views: $(VIEWS) $(VIEWS_RUN)/lef_def_pins.rpt
	@ls -l $(VIEWS)

model-ports: $(VIEWS_RUN)/model_ports.txt
	@cat $<
