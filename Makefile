# Bayamo-RS block build

TRACKER_DEPTH ?= 24

.PHONY: all test signoff signoff-base signoff-b clean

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
include scripts/mutant_proofs.mk
include tests/unit/unit.mk
include models/model.mk
include eco/eco.mk

# The test set that CI runs
test:
	scripts/run_tests.sh

# Everything from a clean checkout to GDS, the ECO and stepping B included,
# then the sign-off command on both revisions, the project's own checks, the
# base-layer XOR and the whole seed sweep (SIGNOFF_FLAGS=--record renews
# runs/signoff.csv). With make -j 2 the two revisions are signed off side by
# side once the base is routed. The own checks run whatever the sign-off's
# verdict, and make then fails with it.
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
signoff: signoff-base signoff-b

signoff-base: eco
	signoff run signoff/bayamo_rs.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); verdict=$$?; \
	  $(MAKE) check-floorplan own-checks equiv-final bench-seeds && exit $$verdict

signoff-b: eco
	$(MAKE) stepping-b stepping-b-synth
	signoff run signoff/bayamo_rs_b.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); verdict=$$?; \
	  $(MAKE) own-checks-stepping-b equiv-stepping-b bench-seeds-stepping-b && exit $$verdict

clean:
	rm -rf build/*
