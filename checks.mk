# CHECKS AND CI
# Included by the Makefile. Sign-off runs each get their own folder, because
# a run empties its folder first.
SIGNOFF ?= signoff
# Cores of a whole sign-off run of a stepping. The layouts take THREADS.
SIGNOFF_JOBS ?= 8
SIGNOFF_CONFIG = signoff/$(LEVEL).toml
# The feed points, which every level on the base's grid shares and the
# compact derivative gives in its own configuration
POWER_CONFIG = $(if $(filter ctg_compact,$(LEVEL)),$(SIGNOFF_CONFIG),signoff/ctg_feed.toml)
SIGNOFF_OUT = build/signoff
# The runs of a derivative go to folders named after it.
LEVEL_PREFIX = $(if $(LEVEL_SETTINGS),$(LEVEL)-)
# Every level that make signoff and CI lay out from the netlist
LEVELS = ctg ctg_compact ctg_b0
LAYOUT_NETLIST = $(BUILD)/4_groute.v

.PHONY: cases model-check bench function early netlist equiv ci loop-timing equiv-final signoff release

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

# FUNCTION AT ANOTHER WINDOW SIZE
# The function checks of the sign-off command on the design at another
# accepted size, whose merge-split builds the skip and drain that 20 slots
# leave out (signoff/ctg_slots.toml).
FUNCTION_SLOTS ?= 8
FUNCTION_SLOTS_DIR = build/slots_function/$(FUNCTION_SLOTS)

.PHONY: function-slots

function-slots:
	$(PYTHON) tests/slots/size_design.py --design design.json --slots $(FUNCTION_SLOTS) --out $(FUNCTION_SLOTS_DIR)
	$(SIGNOFF) run signoff/ctg_slots.toml -D slots=$(FUNCTION_SLOTS) --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_OUT)/function-slots$(FUNCTION_SLOTS)

# WINDOW SIZES
# The testbench's workload run, which fails on any pixel stall, at every
# accepted size on scattered candidates: 16 rows of 110 (scattered), one strip
# of 64 rows of 110 (tall) and 16 rows of 120 (crowded). The size goes in
# through a defparam top, because the bench instantiates ctg as it stands. A
# size listed as slots_N in signoff/pending is a known miss. The refusal run
# gives the same check the dense case, which stalls at any size.
SLOT_SIZES ?= 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28
SLOT_CASES ?= scattered tall crowded
SLOT_DIR = build/slots
BENCH_SOURCES = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
SLOT_RUN = $(SIM) $(GATE_MODELS) $(BENCH_SOURCES) {top} --top ctg_tb --top slot_count --seed 1 +test=workload +seed=13
# Simulator runs at a time in the size checks
SIM_JOBS ?= 8
SLOT_CHECK = $(PYTHON) tests/slots/slot_sizes.py --pending signoff/pending --jobs $(SIM_JOBS)

.PHONY: slot-sizes slot-sizes-bad

slot-sizes:
	$(foreach case,$(SLOT_CASES),$(SLOT_CHECK) --sizes $(SLOT_SIZES) --out $(SLOT_DIR)/$(case) -- $(SLOT_RUN) +case=$(case) &&) true

slot-sizes-bad:
	@if $(SLOT_CHECK) --sizes 20 --out $(SLOT_DIR)/bad -- $(SLOT_RUN) +case=dense > $(SLOT_DIR)-bad.log 2>&1; then \
	  cat $(SLOT_DIR)-bad.log; echo "slot-sizes-bad: the check passed a stalled stream"; exit 1; \
	elif ! grep -qE '^ +20 .*failed: .*stalled the stream' $(SLOT_DIR)-bad.log; then \
	  cat $(SLOT_DIR)-bad.log; echo "slot-sizes-bad: the check failed, but not on the stall"; exit 1; \
	else \
	  grep -E '^ +20 ' $(SLOT_DIR)-bad.log; echo "slot-sizes-bad: the check refused the stalled stream, as it must"; \
	fi

