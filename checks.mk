# CHECKS AND CI
# Included by the Makefile. Sign-off runs each get their own folder, because
# a run empties its folder first.
SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/ctg.toml
SIGNOFF_OUT = build/signoff
LAYOUT_NETLIST = $(BUILD)/4_groute.v

.PHONY: cases model-check bench function early netlist equiv ci

# MODEL AND CASES
cases:
	$(PYTHON) model/make_cases.py

model-check:
	$(PYTHON) model/ctg_model.py --check --case tests/cases/*

# FUNCTION
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# EARLY SIGN-OFF ON THE PLACED DESIGN
early: $(BUILD)/3_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def --out $(SIGNOFF_OUT)/early

# EQUIVALENCE OF THE LAST LAYOUT NETLIST
netlist: $(LAYOUT_NETLIST)

$(LAYOUT_NETLIST): $(BUILD)/4_groute.odb flow/write_netlist.tcl
	$(call run,write_netlist,$(FLOW_ENV) FLOW_DB=$(BUILD)/4_groute.odb NETLIST_OUT=$@ $(PNR) flow/write_netlist.tcl)

equiv: $(LAYOUT_NETLIST)
	$(EQUIV_LAYOUT) $(LAYOUT_NETLIST) $(BUILD)/equiv $(THREADS)

# CI
# The function checks, the flow at full size as far as it goes, the early run
# on the placed design, the floorplan check and its refusal of a bad input,
# and equivalence of the last netlist.
ci:
	$(MAKE) model-check
	$(MAKE) function
	$(MAKE) THREADS=$(THREADS) groute picture
	$(MAKE) early
	$(MAKE) check-floorplan check-floorplan-bad
	$(MAKE) equiv
