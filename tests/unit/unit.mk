# Block testbenches of the request pipeline, the snoop tags and the home tracker, built with Verilator

UNIT_DIR ?= build/unit
UNIT_JOBS ?= 2
UNIT_SEEDS ?= 1 2 3
UNIT_FAULT ?= tests/cases/unit_new_joins_reading.patch
VERILATOR ?= verilator

# The C++ is built without optimization, since each bench runs for well under
# a second
UNIT_BUILD := $(VERILATOR) --binary --timing --timescale 1ns/1ps -j $(UNIT_JOBS) \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
UNIT_TAG_RTL := rtl/bayamo_pkg.sv rtl/mem/fakeram_256x128.sv rtl/tag_ram.sv rtl/tag_update_queue.sv \
  rtl/snoop_tags.sv

.PHONY: unit unit-tags unit-pipeline unit-fails unit-mutant-92

unit: unit-tags unit-pipeline unit-window unit-tracker unit-tracker-stepping-b unit-local-table unit-home-data unit-home-data-stepping-b

unit-tags:
	@mkdir -p $(UNIT_DIR)
	$(UNIT_BUILD) --top-module tb_snoop_tags -Mdir $(UNIT_DIR)/tb_snoop_tags $(UNIT_TAG_RTL) \
	  tests/unit/tb_snoop_tags.sv > $(UNIT_DIR)/tb_snoop_tags.build.log 2>&1 \
	  || { tail -n 20 $(UNIT_DIR)/tb_snoop_tags.build.log; exit 1; }
	$(UNIT_DIR)/tb_snoop_tags/Vtb_snoop_tags > $(UNIT_DIR)/tb_snoop_tags.log 2>&1; status=$$?; \
	  grep -v '^- ' $(UNIT_DIR)/tb_snoop_tags.log | tail -n 4; \
	  test $$status -eq 0 && grep -q '^tb_snoop_tags PASS' $(UNIT_DIR)/tb_snoop_tags.log

# Every seed runs, then the snoop leg at its home that matches no tracker entry
# (seed 1), and the target fails if any of them did
unit-pipeline:
	@mkdir -p $(UNIT_DIR)
	$(UNIT_BUILD) --top-module tb_req_pipeline -Mdir $(UNIT_DIR)/tb_req_pipeline $(UNIT_TAG_RTL) \
	  rtl/req_pipeline.sv tests/unit/tb_req_pipeline.sv > $(UNIT_DIR)/tb_req_pipeline.build.log 2>&1 \
	  || { tail -n 20 $(UNIT_DIR)/tb_req_pipeline.build.log; exit 1; }
	@failed=0; for run in $(addprefix +seed=,$(UNIT_SEEDS)) +test=unexpected_home; do \
	  log=$(UNIT_DIR)/tb_req_pipeline_$$(echo $$run | tr -d '+=').log; \
	  $(UNIT_DIR)/tb_req_pipeline/Vtb_req_pipeline $$run > $$log 2>&1; status=$$?; \
	  grep -E '^(ERROR|tb_req_pipeline)' $$log | tail -n 4; \
	  test $$status -eq 0 && grep -q '^tb_req_pipeline PASS' $$log || failed=1; \
	done; exit $$failed

# The pipeline bench on a copy of the RTL with a deliberate fault must fail
unit-fails:
	rm -rf $(UNIT_DIR)/fault
	mkdir -p $(UNIT_DIR)/fault/rtl
	cp rtl/req_pipeline.sv $(UNIT_DIR)/fault/rtl/
	patch -s -p1 -d $(UNIT_DIR)/fault -i $(CURDIR)/$(UNIT_FAULT)
	$(UNIT_BUILD) --top-module tb_req_pipeline -Mdir $(UNIT_DIR)/fault/obj $(UNIT_TAG_RTL) \
	  $(UNIT_DIR)/fault/rtl/req_pipeline.sv tests/unit/tb_req_pipeline.sv > $(UNIT_DIR)/fault/build.log 2>&1 \
	  || { tail -n 20 $(UNIT_DIR)/fault/build.log; exit 1; }
	$(UNIT_DIR)/fault/obj/Vtb_req_pipeline +seed=1 > $(UNIT_DIR)/fault/run.log 2>&1; test $$? -ne 0
	grep -m 3 '^ERROR' $(UNIT_DIR)/fault/run.log
	grep '^tb_req_pipeline FAIL' $(UNIT_DIR)/fault/run.log

# Mutant 92 of the sign-off's draw for run r19 (a new RDS taken to read the tags)
# survives the testbench, and the pipeline bench must fail on it
unit-mutant-92:
	$(MAKE) --no-print-directory unit-fails UNIT_FAULT=tests/cases/mutant_92_local_lookup.patch

