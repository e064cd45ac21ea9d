# Stepping B: metal-only change of the routed base, its views and checks

ECO_B_DIR ?= build/stepping_b/pnr
export ECO_B_DIR
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: stepping-b stepping-b-layout stepping-b-report base-layer-xor base-layer-xor-fails \
  stepping-b-status-fails

# The base's final views must be those of its own ECO, so they are made by
# that target first. Every target here reads them, and a plain finish would
# take them back to the routed database, hence FINISH_FROM.
stepping-b: eco
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) stepping-b-layout base-layer-xor

stepping-b-layout stepping-b-report base-layer-xor base-layer-xor-fails stepping-b-status-fails: FINISH_FROM = 5_eco

# Spare cells rewired on the base's final database
$(ECO_B_DIR)/final.inputs: FORCE | $(PNR_DIR)/final.odb
	$(call content_stamp,$@,flow/eco_b.tcl $(PNR_DIR)/final.odb $(SDC_FILE),$(STAGE_SETTINGS))

$(ECO_B_DIR)/final.odb: $(ECO_B_DIR)/final.inputs
	$(call layout_stage,flow/eco_b.tcl,$(ECO_B_DIR)/eco_b.log)

$(ECO_B_DIR)/final.gds.inputs: FORCE | $(ECO_B_DIR)/final.odb $(PNR_DIR)/klayout.lyt
	$(call content_stamp,$@,$(ECO_B_DIR)/final.def $(PNR_DIR)/klayout.lyt $(GDS_FILES),)

$(ECO_B_DIR)/final.gds: $(ECO_B_DIR)/final.gds.inputs
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(ECO_B_DIR)/final.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(PNR_DIR)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(ECO_B_DIR)/final_gds.log 2>&1 \
	  || { tail -20 $(ECO_B_DIR)/final_gds.log; false; }

stepping-b-layout: $(ECO_B_DIR)/final.gds

# Figures of stepping B, as layout-report gives them for the base
stepping-b-report: $(ECO_B_DIR)/final.odb
	RESULTS_DIR=$(ECO_B_DIR) REPORT_STAGE=final $(PNR) flow/report.tcl > $(ECO_B_DIR)/final.report 2>&1 \
	  || { tail -20 $(ECO_B_DIR)/final.report; false; }
	grep '^figure' $(ECO_B_DIR)/final.report

# Base layers, up to and including M1, of both revisions
BASE_LAYER_XOR := $(KLAYOUT_PYTHON) scripts/base_layer_xor.py --threads $(NUM_CORES)

$(ECO_B_DIR)/xor.rpt: $(PNR_DIR)/final.gds $(ECO_B_DIR)/final.gds scripts/base_layer_xor.py
	$(BASE_LAYER_XOR) $(PNR_DIR)/final.gds $(ECO_B_DIR)/final.gds > $(ECO_B_DIR)/xor.log \
	  || { cat $(ECO_B_DIR)/xor.log; false; }
	mv $(ECO_B_DIR)/xor.log $@
	tail -1 $@

base-layer-xor: $(ECO_B_DIR)/xor.rpt

# The XOR must fail on a copy of stepping B with one cell moved
base-layer-xor-fails: $(PNR_DIR)/final.gds $(ECO_B_DIR)/final.gds
	$(KLAYOUT_PYTHON) tests/cases/moved_cell_gds.py $(ECO_B_DIR)/final.gds $(ECO_B_DIR)/moved_cell.gds
	! $(BASE_LAYER_XOR) $(PNR_DIR)/final.gds $(ECO_B_DIR)/moved_cell.gds > $(ECO_B_DIR)/moved_cell_xor.log
	grep "^FAIL base layers" $(ECO_B_DIR)/moved_cell_xor.log

# The status read fix must stop on a base whose status product is an OR-AND
# or OR cell
stepping-b-status-fails: $(PNR_DIR)/final.odb
	rm -rf $(ECO_B_DIR)/or_and
	mkdir -p $(ECO_B_DIR)/or_and/eco
	CASE_DB=$(ECO_B_DIR)/or_and/final.odb $(PNR) tests/cases/status_mux_or_and.tcl \
	  > $(ECO_B_DIR)/or_and/case.log 2>&1 || { tail -20 $(ECO_B_DIR)/or_and/case.log; false; }
	! RESULTS_DIR=$(ECO_B_DIR)/or_and ECO_B_DIR=$(ECO_B_DIR)/or_and/eco $(PNR) flow/eco_b.tcl \
	  > $(ECO_B_DIR)/or_and/eco_b.log 2>&1
	grep "eco_b: the status tie enters [N]*O[AR].*, not an AND-OR cell" $(ECO_B_DIR)/or_and/eco_b.log

# Patched sources
# eco/*.patch is applied to a copy of the sources in STEPPING_B_DIR, whose
# sources.done marks the copy. Its design.json and synthesis serve stepping
# B's sign-off, signoff/bayamo_rs_b.toml.
STEPPING_B_DIR ?= build/stepping_b

.PHONY: stepping-b-synth

$(STEPPING_B_DIR)/design.json: design.json scripts/patched_design.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/patched_design.py design.json $(STEPPING_B_DIR) $@

$(STEPPING_B_DIR)/synth/bayamo_rs.v: $(STEPPING_B_DIR)/sources.done constraints/func.sdc $(SYNTH_SCRIPT) $(SYNTH_DIR)/parameters
	$(call synthesize,$(@D),constraints/func.sdc,$(addprefix $(STEPPING_B_DIR)/,$(SYNTH_SOURCES)))

stepping-b-synth: $(STEPPING_B_DIR)/synth/bayamo_rs.v $(STEPPING_B_DIR)/design.json

# The project's own checks on stepping B's layout, with the base's chains.
# It builds nothing, so that it can run beside a sign-off of stepping B that
# reads the same files: make stepping-b comes first.
.PHONY: own-checks-stepping-b
own-checks-stepping-b:
	$(MAKE) --no-print-directory own-checks PNR_DIR=$(ECO_B_DIR) CHECKS_DIR=build/checks_stepping_b \
	  SCAN_CHAIN_FILE=$(PNR_DIR)/2_place.chains FLOORPLAN_DEF=$(PNR_DIR)/1_4_scan.def
