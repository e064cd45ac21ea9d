# Bayamo-RS block build

TRACKER_DEPTH ?= 24

.PHONY: all test signoff clean

all: place

include tools/tools.mk
include tools/own_checks.mk
include flow/synth.mk
include flow/flow.mk
include flow/backend.mk
include flow/equiv.mk
include tb/bench.mk
include scripts/checks.mk
include models/model.mk
include eco/eco.mk

# The test set that CI runs
test:
	scripts/run_tests.sh

# Everything from a clean checkout to GDS, the ECO included, then the
# sign-off command, the project's own checks and the whole seed sweep
# (SIGNOFF_FLAGS=--record renews runs/signoff.csv). The own checks run even
# when the sign-off fails, and make then fails with it.
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
signoff: eco
	signoff run signoff/bayamo_rs.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); verdict=$$?; \
	  $(MAKE) check-floorplan own-checks bench-seeds && exit $$verdict

clean:
	rm -rf build/*
