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
# flop, which the proof is told of by the net on its D pin.
.PHONY: equiv-final equiv-stepping-b equiv-stepping-b-fails

equiv-final: $(SYNTH_NETLIST)
	$(call prove_equal,$(PNR_DIR)/final.v,build/equiv/final,$(SYNTH_DIR)/stages,$(SYNTH_SOURCES))

STEPPING_B_FLAG := override_flag_n=eco_b_override_flag_d

equiv-stepping-b: $(STEPPING_B_DIR)/synth/bayamo_rs.v
	$(call prove_equal,$(ECO_B_DIR)/final.v,build/equiv/stepping_b,$(STEPPING_B_DIR)/synth/stages,$(addprefix $(STEPPING_B_DIR)/,$(SYNTH_SOURCES)),$(STEPPING_B_FLAG))

# The same proof must find a difference, with its trace, in a copy of stepping
# B's netlist in which the gate on the flag's D pin is a NOR2, not a NAND2.
# The flag is then set by the first ring clock after the ring reset ends, and
# STATUS[3] reads 1 without any override.
FLAG_GATE_NETLIST := build/equiv/stepping_b_flag_gate.v

equiv-stepping-b-fails: $(STEPPING_B_DIR)/synth/bayamo_rs.v
	@mkdir -p $(dir $(FLAG_GATE_NETLIST))
	$(PYTHON) tests/cases/flag_gate_netlist.py $(ECO_B_DIR)/final.v $(FLAG_GATE_NETLIST)
	$(call prove_unequal,$(FLAG_GATE_NETLIST),build/equiv/stepping_b_flag_gate,$(STEPPING_B_DIR)/synth/stages,$(addprefix $(STEPPING_B_DIR)/,$(SYNTH_SOURCES)),$(STEPPING_B_FLAG))