# Block bench of the entry check window and of stage D's enable, with the table, the
# tags and the ring egress
UNIT_WINDOW_FAULTS ?= $(sort $(wildcard tests/cases/window_*.patch))
UNIT_WINDOW_RTL := bayamo_pkg.sv mem/fakeram_256x128.sv tag_ram.sv tag_update_queue.sv snoop_tags.sv \
  home_residue.sv req_pipeline.sv local_req_table.sv egress_queue.sv ring_egress.sv

# $(call unit_window_build,RTL_DIR,OUT_DIR)
define unit_window_build
	rm -rf $(2)/obj
	mkdir -p $(2)
	$(UNIT_BUILD) --assert --top-module tb_entry_window -Mdir $(2)/obj $(addprefix $(1)/,$(UNIT_WINDOW_RTL)) \
	  tests/unit/tb_entry_window.sv > $(2)/build.log 2>&1 || { tail -n 20 $(2)/build.log; exit 1; }
endef

.PHONY: unit-window unit-window-fails

unit-window:
	$(call unit_window_build,rtl,$(UNIT_DIR)/tb_entry_window)
	$(UNIT_DIR)/tb_entry_window/obj/Vtb_entry_window > $(UNIT_DIR)/tb_entry_window/run.log 2>&1; status=$$?; \
	  grep -E '^(ERROR|tb_entry_window)' $(UNIT_DIR)/tb_entry_window/run.log | head -n 20; \
	  test $$status -eq 0 && grep -q '^tb_entry_window PASS' $(UNIT_DIR)/tb_entry_window/run.log

# Each patch puts a fault back into a scratch copy of the RTL, and the bench must stop
# with a nonzero exit and its FAIL line, or an assertion of the RTL, on every one. A
# patch that does not apply exactly or a build that fails stops the target.
UNIT_WINDOW_FAULT_TARGETS := $(addprefix unit-window-fault-,$(basename $(notdir $(UNIT_WINDOW_FAULTS))))

unit-window-fails: $(UNIT_WINDOW_FAULT_TARGETS)
	@test -n "$(UNIT_WINDOW_FAULT_TARGETS)" || { echo "no fault patches"; exit 1; }

unit-window-fault-%: tests/cases/%.patch
	rm -rf $(UNIT_DIR)/$*
	mkdir -p $(UNIT_DIR)/$*
	cp -r rtl $(UNIT_DIR)/$*/rtl
	patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -s -d $(UNIT_DIR)/$* -i $(CURDIR)/$<
	$(call unit_window_build,$(UNIT_DIR)/$*/rtl,$(UNIT_DIR)/$*)
	$(UNIT_DIR)/$*/obj/Vtb_entry_window > $(UNIT_DIR)/$*/run.log 2>&1; status=$$?; \
	  grep -m 6 '^ERROR' $(UNIT_DIR)/$*/run.log; \
	  test $$status -ne 0 && grep -E '^tb_entry_window FAIL|Assertion failed in tb_entry_window[.]u_' $(UNIT_DIR)/$*/run.log

# Block bench of the home tracker around the hand-over of a reservation, after a WB_DROP
# gave it up and at the completion of a transaction, with the reservation hook of the stop. Stepping B's bench runs on a scratch
# copy of the RTL with the stepping's RTL patch, and the bench takes its rules with
# STEPPING_B defined.
UNIT_TRACKER_RTL := bayamo_pkg.sv clock_gate.sv eco_tie_low.sv eco_and2.sv eco_or2.sv tracker_entry.sv \
  home_tracker.sv
UNIT_TRACKER_FAULT ?= tests/cases/tracker_release_gate_open.patch

# $(call unit_tracker_copy,OUT_DIR,PATCHES)
define unit_tracker_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl $(1)/rtl
	for patch in $(2); do \
	  patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -s -d $(1) -i $(CURDIR)/$$patch || exit 1; \
	done
endef

# $(call unit_tracker_build,RTL_DIR,OUT_DIR,DEFINES)
define unit_tracker_build
	rm -rf $(2)/obj
	mkdir -p $(2)
	$(UNIT_BUILD) -Wno-SPECIFYIGN $(3) -GDEPTH=$(TRACKER_DEPTH) --top-module tb_home_tracker -Mdir $(2)/obj \
	  $(addprefix $(1)/,$(UNIT_TRACKER_RTL)) $(addprefix -v ,$(KIT_CELL_FILES)) tests/unit/tb_home_tracker.sv \
	  > $(2)/build.log 2>&1 || { tail -n 20 $(2)/build.log; exit 1; }
