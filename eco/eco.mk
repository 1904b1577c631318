# TIMING ECO OF A STEPPING
# Rounds of timing repair on a copy of the frozen base's routed database.
# Round 0 is that copy. Each later round starts from the round before, with
# that round's extracted parasitics, and is finished, streamed and written
# out as the base is, in a folder of its own. STEPPING names the revision,
# whose period, constraints and rounds stand in eco/STEPPING/stepping.mk and
# whose edits stand in eco/STEPPING/roundN.tcl.
STEPPING ?= ctg_104
ifeq ($(wildcard eco/$(STEPPING)/stepping.mk),)
$(error STEPPING=$(STEPPING) has no eco/$(STEPPING)/stepping.mk)
endif
include eco/$(STEPPING)/stepping.mk
ECO_BUILD = build/$(STEPPING)
ECO_CONFIG = signoff/$(STEPPING).toml
ECO_FROZEN ?= $(BUILD)
ECO_LIMIT_PCT ?= 4
ECO_LAST = $(ECO_BUILD)/round$(lastword $(ECO_ROUNDS))

ECO_START = $(ECO_BUILD)/round0
ECO_VIEWS = $(notdir $(VIEWS))
ECO_HANDOFF = $(notdir $(HANDOFF))
ECO_MODES = func:$(ECO_SDC) shift:$(SHIFT_SDC)
ECO_SCRIPTS = flow/settings.tcl flow/corners.tcl flow/hooks.tcl $(wildcard $(PNR_HOOKS)/*.tcl) $(FLOW_SDCS) $(ECO_SDC)
ECO_NEAR_NS ?= 0.1
ECO_CHECK = $(PYTHON) scripts/check_eco.py --liberty $(CELL_LIB) --cell-lef $(CELL_LEF) --limit-pct $(ECO_LIMIT_PCT)

.PHONY: eco eco-start eco-check eco-check-bad eco-equiv eco-timing-round0 eco-clock-report eco-scan eco-signoff eco-release \
  $(foreach n,$(ECO_ROUNDS),eco-round$(n) eco-check-round$(n) eco-timing-round$(n) eco-equiv-round$(n))

# $(call eco_run,folder,log,command): run a step into the folder's logs, with its wall time
define eco_run
	@mkdir -p $(1)/logs
	@start=$$(date +%s); \
	if $(3) > $(1)/logs/$(2).log 2>&1; then \
	  echo "$(2): $$(( $$(date +%s) - start )) s" | tee -a $(1)/logs/$(2).log; \
	else \
	  tail -40 $(1)/logs/$(2).log; echo "$(2) failed, see $(1)/logs/$(2).log"; exit 1; \
	fi
endef

eco: $(foreach n,$(ECO_ROUNDS),eco-round$(n))

# FROZEN COPY
# The database, the run-time views it was made with, its hand-off views and
# its extracted parasitics. The frozen files are hashed here rather than
# named as prerequisites, so that make never rebuilds the base under the
# rounds. The sign-off configuration names the feed points of the frozen
# grid, so the copy stops where they differ.
ECO_FROZEN_FILES = $(addprefix $(ECO_FROZEN)/,6_final.odb 6_final.def 6_final.gds power_sources.txt \
  $(addprefix views/,$(ECO_VIEWS)) $(addprefix views_out/,$(ECO_HANDOFF)))

eco-start: $(ECO_START)/6_final.odb

$(ECO_START)/.inputs: $(ECO_CONFIG) $(POWER_CONFIG) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_FROZEN_FILES) $(ECO_CONFIG) $(POWER_CONFIG); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(ECO_START)/6_final.odb: $(ECO_START)/.inputs
	@if ! grep -qxF -f $(ECO_FROZEN)/power_sources.txt $(POWER_CONFIG); then \
	  echo "eco: the feed points in $(POWER_CONFIG) are not those of $(ECO_FROZEN)/power_sources.txt"; exit 1; \
	fi
	@mkdir -p $(ECO_START)/views $(ECO_START)/views_out
	cp $(addprefix $(ECO_FROZEN)/views/,$(ECO_VIEWS)) $(ECO_START)/views/
	cp $(addprefix $(ECO_FROZEN)/views_out/,$(ECO_HANDOFF)) $(ECO_START)/views_out/
	cp $(ECO_FROZEN)/6_final.def $(ECO_FROZEN)/6_final.gds $(ECO_START)/
	cp $(ECO_FROZEN)/6_final.odb $@

# PARASITICS
# A round starts from sign-off's own extraction of the round before, or with
# ECO_PARASITICS = flow from the flow's extraction for the views. On the base
# that the stage was tried on, the flow's extraction read the lane sums
# 0.19 ns slower at ss than sign-off's, while the same timer agreed with
# sign-off on sign-off's.
ECO_PARASITICS ?= signoff
ECO_SIGNOFF = $(SIGNOFF) run $(ECO_CONFIG) -D build=$(ECO_FROZEN) -D eco=$(ECO_BUILD)
ECO_SCENES = ss_100C_1v60 ff_n40C_1v95

# $(call eco_spef,round,corner)
ifeq ($(ECO_PARASITICS),signoff)
eco_spef = $(ECO_BUILD)/round$(1)/signoff/parasitics/$(2).spef
else
eco_spef = $(ECO_BUILD)/round$(1)/views_out/ctg_$(2).spef
endif

# $(call eco_parasitics,round): sign-off's extraction of a round, in a folder
# of the round's own
define eco_parasitics
$(foreach c,$(CORNERS),$(ECO_BUILD)/round$(1)/signoff/parasitics/$(c).spef) &: $(ECO_BUILD)/round$(1)/6_final.odb
	$(ECO_SIGNOFF) -j $(THREADS) -D round=$(1) --only parasitics --out $(ECO_BUILD)/round$(1)/signoff > $(ECO_BUILD)/round$(1)/signoff.log 2>&1 || \
	  { tail -20 $(ECO_BUILD)/round$(1)/signoff.log; exit 1; }
	tail -3 $(ECO_BUILD)/round$(1)/signoff.log
endef

# ROUNDS
# $(call eco_round,before,round): the rules of one round. The round's edits
# stand in eco/STEPPING/roundN.tcl, and eco/round.tcl places and routes them.
define eco_round
$(ECO_BUILD)/round$(2)/.round: $(ECO_BUILD)/round$(1)/6_final.odb $(foreach c,$(ECO_SCENES),$(call eco_spef,$(1),$(c))) \
    $(ECO_SCRIPTS) eco/round.tcl eco/$(STEPPING)/round$(2).tcl FORCE
	$$(call stamp,$(PNR) $(ECO_PERIOD))

$(ECO_BUILD)/round$(2)/5_route.odb: $(ECO_BUILD)/round$(2)/.round
	@mkdir -p $(ECO_BUILD)/round$(2)/views
	cp $(addprefix $(ECO_START)/views/,$(ECO_VIEWS)) $(ECO_BUILD)/round$(2)/views/
	$$(call eco_run,$(ECO_BUILD)/round$(2),round,FLOW_BUILD=$(ECO_BUILD)/round$(2) FLOW_SDC=$(LAYOUT_SDC) \
	  FLOW_HOOKS=$(PNR_HOOKS) CLK_PERIOD=$(ECO_PERIOD) ECO_START=$(ECO_BUILD)/round$(1)/6_final.odb \
	  ECO_SPEFS='$(foreach c,$(ECO_SCENES),$(c) $(call eco_spef,$(1),$(c)))' ECO_EDITS=eco/$(STEPPING)/round$(2).tcl \
	  $(PNR) eco/round.tcl)

$(ECO_BUILD)/round$(2)/6_final.odb: $(ECO_BUILD)/round$(2)/5_route.odb flow/finish.tcl flow/libraries.tcl
	$$(call eco_run,$(ECO_BUILD)/round$(2),6_final,FLOW_BUILD=$(ECO_BUILD)/round$(2) FLOW_HOOKS=$(PNR_HOOKS) \
	  $(PNR) flow/finish.tcl)

$(ECO_BUILD)/round$(2)/6_final.gds: $(ECO_BUILD)/round$(2)/6_final.odb flow/gds.py
	$$(call eco_run,$(ECO_BUILD)/round$(2),6_gds,$(GDS_PYTHON) flow/gds.py --def $(ECO_BUILD)/round$(2)/6_final.def \
	  --top ctg --layer-map $(LAYER_MAP) --lef $(TECH_LEF) $(addprefix $(ECO_START)/views/,$(filter %.lef,$(ECO_VIEWS))) \
	  --gds $(CELL_GDS) $(MACRO_GDS) --out $$@)

# The views take the stepping's func constraints.
$(addprefix $(ECO_BUILD)/round$(2)/views_out/,$(ECO_HANDOFF)) &: $(ECO_BUILD)/round$(2)/6_final.odb $(ECO_SDC) \
    $(SHIFT_SDC) flow/views.tcl flow/mode_sdc.tcl
	$$(foreach c,$(CORNERS),$$(call eco_run,$(ECO_BUILD)/round$(2),views_$$(c),FLOW_BUILD=$(ECO_BUILD)/round$(2) \
	  FLOW_HOOKS=$(PNR_HOOKS) FLOW_SDC=$(ECO_SDC) VIEW_CORNER=$$(c) $(PNR) flow/views.tcl)$$(newline))
	$$(call eco_run,$(ECO_BUILD)/round$(2),views_shift,FLOW_BUILD=$(ECO_BUILD)/round$(2) FLOW_HOOKS=$(PNR_HOOKS) \
	  MODE_SDC=$(SHIFT_SDC) MODE_NAME=shift $(PNR) flow/mode_sdc.tcl)

eco-round$(2): $(ECO_BUILD)/round$(2)/6_final.gds $(addprefix $(ECO_BUILD)/round$(2)/views_out/,$(ECO_HANDOFF)) \
    eco-check-round$(2) eco-timing-round$(2)

eco-check-round$(2): $(ECO_BUILD)/round$(2)/6_final.odb
	$(ECO_CHECK) --frozen $(ECO_START)/6_final.def --before $(ECO_BUILD)/round$(1)/6_final.def \
	  --round $(ECO_BUILD)/round$(2)/6_final.def > $(ECO_BUILD)/round$(2)/check.txt 2>&1 || \
	  { cat $(ECO_BUILD)/round$(2)/check.txt; exit 1; }
	cat $(ECO_BUILD)/round$(2)/check.txt

eco-timing-round$(2): $(foreach c,$(ECO_SCENES),$(call eco_spef,$(2),$(c)))
	$$(call eco_timing,$(2))

# The netlist proof of the round against the frozen netlist.
eco-equiv-round$(2): $(addprefix $(ECO_BUILD)/round$(2)/views_out/,$(ECO_HANDOFF))
	$$(call eco_equiv,$(ECO_BUILD)/round$(2))
endef

define newline


endef

# TIMING OF A ROUND
# Both modes at ss and ff, one session each, with the ends of each class
# under ECO_NEAR_NS. The worst path of each class, and the path to each end
# of ECO_AIMED, go in full into the session's .paths file.
# $(call eco_timing,round)
define eco_timing
	@mkdir -p $(ECO_BUILD)/round$(1)/logs
	@$(foreach m,$(ECO_MODES),$(foreach c,$(ECO_SCENES), \
	  log=$(ECO_BUILD)/round$(1)/logs/timing_$(firstword $(subst :, ,$(m)))_$(c); \
	  FLOW_BUILD=$(ECO_BUILD)/round$(1) FLOW_HOOKS=$(PNR_HOOKS) TIMING_CORNER=$(c) \
	  TIMING_DB=$(ECO_BUILD)/round$(1)/6_final.odb TIMING_SPEF=$(call eco_spef,$(1),$(c)) \
	  TIMING_SDC=$(word 2,$(subst :, ,$(m))) TIMING_SLACK_MAX=$(ECO_NEAR_NS) TIMING_REPORT=$$log.ends \
	  TIMING_PATHS=$$log.paths TIMING_ENDS='$(ECO_AIMED)' \
	  $(PNR) eco/timing.tcl > $$log.log 2>&1 || { tail -20 $$log.log; exit 1; }; \
	  echo "mode $(firstword $(subst :, ,$(m))), $(ECO_PARASITICS) parasitics"; \
	  grep -A5 -E '^$(c) (setup|hold)' $$log.log | grep -v '^--';))
endef

eco-timing-round0: $(foreach c,$(ECO_SCENES),$(call eco_spef,0,$(c)))
	$(call eco_timing,0)

# EQUIVALENCE
# Each round's finished netlist against the frozen one, scan chains and
# clock tree included, and against the RTL in mission mode.
define eco_equiv
	$(EQUIV_NETLISTS) $(ECO_START)/views_out/ctg.v $(1)/views_out/ctg.v $(1)/equiv
	$(EQUIV_LAYOUT) $(1)/views_out/ctg.v $(1)/equiv_rtl $(THREADS)
endef

eco-equiv: $(foreach n,$(ECO_ROUNDS),eco-equiv-round$(n))

eco-check: $(foreach n,$(ECO_ROUNDS),eco-check-round$(n))

$(foreach n,$(ECO_ROUNDS),$(eval $(call eco_round,$(word $(n),0 $(ECO_ROUNDS)),$(n))))
$(foreach n,0 $(ECO_ROUNDS),$(eval $(call eco_parasitics,$(n))))

# CHECK OF THE CHECK
# The ECO check must refuse a copy of the last round with one macro shifted
# by a site and one clock buffer of the tree a size smaller.
eco-check-bad: $(ECO_LAST)/6_final.odb
	@mkdir -p $(ECO_BUILD)/bad
	awk '!macro && / sky130_sram_[^ ]+ \+ FIXED \( / { $$7 += 460; macro = 1 } \
	  !buffer && /^ +- clkbuf_[0-9_]+clk sky130_fd_sc_hd__clkbuf_16 / { sub(/clkbuf_16 /, "clkbuf_8 "); buffer = 1 } \
	  { print }' $(ECO_LAST)/6_final.def > $(ECO_BUILD)/bad/6_final.def
	@if $(ECO_CHECK) --frozen $(ECO_START)/6_final.def --round $(ECO_BUILD)/bad/6_final.def \
	    > $(ECO_BUILD)/bad/check.txt 2>&1; then \
	  cat $(ECO_BUILD)/bad/check.txt; echo "eco-check-bad: the check passed a moved macro and a resized clock buffer"; exit 1; \
	elif ! grep -q '^BREACH macro' $(ECO_BUILD)/bad/check.txt || ! grep -q '^BREACH clock tree cell' $(ECO_BUILD)/bad/check.txt; then \
	  cat $(ECO_BUILD)/bad/check.txt; echo "eco-check-bad: the check failed, but not on both breaks"; exit 1; \
	else \
	  grep -E '^(BREACH|ECO CHECK)' $(ECO_BUILD)/bad/check.txt; \
	  echo "eco-check-bad: the check refused the broken copy, as it must"; \
	fi

# OWN CHECKS ON THE LAST ROUND
# The clock report, the scan shift and the reset check take the last round's
# files as they stand, with BUILD pointed at its folder. They name no
# prerequisites, because the base's rules would then build that folder again
# from synthesis.
ECO_NETLIST = $(ECO_LAST)/views_out/ctg.v

eco-clock-report eco-scan: BUILD = $(ECO_LAST)
eco-scan: SCAN_NETLIST = $(ECO_NETLIST)

eco-clock-report:
	@$(call clock_report,$(CLOCK_INSERTION_NS) $(CLOCK_SKEW_NS) $(CLOCK_PORT_SPREAD_NS))

eco-scan:
	@mkdir -p $(SCAN_DIR)
	$(SCAN_CHAINS)
	$(call run,scan_shift,$(SCAN_SHIFT) $(SCAN_NETLIST))
	@grep -E '^chain|passed,' $(BUILD)/logs/scan_shift.log
	$(call run,reset_check,$(RESET_CHECK) $(SCAN_NETLIST))
	@grep -E '^(checked|read|pix_tready|reset check)' $(BUILD)/logs/reset_check.log

# SIGN-OFF OF THE STEPPING
# The rounds, then the whole sign-off of the last round and our own checks on
# it. Every step runs, and the target fails at the end if any missed. The
# sign-off stands on a line without $(MAKE), because make -n runs such lines.
ECO_SIGNOFF_OUT = $(ECO_BUILD)/signoff
ECO_MISSED = $(ECO_BUILD)/missed.txt

eco-signoff:
	$(MAKE) eco
	@rm -f $(ECO_MISSED)
	$(ECO_SIGNOFF) -j $(SIGNOFF_JOBS) -D round=$(lastword $(ECO_ROUNDS)) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) || echo sign-off >> $(ECO_MISSED)
	$(MAKE) eco-check eco-check-bad || echo eco-check >> $(ECO_MISSED)
	$(MAKE) eco-clock-report || echo clock-report >> $(ECO_MISSED)
	$(MAKE) eco-equiv || echo equivalence >> $(ECO_MISSED)
	$(MAKE) eco-scan || echo scan-shift or reset-check >> $(ECO_MISSED)
	@if [ -s $(ECO_MISSED) ]; then echo "eco-signoff: missed $$(paste -sd, $(ECO_MISSED))"; exit 1; fi

# RELEASE BARS OF THE STEPPING
# On the last round that eco-signoff left.
eco-release:
	$(ECO_SIGNOFF) -j $(SIGNOFF_JOBS) -D round=$(lastword $(ECO_ROUNDS)) --release --out $(ECO_BUILD)/signoff-release
