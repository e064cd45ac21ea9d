# Bayamo-RS block build

TRACKER_DEPTH ?= 24

.PHONY: all test signoff clean

all: place

include tools/tools.mk
include tools/own_checks.mk
include flow/synth.mk
include flow/flow.mk
include flow/backend.mk
include flow/eco_b.mk
include flow/handoff.mk
include flow/equiv.mk
include tb/bench.mk
include scripts/checks.mk
include models/model.mk

# The test set that CI runs
test:
	scripts/run_tests.sh

# Everything from a clean checkout to GDS, the ECO and stepping B included,
# then the sign-off command on both revisions and the project's own checks
SIGNOFF_JOBS ?= 4
signoff: eco
	signoff run signoff/bayamo_rs.toml -j $(SIGNOFF_JOBS)
	$(MAKE) check-floorplan own-checks
	$(MAKE) stepping-b stepping-b-synth
	signoff run signoff/bayamo_rs_b.toml -j $(SIGNOFF_JOBS)

clean:
	rm -rf build/*