endef

# $(call unit_tracker_pass,OUT_DIR)
define unit_tracker_pass
	$(1)/obj/Vtb_home_tracker > $(1)/run.log 2>&1; status=$$?; \
	  grep -E '^(ERROR|tb_home_tracker)' $(1)/run.log | head -n 20; \
	  test $$status -eq 0 && grep -q '^tb_home_tracker PASS' $(1)/run.log
endef

.PHONY: unit-tracker unit-tracker-stepping-b unit-tracker-fails

unit-tracker:
	$(call unit_tracker_build,rtl,$(UNIT_DIR)/tb_home_tracker)
	$(call unit_tracker_pass,$(UNIT_DIR)/tb_home_tracker)

unit-tracker-stepping-b:
	$(call unit_tracker_copy,$(UNIT_DIR)/tracker_stepping_b,eco/rtl_stepping_b.patch)
	$(call unit_tracker_build,$(UNIT_DIR)/tracker_stepping_b/rtl,$(UNIT_DIR)/tracker_stepping_b,+define+STEPPING_B)
	$(call unit_tracker_pass,$(UNIT_DIR)/tracker_stepping_b)

# Stepping B's bench on its RTL with the release gate's input B held high must fail, and
# in the case that the fault breaks (a count of 3 compared in the hand-over cycle), so
# that a miss of another case cannot stand in for it
UNIT_TRACKER_FAULT_CASE := hand-over cycle, stop 15 with count 3:

unit-tracker-fails:
	$(call unit_tracker_copy,$(UNIT_DIR)/tracker_fault,eco/rtl_stepping_b.patch $(UNIT_TRACKER_FAULT))
	$(call unit_tracker_build,$(UNIT_DIR)/tracker_fault/rtl,$(UNIT_DIR)/tracker_fault,+define+STEPPING_B)
	$(UNIT_DIR)/tracker_fault/obj/Vtb_home_tracker > $(UNIT_DIR)/tracker_fault/run.log 2>&1; status=$$?; \
	  grep -m 6 '^ERROR' $(UNIT_DIR)/tracker_fault/run.log; \
	  test $$status -ne 0 && grep '^tb_home_tracker FAIL' $(UNIT_DIR)/tracker_fault/run.log \
	  && grep '^- $(UNIT_TRACKER_FAULT_CASE) .*FAILED' $(UNIT_DIR)/tracker_fault/run.log

# Directed bench of the local request table, driving the whole stop at its ports
.PHONY: unit-local-table

unit-local-table:
	rm -rf $(UNIT_DIR)/tb_local_table
	mkdir -p $(UNIT_DIR)/tb_local_table
	$(UNIT_BUILD) -Wno-fatal -Wno-lint -Wno-style --top-module tb_local_table -Mdir $(UNIT_DIR)/tb_local_table/obj \
	  $(RTL_FILES) $(addprefix -v ,$(KIT_CELL_FILES)) tests/unit/tb_local_table.sv \
	  > $(UNIT_DIR)/tb_local_table/build.log 2>&1 || { tail -n 20 $(UNIT_DIR)/tb_local_table/build.log; exit 1; }
	$(UNIT_DIR)/tb_local_table/obj/Vtb_local_table > $(UNIT_DIR)/tb_local_table/run.log 2>&1; status=$$?; \
	  grep -E '^(ERROR|case |tb_local_table)' $(UNIT_DIR)/tb_local_table/run.log | head -n 20; \
	  test $$status -eq 0 && grep -q '^tb_local_table PASS' $(UNIT_DIR)/tb_local_table/run.log

# Directed test of the stop: tracker messages that the entry's state does not expect are
# dropped with ERROR[2], and the transaction in progress goes on
UNIT_STOP_BUILD := $(UNIT_BUILD) -Wno-fatal -Wno-lint -Wno-style $(RTL_FILES) $(addprefix -v ,$(KIT_CELL_FILES))

.PHONY: unit-unexpected

unit: unit-unexpected

unit-unexpected:
	@mkdir -p $(UNIT_DIR)
	$(UNIT_STOP_BUILD) --top-module tb_unexpected_messages -Mdir $(UNIT_DIR)/tb_unexpected_messages \
	  tests/unit/tb_unexpected_messages.sv > $(UNIT_DIR)/tb_unexpected_messages.build.log 2>&1 \
	  || { tail -n 20 $(UNIT_DIR)/tb_unexpected_messages.build.log; exit 1; }
	$(UNIT_DIR)/tb_unexpected_messages/Vtb_unexpected_messages > $(UNIT_DIR)/tb_unexpected_messages.log 2>&1; status=$$?; \
	  grep -E '^(ERROR|- .*: (ok|FAILED)|tb_unexpected_messages)' $(UNIT_DIR)/tb_unexpected_messages.log | head -n 40; \
	  test $$status -eq 0 && grep -q '^tb_unexpected_messages PASS' $(UNIT_DIR)/tb_unexpected_messages.log

