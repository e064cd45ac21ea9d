# The project's own checks of the targets that sign-off does not measure.
# The simulator commands come from tools/own_checks.mk.

PYTHON ?= python3
PNR_DIR ?= build/pnr
CHECKS_DIR ?= build/checks
FINAL_DEF ?= $(PNR_DIR)/final.def
FINAL_NETLIST ?= $(PNR_DIR)/final.v
SCAN_CHAIN_FILE ?= $(PNR_DIR)/2_place.chains
VT_LAYOUT ?= $(FINAL_DEF)
CHECK_LEFS ?= $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
CUT_SCAN_FLOP ?= 5000

SCAN_SHIFT := $(PYTHON) scripts/scan_shift.py --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAIN_FILE) \
  --sim '$(GATE_SIM_CMD)'
RESET_CHECK := $(PYTHON) scripts/reset_check.py --rtl-sim '$(RTL_SIM_CMD)'
SPARE_COVERAGE := $(PYTHON) scripts/spare_coverage.py --def $(FINAL_DEF) --lef $(CHECK_LEFS)

.PHONY: own-checks own-checks-fail check-scan check-reset check-spares check-vt check-utilization \
  check-scan-fails check-reset-fails check-spares-fails check-vt-fails check-utilization-fails \
  check-constraints check-constraints-fails

# Every check runs, and the target fails if any of them did
own-checks:
	@status=0; for check in check-scan check-reset check-spares check-vt check-utilization; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; done; exit $$status

check-scan:
	$(SCAN_SHIFT) --work $(CHECKS_DIR)/scan_shift

check-reset:
	$(RESET_CHECK) --gate-sim '$(GATE_SIM_CMD)' --netlist $(FINAL_NETLIST) --work $(CHECKS_DIR)/reset_check

check-spares:
	$(SPARE_COVERAGE)

check-vt:
	$(PYTHON) scripts/vt_share.py $(VT_LAYOUT)

# The routed layout against the floorplan's utilization, within 1 point
check-utilization:
	$(CHECK_FLOORPLAN) --routed --def $(FINAL_DEF)

# Each check must fail on a bad input: exit code 1 and its own failure line
own-checks-fail: check-scan-fails check-reset-fails check-spares-fails check-vt-fails check-utilization-fails

check-scan-fails:
	@mkdir -p $(CHECKS_DIR)
	$(SCAN_SHIFT) --work $(CHECKS_DIR)/scan_shift_cut --cut-scan-input $(CUT_SCAN_FLOP) \
	  > $(CHECKS_DIR)/scan_shift_cut.log; test $$? -eq 1
	grep "^chain .* FAIL" $(CHECKS_DIR)/scan_shift_cut.log

check-reset-fails:
	@mkdir -p $(CHECKS_DIR)
	$(RESET_CHECK) --patch tests/cases/reset_check_fault.patch --work $(CHECKS_DIR)/reset_check_fault \
	  > $(CHECKS_DIR)/reset_check_fault.log; test $$? -eq 1
	grep "_valid is x" $(CHECKS_DIR)/reset_check_fault.log

check-spares-fails:
	@mkdir -p $(CHECKS_DIR)
	$(SPARE_COVERAGE) --delete-spares $(CHECKS_DIR)/no_spares.def > $(CHECKS_DIR)/no_spares.log; test $$? -eq 1
	grep "^FAIL no spare flops" $(CHECKS_DIR)/no_spares.log

# No SLVT cell is used yet, so the limit is shown failing on the LVT share
check-vt-fails:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/vt_share.py $(VT_LAYOUT) --flavour LVT --max-pct 0 > $(CHECKS_DIR)/vt_low.log; test $$? -eq 1
	grep "^FAIL threshold share: LVT" $(CHECKS_DIR)/vt_low.log

# The same layout on a die 10.8 um shorter must fail
check-utilization-fails:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) tests/cases/small_die.py $(FINAL_DEF) $(CHECKS_DIR)/small_die.def 10.8
	$(CHECK_FLOORPLAN) --routed --def $(CHECKS_DIR)/small_die.def > $(CHECKS_DIR)/small_die.log; test $$? -eq 1
	grep "^FAIL  routed utilization" $(CHECKS_DIR)/small_die.log

# Every search and constraint in both modes' SDC matches the placed design
check-constraints: $(PNR_DIR)/2_place.odb
	@mkdir -p $(CHECKS_DIR)
	$(PNR) scripts/check_constraints.tcl > $(CHECKS_DIR)/constraints.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/constraints.log; false; }
	grep "^constraints:" $(CHECKS_DIR)/constraints.log
	grep "^pass  constraints" $(CHECKS_DIR)/constraints.log

# The check must fail on a copy of the functional SDC with the hook tie's pin
# names misspelt
check-constraints-fails: $(PNR_DIR)/2_place.odb
	@mkdir -p $(CHECKS_DIR)
	sed -e 's#_hook_tie/low #_hook_tie/lwo #' -e 's#_hook_tie.u_tie/L}#_hook_tie.u_tie/LL}#' \
	  $(SDC_FILE) > $(CHECKS_DIR)/misspelt_tie.sdc
	SDC_FILE=$(CHECKS_DIR)/misspelt_tie.sdc $(PNR) scripts/check_constraints.tcl \
	  > $(CHECKS_DIR)/misspelt_tie.log 2>&1; test $$? -eq 1
	grep "^FAIL" $(CHECKS_DIR)/misspelt_tie.log
	grep -q "^FAIL  .*: get_pins -quiet {u_reservation_hook_tie/lwo u_reservation_hook_tie.u_tie/LL} matches nothing$$" \
	  $(CHECKS_DIR)/misspelt_tie.log
