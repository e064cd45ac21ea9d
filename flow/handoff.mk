# Hand-off views of the base and of stepping B
#
# Parasitics and timing reports are those of each revision's sign-off run,
# so a whole run of signoff/bayamo_rs.toml and signoff/bayamo_rs_b.toml
# (or SIGNOFF_RUN_base and SIGNOFF_RUN_stepping_b naming other runs of them)
# must come first.

HANDOFF_DIR ?= build/handoff
SIGNOFF_RUN_base ?= build/signoff/bayamo_rs
SIGNOFF_RUN_stepping_b ?= build/signoff/bayamo_rs_b
LAYOUT_base := $(PNR_DIR)
LAYOUT_stepping_b := $(ECO_B_DIR)
HANDOFF_REVISIONS := base stepping_b

.PHONY: handoff

handoff: FINISH_FROM = 5_eco
handoff: $(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF_DIR)/$(revision)/done)

# A timing model is written from constraints without set_driving_cell.
$(HANDOFF_DIR)/model.sdc: $(SDC_FILE)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# $(call handoff_revision,REVISION)
define handoff_revision
$(HANDOFF_DIR)/$(1)/done: $(LAYOUT_$(1))/final.odb $(LAYOUT_$(1))/final.gds $(HANDOFF_DIR)/model.sdc \
  $(ECO_B_DIR)/xor.rpt flow/views.tcl $(SDC_FILE) $(SHIFT_SDC_FILE)
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cp $(LAYOUT_$(1))/final.gds $$(@D)/bayamo_rs.gds
	cp $(LAYOUT_$(1))/final.v $$(@D)/bayamo_rs.v
	cp $(SIGNOFF_RUN_$(1))/parasitics/SS.spef $$(@D)/bayamo_rs_slow.spef
	cp $(SIGNOFF_RUN_$(1))/parasitics/FF.spef $$(@D)/bayamo_rs_fast.spef
	cp -r $(SIGNOFF_RUN_$(1))/timing $$(@D)/timing
	cp $(ECO_B_DIR)/xor.rpt $$(@D)/base_layer_xor.rpt
	for corner in slow fast; do \
	  VIEW_CORNER=$$$$corner VIEW_DIR=$$(@D) VIEW_DB=$(LAYOUT_$(1))/final.odb VIEW_SDC=$(HANDOFF_DIR)/model.sdc \
	  VIEW_SPEF=$$(@D)/bayamo_rs_$$$$corner.spef $(PNR) flow/views.tcl > $$(@D)/views_$$$$corner.log 2>&1 \
	  || { tail -20 $$(@D)/views_$$$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	  sdc=$$$$( [ $$$$mode = func ] && echo $(SDC_FILE) || echo $(SHIFT_SDC_FILE) ); \
	  VIEW_MODE=$$$$mode VIEW_CORNER=slow VIEW_DIR=$$(@D) VIEW_DB=$(LAYOUT_$(1))/final.odb VIEW_SDC=$$$$sdc \
	  VIEW_SPEF=$$(@D)/bayamo_rs_slow.spef $(PNR) flow/views.tcl > $$(@D)/views_$$$$mode.log 2>&1 \
	  || { tail -20 $$(@D)/views_$$$$mode.log; exit 1; }; \
	done
	touch $$@
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision))))