# LONG STRIPS
# One strip of 256 rows of 110 scattered candidates at every accepted size,
# more beats than the testbench's pixel source holds. tests/slots/strip_tb.sv
# streams the beats from the case file and fails on any stall or wrong
# record. The refusal runs give it a copy of the case with one template
# record changed, and the dense case, which stalls at any size.
LONG_SIZES ?= $(SLOT_SIZES)
LONG_CASE = --rows 256 --per-row 110 --seed 1
LONG_DIR = build/long_strips
LONG_RUN = $(SIM) $(GATE_MODELS) $(filter-out tb/ctg_tb.sv,$(BENCH_SOURCES)) tests/slots/strip_tb.sv {top} \
  --top strip_tb --top slot_count --seed 1 +case_dir={case}
LONG_CHECK = $(PYTHON) tests/slots/long_strips.py --jobs $(SIM_JOBS)

.PHONY: long-strips long-strips-bad

long-strips:
	$(LONG_CHECK) --sizes $(LONG_SIZES) $(LONG_CASE) --out $(LONG_DIR) -- $(LONG_RUN)

long-strips-bad:
	@mkdir -p $(LONG_DIR)/bad
	@if $(LONG_CHECK) --sizes 20 $(LONG_CASE) --alter 1000 --out $(LONG_DIR)/bad/altered -- $(LONG_RUN) \
	    > $(LONG_DIR)/bad/altered.log 2>&1; then \
	  cat $(LONG_DIR)/bad/altered.log; echo "long-strips-bad: the check passed a changed template record"; exit 1; \
	elif ! grep -qE '^ +20 .*failed: .*1 of [0-9]+ records missing.*1 record not expected' $(LONG_DIR)/bad/altered.log; then \
	  cat $(LONG_DIR)/bad/altered.log; echo "long-strips-bad: the check failed, but not on the changed record"; exit 1; \
	fi
	@if $(LONG_CHECK) --sizes 20 --case tests/cases/dense --out $(LONG_DIR)/bad/dense -- $(LONG_RUN) \
	    > $(LONG_DIR)/bad/dense.log 2>&1; then \
	  cat $(LONG_DIR)/bad/dense.log; echo "long-strips-bad: the check passed a stalled stream"; exit 1; \
	elif ! grep -qE '^ +20 +[1-9][0-9]* +failed: .*[0-9]+ stall clocks' $(LONG_DIR)/bad/dense.log; then \
	  cat $(LONG_DIR)/bad/dense.log; echo "long-strips-bad: the check failed, but not on the stall"; exit 1; \
	fi
	@grep -hE '^ +20 ' $(LONG_DIR)/bad/altered.log $(LONG_DIR)/bad/dense.log
	@echo "long-strips-bad: the check refused the changed record and the stalled stream, as it must"

# STALL DRAWS
# Many draws of scattered strips back to back, each strip drawn on its own,
# run at several sizes in tests/slots/strip_tb.sv; the plan's stall figures
# come from these runs. They run outside CI. The output folder names the
# settings, and the log and results.csv stay there.
DRAW_STRIPS ?= 24
DRAW_ROWS ?= 2
DRAW_PER_ROW ?= 110
DRAW_COUNT ?= 100
DRAW_SEED ?= 100000
DRAW_SIZES ?= $(SLOT_SIZES)
DRAW_JOBS ?= 12
DRAW_DIR = build/stall_draws/$(DRAW_STRIPS)x$(DRAW_ROWS)x$(DRAW_PER_ROW)_seed$(DRAW_SEED)

.PHONY: stall-draws

stall-draws:
	@mkdir -p $(DRAW_DIR)
	$(PYTHON) tests/slots/stall_draws.py --strips $(DRAW_STRIPS) --rows $(DRAW_ROWS) --per-row $(DRAW_PER_ROW) \
	  --draws $(DRAW_COUNT) --first-seed $(DRAW_SEED) --sizes $(DRAW_SIZES) --jobs $(DRAW_JOBS) --out $(DRAW_DIR) \
	  -- $(LONG_RUN) $(SIM_ONE_THREAD) > $(DRAW_DIR)/summary.log 2>&1; status=$$?; cat $(DRAW_DIR)/summary.log; exit $$status

