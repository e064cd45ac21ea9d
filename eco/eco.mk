# Stepping B: patched copies of the sources, its bench and its model checks

STEPPING_B_DIR := build/stepping_b
STEPPING_B_TREES := rtl tb model models tests
STEPPING_B_PATCHES := $(sort $(wildcard eco/*.patch))
STEPPING_B_INPUTS := $(shell find $(STEPPING_B_TREES) -type f ! -name '*.pyc') scripts/bench_run.sh

.PHONY: stepping-b-sources model-stepping-b bench-stepping-b bench-seeds-stepping-b bench-list-stepping-b test-stepping-b

# The copy is made afresh whenever a source or a patch changes, and a patch
# that does not apply whole fails the build. The bench in the copy runs its
# tests through scripts/bench_run.sh, so that script goes along, and a
# Makefile there includes the bench's own, for the sweep's inner make.
$(STEPPING_B_DIR)/sources.done: eco/eco.mk $(STEPPING_B_PATCHES) $(STEPPING_B_INPUTS)
	rm -rf $(addprefix $(STEPPING_B_DIR)/,$(STEPPING_B_TREES) scripts Makefile) $@
	mkdir -p $(STEPPING_B_DIR)
	cp -r $(STEPPING_B_TREES) $(STEPPING_B_DIR)/
	mkdir -p $(STEPPING_B_DIR)/scripts
	cp scripts/bench_run.sh $(STEPPING_B_DIR)/scripts/
	echo 'include tb/bench.mk' > $(STEPPING_B_DIR)/Makefile
	for patch in $(STEPPING_B_PATCHES); do \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(STEPPING_B_DIR) < $$patch || exit 1; \
	done
	touch $@

stepping-b-sources: $(STEPPING_B_DIR)/sources.done

# Message model of stepping B, one line and one entry. The first check keeps
# the tracker's multi-cycle hand-over of a reservation given up by WB_DROP,
# and the next two make that hand-over atomic or take the override out. The
# progress proof with both cluster resets does not finish in 300 s, so the
# last check looks for deadlock only. A failure here would stop make model
# before the base checks, so make model then runs them from this recipe.
STEPPING_B_MODEL := $(STEPPING_B_DIR)/models/ring_messages.m

model-stepping-b: $(STEPPING_B_DIR)/sources.done
	status=0; \
	$(MODEL_RUN) stepping_b_one_line $(STEPPING_B_MODEL) stuck LINES=1 TRACKER=1 || status=1; \
	$(MODEL_RUN) stepping_b_atomic_release $(STEPPING_B_MODEL) stuck LINES=1 TRACKER=1 RELEASE_WINDOW=false || status=1; \
	$(MODEL_RUN) stepping_b_without_override $(STEPPING_B_MODEL) stuck LINES=1 TRACKER=1 STEPPING_B=false || status=1; \
	MODEL_PROGRESS=0 $(MODEL_RUN) stepping_b_resets $(STEPPING_B_MODEL) stuck LINES=1 TRACKER=1 DRAIN_RESET=true ORPHAN_RESET=true RELEASE_WINDOW=false || status=1; \
	if [ $$status -ne 0 ] && [ "$(filter model,$(MAKECMDGOALS))" ]; then \
	  $(MAKE) -f models/model.mk model; \
	fi; \
	exit $$status

model: model-stepping-b

# Bench of stepping B: the copy's own bench.mk, run inside the copy, builds the
# patched RTL with the patched bench and runs the base runs and those of
# stepping B. Sign-off of stepping B takes its sources from the same copy:
# build/stepping_b/rtl/*.sv and rtl/mem/*.sv, build/stepping_b/tb/*.sv with
# build/stepping_b/tb as include folder, the twelve base runs, and the runs
# that bench-list-stepping-b prints as an extra bench.
STEPPING_B_BENCH = $(MAKE) --no-print-directory -C $(STEPPING_B_DIR) \
  BENCH_DIR=bench BENCH_JOBS=$(BENCH_JOBS) BENCH_TIMEOUT=$(BENCH_TIMEOUT) KIT_CELL_DIR=$(KIT_CELL_DIR)

bench-stepping-b: $(STEPPING_B_DIR)/sources.done
	$(STEPPING_B_BENCH) bench

bench-seeds-stepping-b: $(STEPPING_B_DIR)/sources.done
	$(STEPPING_B_BENCH) bench-seeds

bench-list-stepping-b: $(STEPPING_B_DIR)/sources.done
	@$(STEPPING_B_BENCH) -s bench-list-stepping-b

# Reference model of stepping B with its own tests
test-stepping-b: $(STEPPING_B_DIR)/sources.done
	python3 -m pytest -q -p no:cacheprovider $(STEPPING_B_DIR)/tests/test_ref_model.py
