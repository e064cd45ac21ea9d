# Testbench runs of bayamo_rs
#
# make bench       every run in Verilator
# make bench-sim   every run in the simulator; SIM_CMD comes from the tools include and is
#                  called as: $(SIM_CMD) FILE_LIST PLUSARGS...
# make bench-list  the runs as plusargs strings; design.json holds the first twelve, the most
#                  that the sign-off bench takes
# make bench-seeds every run again with other seeds, the random run with many

BENCH_TOP := tb_bayamo_rs
BENCH_DIR ?= build/bench
BENCH_PERIOD_NS ?= 1.0
BENCH_JOBS ?= 3
BENCH_TIMEOUT ?= 300

BENCH_FILES := \
  tb/bayamo_tb_pkg.sv \
  tb/ring_state_pkg.sv \
  tb/ring_env.sv \
  tb/cluster_model.sv \
  tb/cfg_driver.sv \
  tb/tb_bayamo_rs.sv
BENCH_INCLUDES := tb/tb_tests.svh tb/tb_review_tests.svh

RTL_FILES ?= rtl/bayamo_pkg.sv \
  $(filter-out rtl/bayamo_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
  $(sort $(wildcard rtl/mem/*.sv))

# Kit cells that the RTL instantiates (clock gate, tie cell, kept OR gate)
KIT_CELL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_FILES ?= \
  $(KIT_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(KIT_CELL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

# The runs, one word each; a colon separates the plusargs of one run
BENCH_RUNS := \
  test=workload \
  test=interleave:clu_ns=1.6 \
  test=writeback \
  test=backpressure \
  test=saturate \
  test=lookup \
  test=home \
  test=cluster_reset:clu_ns=1.3 \
  test=orphan \
  test=ring_reset \
  test=config:clu_ns=0.7 \
  test=random:seed=7:clu_ns=1.2 \
  test=fill_evict:clu_ns=0.5 \
  test=grant_count \
  test=reset_beats \
  test=reset_backpressure \
  test=writeback_stream \
  test=reset_tag_write

bench_args = +$(subst :, +,$(1))

BENCH_BINARY := $(BENCH_DIR)/obj/tb

$(BENCH_BINARY): $(RTL_FILES) $(BENCH_FILES) $(BENCH_INCLUDES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
	  --top-module $(BENCH_TOP) -Itb --build-jobs $(BENCH_JOBS) \
	  --Mdir $(BENCH_DIR)/obj -o tb \
	  $(RTL_FILES) $(addprefix -v ,$(KIT_CELL_FILES)) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; exit 1)

$(BENCH_DIR)/bench.f: $(RTL_FILES) $(BENCH_FILES) $(BENCH_INCLUDES)
	mkdir -p $(BENCH_DIR)
	printf '%s\n' +incdir+tb $(RTL_FILES) $(addprefix '-v ',$(KIT_CELL_FILES)) $(BENCH_FILES) > $@

# A run passes when its log ends in BENCH PASS and holds no BENCH FAIL
define bench_loop
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo "+$$run" | sed 's/:/ +/g'); \
	  log=$(BENCH_DIR)/$$(echo $$run | tr '=:' '_-').$(1).log; \
	  start=$$(date +%s.%N); \
	  timeout $(BENCH_TIMEOUT) $(2) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- \|^$$' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); printf 'PASS %-40s %6.1f s\n' "$$args" $$seconds; \
	  else \
	    failed=$$((failed + 1)); printf 'FAIL %-40s %6.1f s  %s\n' "$$args" $$seconds "$$log"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

# Seed sweep. The sign-off runs each test with one seed only, and the random
# run with seed 7 passed while about one seed in five failed.
BENCH_SWEEP_SEEDS ?= 2 3 4
BENCH_RANDOM_SEEDS ?= $(shell seq 1 40)
# Each run also starts once from random values in every variable, the bench's
# own included, as a gate-level simulation does.
BENCH_SWEEP_RUNS := \
  $(foreach run,$(filter-out test=random%,$(BENCH_RUNS)),$(foreach seed,$(BENCH_SWEEP_SEEDS),$(run):seed=$(seed))) \
  $(foreach seed,$(BENCH_RANDOM_SEEDS),test=random:seed=$(seed):clu_ns=1.2) \
  $(foreach run,$(BENCH_RUNS),$(run):verilator+rand+reset+2:verilator+seed+5)

.PHONY: bench bench-sim bench-list bench-seeds

bench: $(BENCH_BINARY)
	$(call bench_loop,verilator,$(BENCH_BINARY))

bench-seeds: $(BENCH_BINARY)
	$(MAKE) --no-print-directory bench-loop-seeds BENCH_RUNS="$(BENCH_SWEEP_RUNS)"

.PHONY: bench-loop-seeds
bench-loop-seeds: $(BENCH_BINARY)
	$(call bench_loop,verilator,$(BENCH_BINARY))

bench-sim: $(BENCH_DIR)/bench.f
	$(call bench_loop,sim,$(SIM_CMD) $(BENCH_DIR)/bench.f)

bench-list:
	@for run in $(BENCH_RUNS); do echo "+$$run" | sed 's/:/ +/g'; done
