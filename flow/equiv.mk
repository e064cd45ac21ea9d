# Proof of the flow's last netlist against the RTL

PNR_DIR ?= build/pnr
PLACED_NETLIST = $(PNR_DIR)/2_place.v

.PHONY: equiv-place equiv

equiv-place: $(PNR_DIR)/2_place.odb $(SYNTH_NETLIST)
	$(call prove_equal,$(PLACED_NETLIST),build/equiv/place,$(SYNTH_DIR)/stages,$(SYNTH_SOURCES))

# The placed netlist once the layout has written it, else the synthesized one
equiv: $(if $(wildcard $(PLACED_NETLIST)),equiv-place,equiv-synth)
