# Proof of the flow's last netlist against the RTL

PNR_DIR ?= build/pnr
PLACED_NETLIST = $(PNR_DIR)/2_place.v

.PHONY: equiv-place equiv

equiv-place: $(PNR_DIR)/2_place.odb $(SYNTH_NETLIST)
	$(call prove_equal,$(PLACED_NETLIST),build/equiv/place,$(SYNTH_DIR)/stages,$(SYNTH_SOURCES))

# The placed netlist once the layout has written it, else the synthesized one
equiv: $(if $(wildcard $(PLACED_NETLIST)),equiv-place,equiv-synth)

# Proofs of the routed netlists
# The base's final netlist against the RTL, and stepping B's against the
# patched RTL. Neither target builds its layout, so make eco or make
# stepping-b comes first. The override flag of stepping B lives in a spare
# flop, which the proof is told of by the net on its D pin. The unpatched RTL
# must not prove equal to stepping B's netlist.
.PHONY: equiv-final equiv-stepping-b equiv-stepping-b-fails

equiv-final: $(SYNTH_NETLIST)
	$(call prove_equal,$(PNR_DIR)/final.v,build/equiv/final,$(SYNTH_DIR)/stages,$(SYNTH_SOURCES))

STEPPING_B_FLAG := override_flag_n=eco_b_override_flag_d

equiv-stepping-b: $(STEPPING_B_DIR)/synth/bayamo_rs.v
	$(call prove_equal,$(ECO_B_DIR)/final.v,build/equiv/stepping_b,$(STEPPING_B_DIR)/synth/stages,$(addprefix $(STEPPING_B_DIR)/,$(SYNTH_SOURCES)),$(STEPPING_B_FLAG))

equiv-stepping-b-fails: $(SYNTH_NETLIST)
	$(call prove_unequal,$(ECO_B_DIR)/final.v,build/equiv/stepping_b_base_rtl,$(SYNTH_DIR)/stages,$(SYNTH_SOURCES))