# EARLY SIGN-OFF ON THE PLACED DESIGN
early: $(BUILD)/3_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def --out $(SIGNOFF_OUT)/$(LEVEL_PREFIX)early

# EQUIVALENCE OF THE LAST LAYOUT NETLIST
netlist: $(LAYOUT_NETLIST)

$(LAYOUT_NETLIST): $(BUILD)/4_groute.odb flow/write_netlist.tcl
	$(call run,write_netlist,$(FLOW_ENV) FLOW_DB=$(BUILD)/4_groute.odb NETLIST_OUT=$@ $(PNR) flow/write_netlist.tcl)

equiv: $(LAYOUT_NETLIST)
	$(EQUIV_LAYOUT) $(LAYOUT_NETLIST) $(BUILD)/equiv $(THREADS)

# EQUIVALENCE WITH THE CLOCK TREE
# Every register of the netlist, clock-gate latches included, is paired with
# one of the reference. The routed netlist is the last of the CI flow. The
# rounds of a timing ECO prove their netlists against the frozen one with
# EQUIV_NETLISTS.
ROUTED_NETLIST ?= $(BUILD)/6_final.v
EQUIV_BAD_DIR = $(BUILD)/equiv_bad
EQUIV_BAD_PIN ?= GATE
EQUIV_BAD_NET ?=

.PHONY: equiv-routed equiv-routed-bad equiv-final-bad equiv-netlists-bad

$(ROUTED_NETLIST): $(BUILD)/6_final.odb flow/write_netlist.tcl
	$(call run,write_routed_netlist,$(FLOW_ENV) FLOW_DB=$(BUILD)/6_final.odb NETLIST_OUT=$@ $(PNR) flow/write_netlist.tcl)

equiv-routed: $(ROUTED_NETLIST)
	$(EQUIV_LAYOUT) $(ROUTED_NETLIST) $(BUILD)/equiv_routed $(THREADS)

# $(call equiv_refused,name,netlist,proof): the proof, given a netlist and an
# output folder, must pass the netlist and fail with a verdict (exit 1 or 2)
# on a copy that has one clock gate's EQUIV_BAD_PIN on another net.
# The pass comes first, because a stale RTL would also fail the copy.
define equiv_refused
@mkdir -p $(EQUIV_BAD_DIR)/$(1)
$(PYTHON) tests/equiv/move_gate_pin.py $(2) --pin $(EQUIV_BAD_PIN) $(if $(EQUIV_BAD_NET),--net $(EQUIV_BAD_NET)) \
  --out $(EQUIV_BAD_DIR)/$(1)/moved.v
@if ! $(3) $(2) $(EQUIV_BAD_DIR)/$(1)/intact > $(EQUIV_BAD_DIR)/$(1)/intact.log 2>&1; then \
  tail -20 $(EQUIV_BAD_DIR)/$(1)/intact.log; echo "equiv $(1): the proof fails the netlist itself"; exit 1; \
elif $(3) $(EQUIV_BAD_DIR)/$(1)/moved.v $(EQUIV_BAD_DIR)/$(1)/proof > $(EQUIV_BAD_DIR)/$(1)/proof.log 2>&1; then \
  echo "equiv $(1): the proof passed a clock gate with its $(EQUIV_BAD_PIN) pin moved"; exit 1; \
elif ! grep -qE '^equivalence: .*\(exit [12]\)' $(EQUIV_BAD_DIR)/$(1)/proof.log; then \
  tail -20 $(EQUIV_BAD_DIR)/$(1)/proof.log; echo "equiv $(1): the proof stopped without a verdict"; exit 1; \
