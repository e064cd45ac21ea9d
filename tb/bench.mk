# Testbench runs of bayamo_rs
#
# make bench       every run in Verilator, BENCH_JOBS of them side by side
# make bench-sim   every run in the simulator; SIM_CMD comes from the tools include and is
#                  called as: $(SIM_CMD) FILE_LIST PLUSARGS...
# make bench-list  the runs as plusargs strings; design.json holds the first twelve, the most
#                  that the sign-off bench takes
# make bench-seeds every run again with other seeds, the random run with many
# make bench-seeds-sample  a fixed part of that sweep, for CI
# make workload-seeds the workload run with eight more seeds, and the lowest figure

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

# The Verilator build also counts the causes of empty output slots from inside the
# stop, which only the RTL has
BENCH_PROBE_FILES := tb/slot_probe.sv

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
  test=reset_supply \
  test=writeback_stream \
  test=reset_tag_write \
  test=stray_answer \
  test=upgrade_home

bench_args = +$(subst :, +,$(1))

BENCH_BINARY := $(BENCH_DIR)/obj/tb

$(BENCH_BINARY): $(RTL_FILES) $(BENCH_FILES) $(BENCH_PROBE_FILES) $(BENCH_INCLUDES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
	  --top-module $(BENCH_TOP) -Itb --build-jobs $(BENCH_JOBS) \
	  --Mdir $(BENCH_DIR)/obj -o tb +define+BENCH_PROBES \
	  $(RTL_FILES) $(addprefix -v ,$(KIT_CELL_FILES)) $(BENCH_PROBE_FILES) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; exit 1)

$(BENCH_DIR)/bench.f: $(RTL_FILES) $(BENCH_FILES) $(BENCH_INCLUDES)
	mkdir -p $(BENCH_DIR)
	printf '%s\n' +incdir+tb $(RTL_FILES) $(addprefix '-v ',$(KIT_CELL_FILES)) $(BENCH_FILES) > $@

# Runs go side by side, as many as $(3), each with its own log; one that
# reports nothing counts as failed.
# $(call bench_loop,SUFFIX,COMMAND,JOBS)
define bench_loop
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BENCH_RUNS) \
	  | xargs -P $(3) -I @run@ scripts/bench_run.sh @run@ $(BENCH_DIR) $(1) $(BENCH_TIMEOUT) $(BENCH_PERIOD_NS) $(2) \
	  | awk -v runs=$(words $(BENCH_RUNS)) '{ print; fflush() } /^PASS / { passed++ } \
	      END { printf "%d passed, %d failed\n", passed, runs - passed; exit (passed != runs) }'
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

# Sample of the sweep for CI: every run with the first of the other seeds
# and from random start values, and the random run with its first ten seeds.
# make bench-seeds and make signoff run the whole sweep.
BENCH_SAMPLE_RUNS := \
  $(foreach run,$(filter-out test=random%,$(BENCH_RUNS)),$(run):seed=$(firstword $(BENCH_SWEEP_SEEDS))) \
  $(foreach seed,$(wordlist 1,10,$(BENCH_RANDOM_SEEDS)),test=random:seed=$(seed):clu_ns=1.2) \
  $(foreach run,$(BENCH_RUNS),$(run):verilator+rand+reset+2:verilator+seed+5)

.PHONY: bench bench-sim bench-list bench-seeds bench-seeds-sample

bench: $(BENCH_BINARY)
	$(call bench_loop,verilator,$(BENCH_BINARY),$(BENCH_JOBS))

bench-seeds: $(BENCH_BINARY)
	$(MAKE) --no-print-directory bench-loop-seeds BENCH_RUNS="$(BENCH_SWEEP_RUNS)"

bench-seeds-sample: $(BENCH_BINARY)
	$(MAKE) --no-print-directory bench-loop-seeds BENCH_RUNS="$(BENCH_SAMPLE_RUNS)"

.PHONY: bench-loop-seeds
bench-loop-seeds: $(BENCH_BINARY)
	$(call bench_loop,verilator,$(BENCH_BINARY),$(BENCH_JOBS))

bench-sim: $(BENCH_DIR)/bench.f
	$(call bench_loop,sim,$(SIM_CMD) $(BENCH_DIR)/bench.f,1)

bench-list:
	@for run in $(BENCH_RUNS); do echo "+$$run" | sed 's/:/ +/g'; done

# Throughput over seeds. The workload run of the sign-off keeps its own seed (1), and
# these eight runs show whether its figures hold for the design. Every channel's lowest
# figure must reach the goal.
WORKLOAD_SEEDS ?= 2 3 4 5 6 7 8 9
WORKLOAD_GOAL ?= 980

.PHONY: workload-seeds
workload-seeds: $(BENCH_BINARY)
	@failed=0; printf '%-6s %6s %6s %6s\n' seed req rsp dat; \
	lowest="99999 99999 99999"; \
	for seed in $(WORKLOAD_SEEDS); do \
	  log=$(BENCH_DIR)/workload_seed_$$seed.log; \
	  timeout $(BENCH_TIMEOUT) $(BENCH_BINARY) +test=workload +seed=$$seed +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  last=$$(grep -v '^- \|^$$' $$log | tail -n 1); \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then failed=1; echo "FAIL seed $$seed: $$log"; fi; \
	  figures=$$(for name in req rsp dat; do grep "^FIGURE $${name}_flits_per_kcycle" $$log | awk '{print $$3}'; done | tr '\n' ' '); \
	  if [ $$(echo $$figures | wc -w) -ne 3 ]; then failed=1; echo "FAIL seed $$seed: figures missing"; continue; fi; \
	  printf '%-6s %6s %6s %6s\n' $$seed $$figures; \
	  lowest=$$(echo $$lowest $$figures | awk '{for (i = 1; i <= 3; i++) printf "%d ", ($$(i + 3) < $$i ? $$(i + 3) : $$i)}'); \
	done; \
	printf '%-6s %6s %6s %6s\n' lowest $$lowest; \
	for figure in $$lowest; do if [ $$figure -lt $(WORKLOAD_GOAL) ]; then failed=1; fi; done; \
	if [ $$failed -ne 0 ]; then echo "workload-seeds: below $(WORKLOAD_GOAL) or failed"; fi; \
	test $$failed -eq 0
