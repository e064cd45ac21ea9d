# Tools of the flow and the recipes that run them

# Synthesis: gatesyn, driven by its own script
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
export SYNTH_THREADS ?= 8

# $(call synthesize,FOLDER,SDC,SOURCES)
define synthesize
rm -rf $(1)/stages
mkdir -p $(1)
$(SYNTH) $(SYNTH_SCRIPT) $(1) $(TRACKER_DEPTH) $(2) $(3) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; false; }
grep -h 'FLOW-040\|PROOF-001' $(1)/synth.log
endef

# Place and route: laypnr runs one stage script, as $(PNR) script.tcl
PNR_THREADS ?= 4
PNR := laypnr -no_splash -threads $(PNR_THREADS) -exit

# Simulation: Poppy compiles and runs at once; signoff's bench runs in Verilator
SIM := poppy sim

# $(SIM_CMD) FILE_LIST PLUSARGS.. runs the testbench
SIM_CMD = $(SIM) --top $(BENCH_TOP) -f

# $(call simulate,FILE_LIST,TOP,SEED,PLUSARGS)
define simulate
$(SIM) --top $(2) --seed $(3) -f $(1) $(4)
endef

# Equivalence: eqcheck, from a job that tools/eqcheck/prove.py writes
EQUIV := python3 tools/eqcheck/prove.py
EQUIV_THREADS ?= 8

# $(call prove_equal,NETLIST,FOLDER,STAGES,SOURCES[,REGISTER=NET ..])
# Each REGISTER=NET names the flop on NET, such as a spare, as the RTL register.
define prove_equal
$(EQUIV) $(1) $(2) $(4) --stages $(3) --tracker-depth $(TRACKER_DEPTH) --threads $(EQUIV_THREADS) \
  $(addprefix --register ,$(5))
endef

# $(call prove_unequal,NETLIST,FOLDER,STAGES,SOURCES[,REGISTER=NET ..]) runs
# the same job on a netlist that must differ. It passes only on the checker's
# verdict of not equal (exit 1) with a difference and its trace, so that no
# answer (2), a pass or a job that could not run fails it.
define prove_unequal
rm -f $(2)/report.json $(2)/difference.vcd
status=0; \
$(call prove_equal,$(1),$(2),$(3),$(4),$(5)) || status=$$?; \
echo "status $$status"; \
test $$status -eq 1
grep -q '"verdict":"NOT-EQUIVALENT"' $(2)/report.json
grep -q '"differences_found":[1-9]' $(2)/report.json
grep -o '"why":"[^"]*"' $(2)/report.json
test -s $(2)/difference.vcd
endef

# The equivalence targets under the tool's name. Saving the default goal
# keeps these from becoming the including Makefile's first target.
tools_default_goal := $(.DEFAULT_GOAL)
.PHONY: eqcheck-synth eqcheck-place eqcheck eqcheck-final eqcheck-stepping-b
eqcheck-synth: equiv-synth
eqcheck-place: equiv-place
eqcheck: equiv
eqcheck-final: equiv-final
eqcheck-stepping-b: equiv-stepping-b
.DEFAULT_GOAL := $(tools_default_goal)