else \
  grep -h '^equivalence:' $(EQUIV_BAD_DIR)/$(1)/intact.log $(EQUIV_BAD_DIR)/$(1)/proof.log; \
  echo "equiv $(1): the proof failed on the broken copy, as it must"; \
fi
endef

equiv-routed-bad: $(ROUTED_NETLIST)
	$(call equiv_refused,routed,$(ROUTED_NETLIST),$(EQUIV_LAYOUT) --threads $(THREADS))

equiv-final-bad:
	$(call equiv_refused,final,$(FINAL_NETLIST),$(EQUIV_LAYOUT) --threads $(THREADS))

equiv-netlists-bad:
	$(call equiv_refused,netlists,$(FINAL_NETLIST),$(EQUIV_NETLISTS) $(FINAL_NETLIST))

# CI
# The function checks and synthesis, then the layout checks of every level
# side by side, each on its own share of the cores. Four levels side by side
# fill much of a CI host's disk, so a sign-off run's folder goes once its
# verdict is printed: no later step reads it.
CI_LAYOUTS = $(addprefix ci-,$(addsuffix -layout,$(LEVELS)))
# The levels' flows, B1's bench, and B1's change beside B0's sign-off run
CI_JOBS = 5

.PHONY: ci-layout ci-route $(addprefix ci-,$(LEVELS) $(METAL_ECOS)) $(CI_LAYOUTS)

ci:
	$(MAKE) model-check
	$(MAKE) function
	$(MAKE) slot-sizes slot-sizes-bad long-strips long-strips-bad
	$(MAKE) synth
	$(MAKE) -j $(CI_JOBS) -Orecurse $(addprefix ci-,$(LEVELS) $(METAL_ECOS))

# B0's GDS is made with its layout, so that B1's change can start while the
# sign-off command checks B0's routing.
$(CI_LAYOUTS): ci-%-layout:
	$(MAKE) -j1 LEVEL=$* ci-layout $(if $(filter ctg_b0,$*),gds)

$(addprefix ci-,$(LEVELS)): ci-%: ci-%-layout
	$(MAKE) -j1 LEVEL=$* ci-route

# B1's bench on the patched RTL, its change on B0's routed layout, the
# comparisons of its layout and masks with B0's, the proof of its netlist
# against the patched RTL, each with its refusal of a broken copy, and the
# sign-off command's frozen, routing and slack checks. A routing and slack
# run takes up to 15 GB, so B1's waits for B0's, and no more than three run
# at once.
ci-ctg_b1: ci-ctg_b1-change ci-ctg_b0
	$(SIGNOFF) run signoff/ctg_b1.toml --only lock,frozen,routing,slack --out $(SIGNOFF_OUT)/ctg_b1-route
	rm -rf $(SIGNOFF_OUT)/ctg_b1-route

.PHONY: ci-ctg_b1-change

ci-ctg_b1-change: ci-ctg_b1-bench ci-ctg_b0-layout
	$(MAKE) -j1 THREADS=$(THREADS) b1-eco
	$(MAKE) -j1 b1-compare b1-compare-bad b1-masks b1-masks-bad
	$(MAKE) -j1 THREADS=$(THREADS) b1-equiv b1-equiv-bad

# It needs no layout, so it runs beside the levels' flows.
.PHONY: ci-ctg_b1-bench

ci-ctg_b1-bench:
	$(MAKE) -j1 b1-source
	$(SIGNOFF) run signoff/ctg_b1.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ctg_b1-bench
	rm -rf $(SIGNOFF_OUT)/ctg_b1-bench

