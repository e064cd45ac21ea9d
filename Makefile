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

# The test set that CI runs
test:
	scripts/run_tests.sh

clean:
	rm -rf build/*
