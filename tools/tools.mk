THREADS ?= 4

# SYNTHESIS
# $(SYNTH) runs tools/synth.tcl. Its inputs come from these variables, and
# RTL_FILES falls back to the file list of design.json when it is empty.
RTL_FILES ?=
SYNTH_TOP ?= ctg
SYNTH_SDC ?= constraints/ctg_func.sdc
SYNTH_DIR ?= build/ctg/synth
SYNTH = env SYNTH_RTL='$(RTL_FILES)' SYNTH_TOP='$(SYNTH_TOP)' SYNTH_SDC='$(SYNTH_SDC)' \
	SYNTH_DIR='$(SYNTH_DIR)' SYNTH_THREADS='$(THREADS)' gatesyn tools/synth.tcl

# PLACE AND ROUTE
# $(PNR) flow/STAGE.tcl runs one script in batch; settings go by environment.
PNR = laypnr -exit -no_splash -threads $(THREADS)

# Steps that need the tool's own commands: one file a hook, sourced by the
# flow's stages through FLOW_HOOKS.
PNR_HOOKS = tools/hooks

# Static timing in a session of its own takes the same command.
STA = $(PNR)

# SIMULATION
# $(SIM) -f FILES.f --top tb --seed N compiles and runs, and exits 1 on an error.
SIM = poppy sim
# Options after $(SIM)'s other words that keep a run to one thread, for many
# runs side by side.
SIM_ONE_THREAD = --threads 1 --build-threads 1
SIM_VERILATE = poppy verilate

# EQUIVALENCE
# Synthesis writes the reference, the stages and the job beside its netlist.
# eqcheck refuses a path through a link, so the job runs in the real folder:
# cd $$(realpath build/ctg) && $(EQUIV) --config synth/equiv.yaml
EQUIV = eqcheck
# $(EQUIV_LAYOUT) NETLIST DIR THREADS proves a layout netlist against the RTL
# of RTL_FILES, or of design.json when that is empty.
EQUIV_LAYOUT = env EQUIV_RTL='$(RTL_FILES)' tools/equiv_layout.sh
# $(EQUIV_NETLISTS) REFERENCE NETLIST DIR proves a netlist against an earlier
# one of the same layout, both with their clock trees and scan chains.
EQUIV_NETLISTS = $(EQUIV_LAYOUT) --threads $(THREADS) --against