# The flow of one level at full size as far as it goes, the early run on the
# placed design, the floorplan check and its refusal of a bad input,
# equivalence of the last netlist, and the scan shift and reset checks on it
# with their refusal of broken copies. Then detailed routing, equivalence of
# the routed netlist with its clock tree and its refusal of a broken copy, the
# finished layout's utilization, and the feed points against the grid as
# built with their refusal of a stale copy. ci-route then runs the sign-off
# command's routing and slack checks against signoff/pending.
ci-layout:
	$(MAKE) THREADS=$(THREADS) groute picture
	$(MAKE) early
	rm -rf $(SIGNOFF_OUT)/$(LEVEL_PREFIX)early
	$(MAKE) check-floorplan check-floorplan-bad
	$(MAKE) equiv
	$(MAKE) scan-shift scan-shift-bad reset-check reset-check-bad
	$(MAKE) final
	$(MAKE) equiv-routed equiv-routed-bad
	$(MAKE) check-utilization check-power-sources check-power-sources-bad

ci-route:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,routing,slack --out $(SIGNOFF_OUT)/$(LEVEL_PREFIX)route
	rm -rf $(SIGNOFF_OUT)/$(LEVEL_PREFIX)route

# SCAN SHIFT AND RESET ON THE LAYOUT NETLIST
# SCAN_NETLIST may name a later netlist of the same layout. The cells run
# from their functional models with no delay, and every run starts from X.
SCAN_NETLIST ?= $(LAYOUT_NETLIST)
SCAN_BAD_CHAIN ?= 3
SCAN_DIR = $(BUILD)/scan
RESET_DIR = $(BUILD)/reset
GATE_MODELS = +define+FUNCTIONAL +define+UNIT_DELAY= \
  $(KIT)/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
  $(foreach m,$(MACROS),$(KIT)/sky130_sram_macros/verilog/$(m).v)
SCAN_CHAINS = $(PYTHON) tests/scan/scan_chains.py $(SCAN_NETLIST) --lengths $(SCAN_DIR)/chain_lengths.txt \
  $(if $(wildcard $(BUILD)/3_2_scan_chains.tcl),--order $(BUILD)/3_2_scan_chains.tcl)
SCAN_SHIFT = $(SIM) $(GATE_MODELS) tests/scan/scan_shift_tb.sv --top scan_shift_tb --seed 1 \
  +chains=$(SCAN_DIR)/chain_lengths.txt
RESET_CHECK = $(SIM) $(GATE_MODELS) tests/reset/reset_check_tb.sv --top reset_check_tb --seed 1

.PHONY: scan-shift scan-shift-bad reset-check reset-check-bad

scan-shift: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)
	$(SCAN_CHAINS)
	$(call run,scan_shift,$(SCAN_SHIFT) $(SCAN_NETLIST))
	@grep -E '^chain|passed,' $(BUILD)/logs/scan_shift.log

# The shift must fail on a copy in which one flop of a chain takes the scan
# input of the flop before it, so that the chain is one flop short.
scan-shift-bad: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR) $(BUILD)/logs
	$(SCAN_CHAINS) --bypass $(SCAN_BAD_CHAIN) --bypass-out $(SCAN_DIR)/bypassed.v
	@if $(SCAN_SHIFT) $(SCAN_DIR)/bypassed.v > $(BUILD)/logs/scan_shift_bad.log 2>&1; then \
	  echo "scan-shift-bad: the shift passed a chain that is one flop short"; exit 1; \
	elif ! grep -qE '^chain +$(SCAN_BAD_CHAIN): .*failed' $(BUILD)/logs/scan_shift_bad.log || \
	  ! grep -q '^15 passed, 1 failed' $(BUILD)/logs/scan_shift_bad.log; then \
	  tail -40 $(BUILD)/logs/scan_shift_bad.log; \
	  echo "scan-shift-bad: the run failed, but not on chain $(SCAN_BAD_CHAIN) alone"; exit 1; \
	else \
	  grep -E '^chain +$(SCAN_BAD_CHAIN):|passed,' $(BUILD)/logs/scan_shift_bad.log; \
	  echo "scan-shift-bad: the shift failed on the broken copy, as it must"; \
	fi

reset-check: $(SCAN_NETLIST)
	$(call run,reset_check,$(RESET_CHECK) $(SCAN_NETLIST))
	@grep -E '^(checked|read|pix_tready|reset check)' $(BUILD)/logs/reset_check.log

