# Layout of bayamo_rs from the netlist through placement

PNR_DIR ?= build/pnr
SYNTH_NETLIST ?= build/synth/bayamo_rs.v
PYTHON ?= python3

# Kit
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
MEMORIES := fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                 $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
export ADDITIONAL_LEFS := $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
export LIB_FILES := $(foreach vt,RVT LVT, \
                      $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                    $(foreach memory,$(MEMORIES),$(LIB_DIR)/$(memory).lib)
export SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL*

# Design
export DESIGN_NAME := bayamo_rs
export SYNTH_NETLIST
export SDC_FILE ?= constraints/func.sdc
export RESULTS_DIR := $(PNR_DIR)
# Placement and repair results depend on the thread count, so it is pinned
# for every layout stage.
export NUM_CORES := 4

# Floorplan: standard cells, the area that layout adds later, spares, taps
# and the memories fill CORE_UTILIZATION percent of a core twice as wide as
# high. Layout added 874 um2 of cells beside the spares in run r8, 7.3% of
# the synthesized 11,929 um2 (scan flops counted), and its taps took 0.56% of
# the core.
export CORE_UTILIZATION ?= 52
export CORE_ASPECT_RATIO ?= 0.5
export LAYOUT_GROWTH_PCT ?= 7.3
export TAP_SHARE_PCT ?= 0.56
# The outline band of the sign-off limits, in um2 of die
export DIE_AREA_MIN_UM2 ?= 43250
export DIE_AREA_MAX_UM2 ?= 44300
export SPARE_AREA_PCT ?= 2
export TAP_CELL_NAME := TAPCELL_ASAP7_75t_R
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7

# Test
# Reset synchronizers stay plain flops, off the chains.
export SCAN_CHAINS ?= 12
export SCAN_EXCLUDE ?= *reset_sync*
export LOCKUP_CELL := DLLx1_ASAP7_75t_R

# Placement
# Cells take about 40% of the rows beside the memories. At 0.80 they packed
# into the middle of the core, long wires ran from the tags to the tracker
# and the east part stayed empty. 0.62 routed 36 ps better than 0.80 on the
# frozen netlist and left the busiest 10 um square at 73% of its tracks
# against 87% (runs r9 to r12).
export PLACE_DENSITY ?= 0.62

# Stages in order, each reading the database of the one before
PNR_STAGES := 1_1_floorplan 1_2_pins 1_3_pdn 1_4_scan 2_place
1_1_floorplan_SCRIPT := flow/floorplan.tcl
1_2_pins_SCRIPT := flow/pins.tcl
1_3_pdn_SCRIPT := flow/pdn.tcl
1_4_scan_SCRIPT := flow/scan.tcl
2_place_SCRIPT := flow/place.tcl
2_place_EXTRA := flow/spares.tcl flow/scan_stitch.tcl flow/scan_enable.tcl flow/electrical.tcl

$(PNR_DIR)/1_1_floorplan.odb: $(SYNTH_NETLIST)
$(PNR_DIR)/1_2_pins.odb: $(PNR_DIR)/1_1_floorplan.odb
$(PNR_DIR)/1_3_pdn.odb: $(PNR_DIR)/1_2_pins.odb
$(PNR_DIR)/1_4_scan.odb: $(PNR_DIR)/1_3_pdn.odb
$(PNR_DIR)/2_place.odb: $(PNR_DIR)/1_4_scan.odb $(SDC_FILE)

$(foreach stage,$(PNR_STAGES),$(PNR_DIR)/$(stage).odb): $(PNR_DIR)/%.odb: flow/load.tcl flow/flow.mk
	@mkdir -p $(@D)
	$(if $(PNR),,$(error PNR, the layout runner, is not set))
	$(PNR) $($*_SCRIPT) > $(PNR_DIR)/$*.log 2>&1 || { tail -30 $(PNR_DIR)/$*.log; false; }

$(foreach stage,$(PNR_STAGES),$(eval $(PNR_DIR)/$(stage).odb: $($(stage)_SCRIPT) $($(stage)_EXTRA)))

.PHONY: floorplan place check-floorplan check-floorplan-fails layout-picture

floorplan: $(PNR_DIR)/1_4_scan.odb

place: $(PNR_DIR)/2_place.odb

FLOORPLAN_DEF ?= $(PNR_DIR)/1_4_scan.def
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --floorplan-def $(FLOORPLAN_DEF) \
  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --utilization $(CORE_UTILIZATION) \
  --aspect $(CORE_ASPECT_RATIO) --die-band $(DIE_AREA_MIN_UM2) $(DIE_AREA_MAX_UM2) --layout-growth $(LAYOUT_GROWTH_PCT) --scan-chains $(SCAN_CHAINS) \
  --routing-layers $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)

check-floorplan: $(PNR_DIR)/2_place.odb
	$(CHECK_FLOORPLAN) --def $(PNR_DIR)/2_place.def

# The check must fail on a layout with one ring pin on the south edge, and
# on the same layout with its die 10.8 um shorter, below the outline band
check-floorplan-fails: $(PNR_DIR)/2_place.odb
	$(PYTHON) tests/cases/bad_floorplan.py $(PNR_DIR)/2_place.def $(PNR_DIR)/bad_pin.def
	! $(CHECK_FLOORPLAN) --def $(PNR_DIR)/bad_pin.def > $(PNR_DIR)/bad_pin.log
	grep "^FAIL  every ring and cluster pin on the north edge" $(PNR_DIR)/bad_pin.log
	$(PYTHON) tests/cases/small_die.py $(PNR_DIR)/2_place.def $(PNR_DIR)/small_die.def 10.8
	! $(CHECK_FLOORPLAN) --def $(PNR_DIR)/small_die.def > $(PNR_DIR)/small_die.log
	grep "^FAIL  die .* um2 ($(DIE_AREA_MIN_UM2) to $(DIE_AREA_MAX_UM2))" $(PNR_DIR)/small_die.log

# The picture in doc/ is committed; this makes it again from the final
# layout, the ECO stage's
layout-picture: FINISH_FROM = 5_eco
layout-picture: $(PNR_DIR)/final.png
	magick $(PNR_DIR)/final.png -resize 900x -colors 64 doc/layout.png