# Link reset in the ring domain: for a cluster reset asserted at ten points of a ring
# period, the ring logic's copy changes only at ring edges and starts one tag walk
UNIT_LINK_RTL := bayamo_pkg.sv mem/fakeregfile_32x46.sv mem/fakeregfile_64x64.sv fifo_ram_32x46.sv \
  fifo_ram_64x64.sv reset_sync.sv sync_cell.sv cdc_fifo_ctrl.sv cdc_fifo_flops.sv cdc_fifo_macro.sv \
  skid_buffer.sv clu_bridge.sv stop_control.sv

.PHONY: unit-link-reset

unit: unit-link-reset

unit-link-reset:
	rm -rf $(UNIT_DIR)/tb_link_reset
	mkdir -p $(UNIT_DIR)/tb_link_reset
	$(UNIT_BUILD) --top-module tb_link_reset -Mdir $(UNIT_DIR)/tb_link_reset/obj $(addprefix rtl/,$(UNIT_LINK_RTL)) \
	  tests/unit/tb_link_reset.sv > $(UNIT_DIR)/tb_link_reset/build.log 2>&1 \
	  || { tail -n 20 $(UNIT_DIR)/tb_link_reset/build.log; exit 1; }
	$(UNIT_DIR)/tb_link_reset/obj/Vtb_link_reset > $(UNIT_DIR)/tb_link_reset/run.log 2>&1; status=$$?; \
	  grep -E '^(ERROR|tb_link_reset)' $(UNIT_DIR)/tb_link_reset/run.log | head -n 20; \
	  test $$status -eq 0 && grep -q '^tb_link_reset PASS' $(UNIT_DIR)/tb_link_reset/run.log

# Directed bench of the home's memory reads and writes at the stop's ports: a write
# that meets a cluster reset (also on a 20 ns cluster clock), a read whose beat 1 is
# carried across one, and the data channel under a stream of writebacks. Stepping B's
# run uses a scratch copy of the RTL with the stepping's RTL patch.
UNIT_HOME_DATA_RUNS := test=write_reset test=write_reset:clu_ns=20 test=read_carried test=writeback_rate
UNIT_HOME_DATA_RTL = $(patsubst rtl/%,$(1)/%,$(RTL_FILES))

# $(call unit_home_data_build,RTL_DIR,OUT_DIR)
define unit_home_data_build
	rm -rf $(2)/obj
	mkdir -p $(2)
	$(UNIT_BUILD) -Wno-fatal -Wno-lint -Wno-style --top-module tb_home_data -Mdir $(2)/obj \
	  $(call UNIT_HOME_DATA_RTL,$(1)) $(addprefix -v ,$(KIT_CELL_FILES)) tests/unit/tb_home_data.sv \
	  > $(2)/build.log 2>&1 || { tail -n 20 $(2)/build.log; exit 1; }
endef

# $(call unit_home_data_runs,OUT_DIR)
define unit_home_data_runs
	@failed=0; for run in $(UNIT_HOME_DATA_RUNS); do \
	  log=$(1)/$$(echo $$run | tr ':=' '__').log; \
	  $(1)/obj/Vtb_home_data $$(echo +$$run | sed 's/:/ +/g') > $$log 2>&1; status=$$?; \
	  echo "$$run:"; grep -E '^(ERROR|FIGURE|tb_home_data)' $$log | head -n 12; \
	  test $$status -eq 0 && grep -q '^tb_home_data PASS' $$log || failed=1; \
	done; exit $$failed
endef

.PHONY: unit-home-data unit-home-data-stepping-b

unit-home-data:
	$(call unit_home_data_build,rtl,$(UNIT_DIR)/tb_home_data)
	$(call unit_home_data_runs,$(UNIT_DIR)/tb_home_data)

unit-home-data-stepping-b:
	$(call unit_tracker_copy,$(UNIT_DIR)/home_data_stepping_b,eco/rtl_stepping_b.patch)
	$(call unit_home_data_build,$(UNIT_DIR)/home_data_stepping_b/rtl,$(UNIT_DIR)/home_data_stepping_b)
	$(call unit_home_data_runs,$(UNIT_DIR)/home_data_stepping_b)