# The check must fail on a copy in which the flop driving tmpl_tvalid has
# its reset tied off. tmpl_tready is held low after reset, so the unknown
# value recirculates instead of being overwritten.
reset-check-bad: $(SCAN_NETLIST)
	@mkdir -p $(RESET_DIR) $(BUILD)/logs
	$(PYTHON) tests/reset/cut_reset.py $(SCAN_NETLIST) --port tmpl_tvalid --out $(RESET_DIR)/uncleared.v
	@if $(RESET_CHECK) $(RESET_DIR)/uncleared.v > $(BUILD)/logs/reset_check_bad.log 2>&1; then \
	  echo "reset-check-bad: the check passed a tmpl_tvalid flop without reset"; exit 1; \
	elif ! grep -q 'tmpl_tvalid is x' $(BUILD)/logs/reset_check_bad.log; then \
	  tail -40 $(BUILD)/logs/reset_check_bad.log; \
	  echo "reset-check-bad: the run failed, but not on tmpl_tvalid"; exit 1; \
	else \
	  grep -E '^(checked|reset check)' $(BUILD)/logs/reset_check_bad.log; \
	  echo "reset-check-bad: the check failed on the broken copy, as it must"; \
	fi

# MERGE-SPLIT LOOP AT THE 104 MHZ STEPPING
loop-timing: $(BUILD)/3_place.odb
	$(call run,loop_timing,$(FLOW_ENV) FLOW_DB=$(BUILD)/3_place.odb CLK_PERIOD=9.615 $(PNR) flow/loop_timing.tcl)
	@grep -E "Startpoint|Endpoint|data arrival|slack" $(BUILD)/logs/loop_timing.log

# SIGN-OFF
# Rebuilds each level to GDS and its views, runs its whole sign-off, then our
# own checks on its final layout. The 104 MHz and 110 MHz steppings take the
# base's layout as the frozen base (eco-signoff of each), and B1 takes B0's
# finished layout (b1-signoff), so each waits for that layout only, not for
# its sign-off. The levels follow each other, or run SIGNOFF_LEVELS at a time,
# and the target fails at the end if anything missed in any of them.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures.
FINAL_NETLIST = $(BUILD)/views_out/ctg.v
SIGNOFF_FLAGS ?=
SIGNOFF_MISSED = $(SIGNOFF_OUT)/missed.txt
# The ECO steppings of the base, each a level of its own in sign-off and
# release
STEPPINGS = ctg_104 ctg_110
# The metal-only change of revision B, on B0's finished layout
METAL_ECOS = ctg_b1
SIGNOFF_ALL = $(LEVELS) $(STEPPINGS) $(METAL_ECOS)
# Levels whose whole sign-offs run at once, and the cores of each. One whole
# sign-off of the derivative took up to 26 GB with 8 cores, so the levels
# take turns unless SIGNOFF_LEVELS is given on a machine with room for more.
# LEVEL_JOBS shares the 15 cores out among the levels that run at once.
SIGNOFF_LEVELS ?= 1
LEVEL_JOBS ?= $(if $(filter 1,$(SIGNOFF_LEVELS)),8,$(shell expr 15 / $(SIGNOFF_LEVELS)))

.PHONY: signoff-level $(addprefix signoff-,$(SIGNOFF_ALL)) $(addprefix layout-,$(LEVELS))

equiv-final: views
	$(EQUIV_LAYOUT) $(FINAL_NETLIST) $(BUILD)/equiv_final $(THREADS)

# Every step runs, and the target fails at the end if any missed. The
# sign-off stands on a line without $(MAKE), because make -n runs such lines.
signoff:
	$(MAKE) synth
	@mkdir -p $(SIGNOFF_OUT); rm -f $(SIGNOFF_MISSED)
	$(MAKE) -j $(SIGNOFF_LEVELS) SIGNOFF_JOBS=$(LEVEL_JOBS) $(addprefix signoff-,$(SIGNOFF_ALL))
	@if [ -s $(SIGNOFF_MISSED) ]; then echo "signoff: missed $$(paste -sd, $(SIGNOFF_MISSED))"; exit 1; fi

