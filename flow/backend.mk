# Layout of bayamo_rs from the placed database to GDS

export FAST_LIB_FILES := $(subst _SS_,_FF_,$(LIB_FILES))
export SHIFT_SDC_FILE ?= constraints/shift.sdc
export FINISH_FROM ?= 4_route
export REPORT_STAGE ?= 4_route
KLAYOUT ?= klayout
GDS_FILES := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds

# A stage reruns when the content of its inputs changes, not their dates.
# Its stamp holds their checksums and the settings it reads, and is written
# only when these differ from the last run's.
# $(call content_stamp,STAMP,FILES,SETTINGS)
define content_stamp
@mkdir -p $(@D)
@{ md5sum $(2); echo '$(3)' | md5sum; } > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# A stage that fails loses its database, so that it runs again.
# $(call layout_stage,SCRIPT,LOG)
define layout_stage
$(if $(PNR),,$(error PNR, the layout runner, is not set))
$(PNR) $(1) > $(2) 2>&1 || { rm -f $@; tail -30 $(2); false; }
endef

STAGE_SETTINGS = $(LIB_FILES) $(FAST_LIB_FILES) $(DONT_USE_CELLS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)

.PHONY: cts route finish eco gds layout-report FORCE

# Clock trees
$(PNR_DIR)/3_cts.inputs: FORCE | $(PNR_DIR)/2_place.odb
	$(call content_stamp,$@,flow/cts.tcl $(PNR_DIR)/2_place.odb $(SDC_FILE) $(SHIFT_SDC_FILE),$(STAGE_SETTINGS))

$(PNR_DIR)/3_cts.odb: $(PNR_DIR)/3_cts.inputs
	$(call layout_stage,flow/cts.tcl,$(PNR_DIR)/3_cts.log)

cts: $(PNR_DIR)/3_cts.odb

# Routing
$(PNR_DIR)/4_route.inputs: FORCE | $(PNR_DIR)/3_cts.odb
	$(call content_stamp,$@,flow/route.tcl flow/electrical.tcl $(PNR_DIR)/3_cts.odb $(SDC_FILE) $(SHIFT_SDC_FILE),$(STAGE_SETTINGS))

$(PNR_DIR)/4_route.odb: $(PNR_DIR)/4_route.inputs
	$(call layout_stage,flow/route.tcl,$(PNR_DIR)/4_route.log)

route: $(PNR_DIR)/4_route.odb

# Fill and final views, from the routed database or the ECO's
$(PNR_DIR)/final.inputs: FORCE | $(PNR_DIR)/$(FINISH_FROM).odb
	$(call content_stamp,$@,flow/finish.tcl $(PNR_DIR)/$(FINISH_FROM).odb,$(FINISH_FROM) $(LIB_FILES) $(TAP_CELL_NAME))

$(PNR_DIR)/final.odb: $(PNR_DIR)/final.inputs
	$(call layout_stage,flow/finish.tcl,$(PNR_DIR)/final.log)

finish: $(PNR_DIR)/final.odb

# ECO on the routed database, then the final views again from it. A later
# plain finish takes the final views back to the routed database.
$(PNR_DIR)/5_eco.inputs: FORCE | $(PNR_DIR)/4_route.odb
	$(call content_stamp,$@,flow/eco.tcl flow/electrical.tcl $(PNR_DIR)/4_route.odb $(PNR_DIR)/4_route.spef $(SDC_FILE) $(SHIFT_SDC_FILE),$(STAGE_SETTINGS))

$(PNR_DIR)/5_eco.odb: $(PNR_DIR)/5_eco.inputs
	$(call layout_stage,flow/eco.tcl,$(PNR_DIR)/5_eco.log)

eco: $(PNR_DIR)/5_eco.odb
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) finish gds FINISH_FROM=5_eco

# GDS and picture
# The platform's KLayout technology names its LEF files relative to the
# DEF's folder. A copy in the results folder names them in full instead,
# since otherwise the vias go missing from the GDS with only a warning. The
# memories have no layout, so their cells stay empty.
$(PNR_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt flow/backend.mk
	sed 's#<lef-files>.*</lef-files>#$(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),<lef-files>$(lef)</lef-files>)#' $< > $@

$(PNR_DIR)/final.gds.inputs: FORCE | $(PNR_DIR)/final.odb $(PNR_DIR)/klayout.lyt
	$(call content_stamp,$@,$(PNR_DIR)/final.def $(PNR_DIR)/klayout.lyt $(GDS_FILES),)

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.gds.inputs
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(PNR_DIR)/final.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(PNR_DIR)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(PNR_DIR)/final_gds.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/final_gds.log; false; }

$(PNR_DIR)/final.png: $(PNR_DIR)/final.gds.inputs
	LAYOUT_DEF=$(PNR_DIR)/final.def LAYOUT_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -threads $(NUM_CORES) -exit scripts/layout_picture.tcl > $(PNR_DIR)/final_png.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/final_png.log; false; }

gds: $(PNR_DIR)/final.gds $(PNR_DIR)/final.png

# Figures of the routed design, or of the ECO's with REPORT_STAGE=5_eco
layout-report: $(PNR_DIR)/$(REPORT_STAGE).odb
	$(call layout_stage,flow/report.tcl,$(PNR_DIR)/$(REPORT_STAGE).report)
	grep '^figure' $(PNR_DIR)/$(REPORT_STAGE).report
