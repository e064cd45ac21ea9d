# Synthesis of bayamo_rs and its proof against the RTL

TRACKER_DEPTH ?= 24
SYNTH_SOURCES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/bayamo_rs.v

.PHONY: synth equiv-synth FORCE

synth: $(SYNTH_NETLIST)

# Rebuilt when the tracker depth changes too
$(SYNTH_DIR)/parameters: FORCE
	@mkdir -p $(@D)
	@echo "TRACKER_DEPTH=$(TRACKER_DEPTH)" | cmp -s - $@ || echo "TRACKER_DEPTH=$(TRACKER_DEPTH)" > $@

$(SYNTH_NETLIST): $(SYNTH_SOURCES) constraints/func.sdc $(SYNTH_SCRIPT) $(SYNTH_DIR)/parameters
	$(call synthesize,$(SYNTH_DIR),constraints/func.sdc,$(SYNTH_SOURCES))

equiv-synth: $(SYNTH_NETLIST)
	$(call prove_equal,$(SYNTH_NETLIST),build/equiv/synth,$(SYNTH_DIR)/stages,$(SYNTH_SOURCES))