# A level's layout, once, for its own sign-off and for the steppings on it
$(addprefix layout-,$(LEVELS)): layout-%:
	$(MAKE) -j1 LEVEL=$* gds views || echo "$* (layout)" >> $(SIGNOFF_MISSED)

$(addprefix signoff-,$(LEVELS)): signoff-%: layout-%
	$(MAKE) -j1 LEVEL=$* signoff-level || echo "$* (sign-off)" >> $(SIGNOFF_MISSED)

$(addprefix signoff-,$(STEPPINGS)): signoff-%: layout-ctg
	$(MAKE) -j1 eco-signoff STEPPING=$* || echo "$* (eco-signoff)" >> $(SIGNOFF_MISSED)

# B0 keeps the base's ports, pins and outline, which its sign-off compares
# with the base's finished layout.
signoff-ctg_b0: layout-ctg

signoff-ctg_b1: layout-ctg_b0
	$(MAKE) -j1 b1-signoff || echo "ctg_b1 (b1-signoff)" >> $(SIGNOFF_MISSED)

signoff-level:
	$(MAKE) gds views
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(LEVEL) || echo "$(LEVEL) sign-off" >> $(SIGNOFF_MISSED)
	$(MAKE) check-floorplan check-utilization || echo "$(LEVEL) floorplan or utilization" >> $(SIGNOFF_MISSED)
	$(MAKE) check-power-sources || echo "$(LEVEL) feed points" >> $(SIGNOFF_MISSED)
	$(MAKE) clock-report || echo "$(LEVEL) clock-report" >> $(SIGNOFF_MISSED)
	$(MAKE) equiv-final || echo "$(LEVEL) equivalence" >> $(SIGNOFF_MISSED)
	$(MAKE) SCAN_NETLIST=$(FINAL_NETLIST) scan-shift reset-check || echo "$(LEVEL) scan-shift or reset-check" >> $(SIGNOFF_MISSED)

# RELEASE
# The release bars of every level, on the layouts that make signoff
# left in build/: nothing may be open in any. Every run is made, SIGNOFF_LEVELS
# at a time, and the target fails at the end if any missed.
RELEASE_MISSED = $(SIGNOFF_OUT)/release_missed.txt
# RELEASE_LEVELS takes the bars of some levels only, where the others'
# layouts are unchanged since their last release.
RELEASE_LEVELS ?= $(SIGNOFF_ALL)

.PHONY: $(addprefix release-,$(SIGNOFF_ALL))

release:
	@mkdir -p $(SIGNOFF_OUT); rm -f $(RELEASE_MISSED)
	$(MAKE) -j $(SIGNOFF_LEVELS) SIGNOFF_JOBS=$(LEVEL_JOBS) $(addprefix release-,$(RELEASE_LEVELS))
	@if [ -s $(RELEASE_MISSED) ]; then echo "release: missed $$(paste -sd, $(RELEASE_MISSED))"; exit 1; fi

$(addprefix release-,$(LEVELS)): release-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --release --out $(SIGNOFF_OUT)/$*-release || echo $* >> $(RELEASE_MISSED)

$(addprefix release-,$(STEPPINGS)): release-%:
	$(MAKE) -j1 eco-release STEPPING=$* || echo $* >> $(RELEASE_MISSED)

release-ctg_b1:
	$(MAKE) -j1 b1-release || echo ctg_b1 >> $(RELEASE_MISSED)

# README PICTURE
# The committed picture is the finished layout reduced to 400 pixels wide.
CONVERT ?= /usr/bin/convert

doc-picture: $(BUILD)/final.png
	$(CONVERT) $(BUILD)/final.png -resize 400x -colors 64 -strip doc/layout.png
