# ----------------------------------------------------------------------------
# pnr.mk  laypnr stages from floorplan to the final layout
# ----------------------------------------------------------------------------
# Included by the top Makefile after synth.mk. Each stage reads the database
# of the one before it and writes its own .odb and .def into build/pnr.

PNR          ?= laypnr
PNR_THREADS  := 4
PNR_DIR      := $(BUILD)/pnr
PNR_NETLIST  ?= $(SYNTH_DIR)/gifu_tlb.v
PNR_SDC      ?= $(SYNTH_SDC)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR_REVISION ?= $(or $(REVISION),base)

PNR_ENV := PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(PNR_DIR) \
           SYNTH_NETLIST_FILES=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) \
           POST_DETAIL_PLACE_TCL=tools/pnr_place_reports.tcl \
           FINAL_CHECKS_TCL=tools/pnr_final_checks.tcl

PNR_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
            $(PLATFORM_DIR)/lef/fakeram7_64x21.lef

# ---------------------------------------------------------------- stage inputs
PNR_INPUTS_floorplan := $(PNR_NETLIST) flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.py
PNR_INPUTS_pdn       := $(PNR_DIR)/1_floorplan.odb flow/setup.tcl flow/pdn.tcl
PNR_INPUTS_scan      := $(PNR_DIR)/2_pdn.odb flow/setup.tcl flow/scan_swap.tcl
PNR_INPUTS_place     := $(PNR_DIR)/3_scan.odb flow/setup.tcl flow/place.tcl flow/port_registers.tcl $(PNR_SDC) \
                        tools/pnr_place_reports.tcl
PNR_INPUTS_cts       := $(PNR_DIR)/4_place.odb $(PNR_DIR)/floorplan.json flow/setup.tcl flow/port_buffers.tcl flow/cts.tcl $(PNR_SDC)
PNR_INPUTS_route     := $(PNR_DIR)/5_cts.odb flow/setup.tcl flow/port_buffers.tcl flow/route.tcl $(PNR_SDC)
PNR_INPUTS_final     := $(PNR_DIR)/6_route.odb flow/setup.tcl flow/finish.tcl $(PNR_SDC) \
                        tools/pnr_final_checks.tcl

# ---------------------------------------------------------------- stamps
# Each stage hangs on a content stamp (synth.mk's content_stamp) of its
# inputs and of the laypnr version, so it reruns on new content only, and
# the stages after it follow only if its database changed.
$(if $(value content_stamp),,$(error pnr.mk needs content_stamp: include synth.mk first))
$(foreach stage,floorplan pdn scan place cts route final, \
  $(eval $(call content_stamp,pnr_$(stage),$(PNR_INPUTS_$(stage)),$(PNR) -version)))

# ---------------------------------------------------------------- stages
# $(call pnr_run,NAME,SCRIPT) runs one stage with its log and run time.
define pnr_run
	@mkdir -p $(PNR_DIR)/logs
	@echo "pnr: $(1)"
	@/usr/bin/time -f "$(1) %e s, %M kB" -o $(PNR_DIR)/logs/$(1).time \
	  env $(PNR_ENV) $(PNR) -threads $(PNR_THREADS) -no_splash -exit $(2) \
	  > $(PNR_DIR)/logs/$(1).log 2>&1 \
	  || { tail -20 $(PNR_DIR)/logs/$(1).log; exit 1; }
	@cat $(PNR_DIR)/logs/$(1).time
endef

$(PNR_DIR)/1_floorplan.odb: $(BUILD)/stamps/pnr_floorplan.sha
	$(call pnr_run,1_floorplan,flow/floorplan.tcl)

$(PNR_DIR)/2_pdn.odb: $(BUILD)/stamps/pnr_pdn.sha
	$(call pnr_run,2_pdn,flow/pdn.tcl)

$(PNR_DIR)/3_scan.odb: $(BUILD)/stamps/pnr_scan.sha
	$(call pnr_run,3_scan,flow/scan_swap.tcl)

$(PNR_DIR)/4_place.odb: $(BUILD)/stamps/pnr_place.sha
	$(call pnr_run,4_place,flow/place.tcl)

$(PNR_DIR)/5_cts.odb: $(BUILD)/stamps/pnr_cts.sha
	$(call pnr_run,5_cts,flow/cts.tcl)

$(PNR_DIR)/6_route.odb: $(BUILD)/stamps/pnr_route.sha
	$(call pnr_run,6_route,flow/route.tcl)

$(PNR_DIR)/7_final.odb: $(BUILD)/stamps/pnr_final.sha
	$(call pnr_run,7_final,flow/finish.tcl)

# ---------------------------------------------------------------- GDS
# KLayout merges the final DEF with the kit's cell layouts. The SRAM macros
# have no layout in the kit and stay empty cells.
PYTHON_EXE    ?= python3
PNR_GDS_FILES := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                 $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(PNR_DIR)/7_final.gds: $(PNR_DIR)/7_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(PNR_DIR)/7_final.def --top gifu_tlb \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PNR_LEFS) \
	  --gds $(PNR_GDS_FILES) --allow-empty 'fake.*' --out $@

# ---------------------------------------------------------------- pictures
# laypnr draws no pictures, so OpenROAD reads the placed DEF.
$(PNR_DIR)/4_place_layout.png: $(PNR_DIR)/4_place.odb flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(PNR_DIR)/4_place.def \
	  PICTURE_PREFIX=$(PNR_DIR)/4_place QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(PNR_DIR)/logs/4_place_picture.log 2>&1

$(PNR_DIR)/final_layout.png: $(PNR_DIR)/7_final.odb flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(PNR_DIR)/7_final.def \
	  PICTURE_PREFIX=$(PNR_DIR)/final QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(PNR_DIR)/logs/7_final_picture.log 2>&1

# ---------------------------------------------------------------- targets
# Each stage writes its DEF beside its database.
$(PNR_DIR)/%.def: $(PNR_DIR)/%.odb
	@test -f $@

.PHONY: pnr floorplan pdn scan-swap place cts route final gds picture final-picture check-placed

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn:       $(PNR_DIR)/2_pdn.odb
scan-swap: $(PNR_DIR)/3_scan.odb
place:     $(PNR_DIR)/4_place.odb
cts:       $(PNR_DIR)/5_cts.odb
route:     $(PNR_DIR)/6_route.odb
final:     $(PNR_DIR)/7_final.odb
gds:       $(PNR_DIR)/7_final.gds
picture:   $(PNR_DIR)/4_place_layout.png
final-picture: $(PNR_DIR)/final_layout.png

check-placed: $(PNR_DIR)/4_place.def $(PNR_DIR)/3_scan.def
	python3 checks/placed_check.py --def $(PNR_DIR)/4_place.def --start $(PNR_DIR)/3_scan.def \
	  --record $(PNR_DIR)/floorplan.json --lef $(PNR_LEFS) --revision $(PNR_REVISION)

pnr: place picture check-placed
