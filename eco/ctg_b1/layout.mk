# REVISION B1 LAYOUT
# The metal-only change on B0's routed database. B1 starts from copies of
# B0's finished database, DEF and GDS, which are hashed rather than named as
# prerequisites, so that make never builds B0 under it. The views and the
# hand-off files come from the base's own rules, with BUILD set to B1's
# folder and its finished database taken as it stands.
B1_BUILD = build/ctg_b1
B1_FROM ?= build/ctg_b0
B1_BASE = $(B1_BUILD)/base
B1_ECO = $(B1_BUILD)/eco
B1_NETLIST = $(B1_BUILD)/views_out/ctg.v
B1_LEVEL_SETTINGS = $(wildcard flow/ctg_b0.tcl)
B1_ENV = FLOW_BUILD=$(B1_BUILD) FLOW_HOOKS=$(PNR_HOOKS) FLOW_LEVEL_SETTINGS='$(B1_LEVEL_SETTINGS)'
B1_MAKE = $(MAKE) BUILD=$(B1_BUILD) $(if $(B1_LEVEL_SETTINGS),LEVEL=ctg_b0) THREADS=$(THREADS) \
  -o $(B1_BUILD)/6_final.odb
# The sessions read the run-time views of the macros and cells, which the
# base's rule makes in B1's folder.
B1_SESSION_VIEWS = $(B1_MAKE) $(B1_BUILD)/views/sky130_fd_sc_hd.lef

.PHONY: b1-start b1-eco b1-compare b1-compare-bad b1-masks b1-masks-bad b1-equiv b1-equiv-base b1-equiv-bad \
  b1-scan b1-scan-bad b1-clock-report b1-quick b1-signoff b1-release

# COPY OF THE BASE LAYERS
b1-start: $(B1_BASE)/6_final.odb

$(B1_BASE)/.inputs: FORCE
	@mkdir -p $(@D)
	@cd $(B1_FROM) && sha256sum 6_final.odb 6_final.def 6_final.gds > $(CURDIR)/$@.$$$$.new; \
	if cmp -s $(CURDIR)/$@.$$$$.new $(CURDIR)/$@; then rm -f $(CURDIR)/$@.$$$$.new; else mv $(CURDIR)/$@.$$$$.new $(CURDIR)/$@; fi

$(B1_BASE)/6_final.odb: $(B1_BASE)/.inputs
	cp $(B1_FROM)/6_final.def $(B1_FROM)/6_final.gds $(B1_BASE)/
	cp $(B1_FROM)/6_final.odb $@
	cd $(B1_BASE) && sha256sum -c --quiet .inputs

# ECO
# The patch takes the spares nearest the changed logic and writes the
# patched DEF without the changed nets' wiring, the list of those nets, the
# scan chain insertion and the register that the spare flop stands for.
$(B1_ECO)/patched.def: $(B1_BASE)/6_final.odb eco/ctg_b1/eco.tcl flow/settings.tcl flow/libraries.tcl \
    $(B1_LEVEL_SETTINGS)
	@mkdir -p $(B1_ECO)
	$(B1_SESSION_VIEWS)
	$(call eco_run,$(B1_BUILD),b1_eco,$(B1_ENV) ECO_BASE=$(B1_BASE)/6_final.odb ECO_OUT=$(B1_ECO) \
	  $(PNR) eco/ctg_b1/eco.tcl)
	@grep '^eco:' $(B1_BUILD)/logs/b1_eco.log

# HELD ROUTE
# The changed nets alone, on met1 to met3, with every other net's wiring held.
$(B1_ECO)/routed.def: $(B1_ECO)/patched.def eco/ctg_b1/route_held.tcl
	$(call eco_run,$(B1_BUILD),b1_route_held,$(B1_ENV) HELD_DEF=$(B1_ECO)/patched.def \
	  HELD_NETS=$(B1_ECO)/changed_nets.txt HELD_OUT=$@ HELD_DRC=$(B1_ECO)/route_drc.rpt \
	  HELD_ANTENNAS=$(B1_ECO)/route_antennas.rpt $(PNR) eco/ctg_b1/route_held.tcl)
	@grep -E '^(held|changed) nets|^Total wire length' $(B1_BUILD)/logs/b1_route_held.log
	@if [ -s $(B1_ECO)/route_drc.rpt ] || [ -s $(B1_ECO)/route_antennas.rpt ]; then \
	  rm -f $@; echo "b1: router markers or antenna faults, see $(B1_ECO)"; exit 1; \
	fi

# FINISHED LAYOUT
# The new wiring goes into the patched DEF, and the database is read from
# that DEF, which it must write again unchanged.
$(B1_ECO)/.finished: $(B1_ECO)/routed.def eco/ctg_b1/splice_routes.py eco/ctg_b1/load_layout.tcl
	$(PYTHON) eco/ctg_b1/splice_routes.py --patched $(B1_ECO)/patched.def --routed $(B1_ECO)/routed.def \
	  --nets $(B1_ECO)/changed_nets.txt --out $(B1_BUILD)/6_final.def
	$(call eco_run,$(B1_BUILD),b1_load,$(B1_ENV) LOAD_DEF=$(B1_BUILD)/6_final.def \
	  LOAD_ANTENNAS=$(B1_ECO)/antennas.rpt LOAD_DB=$(B1_BUILD)/6_final.odb LOAD_AGAIN=$(B1_ECO)/6_final_again.def \
	  $(PNR) eco/ctg_b1/load_layout.tcl)
	cmp $(B1_BUILD)/6_final.def $(B1_ECO)/6_final_again.def
	@if [ -s $(B1_ECO)/antennas.rpt ]; then echo "b1: antenna faults, see $(B1_ECO)/antennas.rpt"; exit 1; fi
	touch $@

# B0's chains as its own netlist has them, with the spare flop put in
$(B1_BASE)/6_final.v: $(B1_BASE)/6_final.odb flow/write_netlist.tcl
	$(B1_SESSION_VIEWS)
	$(call eco_run,$(B1_BUILD),b1_base_netlist,$(B1_ENV) FLOW_DB=$(B1_BASE)/6_final.odb NETLIST_OUT=$@ \
	  $(PNR) flow/write_netlist.tcl)

$(B1_BUILD)/3_2_scan_chains.tcl: $(B1_BASE)/6_final.v $(B1_ECO)/patched.def tests/scan/scan_chains.py
	$(PYTHON) tests/scan/scan_chains.py $(B1_BASE)/6_final.v --lengths $(B1_BASE)/chain_lengths.txt \
	  --write-order $@ --insertions $(B1_ECO)/scan_insertions.txt > $(B1_BUILD)/logs/b1_chain_order.log || \
	  { rm -f $@; cat $(B1_BUILD)/logs/b1_chain_order.log; exit 1; }
	@grep -E 'goes into|scan flops' $(B1_BUILD)/logs/b1_chain_order.log

# The GDS and the hand-off views of the finished layout
b1-eco: $(B1_ECO)/.finished $(B1_BUILD)/3_2_scan_chains.tcl
	$(B1_MAKE) gds views

# COMPARISON WITH THE BASE LAYERS
# Components, places, pins, grid and special nets as in B0, and every net
# with the same pins with the same wiring. The changed nets are listed.
B1_COMPARE_LAYOUTS = $(PYTHON) eco/ctg_b1/compare_layouts.py --lef $(TECH_LEF)
B1_COMPARE_BAD = $(B1_BUILD)/compare_bad

b1-compare: $(B1_ECO)/.finished
	@if $(B1_COMPARE_LAYOUTS) --base $(B1_BASE)/6_final.def --changed $(B1_BUILD)/6_final.def \
	    --nets $(B1_BUILD)/changed_nets.txt > $(B1_BUILD)/compare.txt; then \
	  cat $(B1_BUILD)/compare.txt; \
	else \
	  cat $(B1_BUILD)/compare.txt; exit 1; \
	fi

# The comparison must refuse a copy with one spare flop moved by a site and
# the first wire of the first routed net that keeps its pins moved by a met1
# track.
b1-compare-bad: $(B1_ECO)/.finished
	@mkdir -p $(B1_COMPARE_BAD)
	awk -v changed=$(B1_ECO)/changed_nets.txt 'BEGIN { while ((getline name < changed) > 0) skip[name] = 1 } \
	  /^COMPONENTS / { components = 1 } /^END COMPONENTS/ { components = 0 } \
	  /^NETS / { nets = 1 } /^END NETS/ { nets = 0 } \
	  components && !moved && /^ +- spare_[0-9]+_flop1 / && match($$0, /\( [0-9]+ /) { \
	    $$0 = substr($$0, 1, RSTART + 1) (substr($$0, RSTART + 2, RLENGTH - 3) + 460) substr($$0, RSTART + RLENGTH - 1); \
	    moved = 1 } \
	  nets && /^ +- / { name = $$2; gsub(/\\/, "", name) } \
	  nets && !shifted && !(name in skip) && /\+ ROUTED met1 \( [0-9]+ [0-9]+ \)/ && \
	    match($$0, /\( [0-9]+ [0-9]+ \)/) { \
	    split(substr($$0, RSTART + 2, RLENGTH - 4), point, " "); \
	    $$0 = substr($$0, 1, RSTART - 1) "( " point[1] " " (point[2] + 340) " )" substr($$0, RSTART + RLENGTH); \
	    shifted = 1 } \
	  { print }' $(B1_BUILD)/6_final.def > $(B1_COMPARE_BAD)/6_final.def
	@if $(B1_COMPARE_LAYOUTS) --base $(B1_BASE)/6_final.def --changed $(B1_COMPARE_BAD)/6_final.def \
	    > $(B1_COMPARE_BAD)/compare.txt 2>&1; then \
	  echo "b1-compare-bad: the comparison passed a moved spare flop and a moved wire"; exit 1; \
	elif ! grep -q '^FAIL  1 components changed, first spare_' $(B1_COMPARE_BAD)/compare.txt || \
	    ! grep -q '^FAIL  1 held nets with other wiring' $(B1_COMPARE_BAD)/compare.txt; then \
	  cat $(B1_COMPARE_BAD)/compare.txt; echo "b1-compare-bad: the comparison failed, but not on both breaks"; exit 1; \
	else \
	  grep -E '^(FAIL|LAYOUT)' $(B1_COMPARE_BAD)/compare.txt; \
	  echo "b1-compare-bad: the comparison refused the broken copy, as it must"; \
	fi

# MASKS
# The two GDS files layer by layer. met4, via4 and met5 must not change.
B1_COMPARE_MASKS = $(GDS_PYTHON) eco/ctg_b1/compare_masks.py --layer-map $(LAYER_MAP)

b1-masks:
	@if $(B1_COMPARE_MASKS) --base $(B1_BASE)/6_final.gds --changed $(B1_BUILD)/6_final.gds \
	    > $(B1_BUILD)/masks.txt 2>&1; then \
	  grep -vE ' 0\.000$$' $(B1_BUILD)/masks.txt; \
	else \
	  cat $(B1_BUILD)/masks.txt; exit 1; \
	fi

# The comparison must refuse a copy of B1's GDS with one square more on met4.
b1-masks-bad:
	@mkdir -p $(B1_COMPARE_BAD)
	$(B1_COMPARE_MASKS) --base $(B1_BASE)/6_final.gds --changed $(B1_BUILD)/6_final.gds --add-box 71/20 \
	  --out $(B1_COMPARE_BAD)/6_final.gds
	@if $(B1_COMPARE_MASKS) --base $(B1_BASE)/6_final.gds --changed $(B1_COMPARE_BAD)/6_final.gds \
	    > $(B1_COMPARE_BAD)/masks.txt 2>&1; then \
	  echo "b1-masks-bad: the comparison passed a square added on met4"; exit 1; \
	elif ! grep -q '^FAIL  met4 (71/20) changed' $(B1_COMPARE_BAD)/masks.txt; then \
	  cat $(B1_COMPARE_BAD)/masks.txt; echo "b1-masks-bad: the comparison failed, but not on met4"; exit 1; \
	else \
	  grep -E '^(masks changed|FAIL|MASK)' $(B1_COMPARE_BAD)/masks.txt; \
	  echo "b1-masks-bad: the comparison refused the broken copy, as it must"; \
	fi

# EQUIVALENCE
# B1's finished netlist against the patched RTL, with the spare flop in use
# named as the register that it stands for and the replaced event_edge
# registers, which only the scan chain still reads, left out. B0's netlist
# is proved against the base's RTL, with its spares left out alone.
b1-equiv-base: RTL_FILES =
b1-equiv b1-equiv-bad: RTL_FILES = $(B1_RTL)

b1-equiv-base: $(B1_BASE)/6_final.v
	$(EQUIV_LAYOUT) $(B1_BASE)/6_final.v $(B1_BUILD)/equiv_base $(THREADS)

b1-equiv: b1-equiv-base
	$(EQUIV_LAYOUT) --unread-registers --register-names $(B1_ECO)/register_names.txt \
	  $(B1_NETLIST) $(B1_BUILD)/equiv_rtl $(THREADS)

# The proof must fail with a verdict on a copy of B1's netlist whose new
# event flop takes a constant low on D, so that EDGE never moves.
b1-equiv-bad:
	@mkdir -p $(B1_BUILD)/equiv_bad
	awk -v flop="$$(cut -d' ' -f1 $(B1_ECO)/register_names.txt)" \
	  'index($$0, " " flop " (") { inside = 1 } \
	  inside && sub(/\.D\([^)]*\)/, ".D(1'"'"'b0)") { changed++ } \
	  inside && /\);/ { inside = 0 } \
	  { print } END { if (changed != 1) exit 1 }' $(B1_NETLIST) > $(B1_BUILD)/equiv_bad/ctg.v
	@if $(EQUIV_LAYOUT) --unread-registers --register-names $(B1_ECO)/register_names.txt \
	    $(B1_BUILD)/equiv_bad/ctg.v $(B1_BUILD)/equiv_bad/proof $(THREADS) > $(B1_BUILD)/logs/b1_equiv_bad.log 2>&1; then \
	  echo "b1-equiv-bad: the proof passed an event flop with its D tied low"; exit 1; \
	elif ! grep -qE '^equivalence: .*\(exit [12]\)' $(B1_BUILD)/logs/b1_equiv_bad.log; then \
	  tail -20 $(B1_BUILD)/logs/b1_equiv_bad.log; echo "b1-equiv-bad: the proof stopped without a verdict"; exit 1; \
	else \
	  grep '^equivalence:' $(B1_BUILD)/logs/b1_equiv_bad.log; \
	  echo "b1-equiv-bad: the proof failed on the broken copy, as it must"; \
	fi

# SCAN SHIFT AND RESET
# B1's finished netlist as it stands, with B1's chain order, which the
# checks take from B1's folder. The check of the chains must also refuse a
# copy with an hclk flop spliced into a clk chain.
b1-scan b1-scan-bad: BUILD = $(B1_BUILD)
b1-scan b1-scan-bad: SCAN_NETLIST = $(B1_NETLIST)

# The reset check reads ID too, so it runs from a copy that expects B1's.
B1_RESET_BENCH = $(B1_BUILD)/reset/reset_check_tb.sv

b1-scan: $(B1_BUILD)/3_2_scan_chains.tcl
	@mkdir -p $(SCAN_DIR) $(B1_BUILD)/reset
	$(SCAN_CHAINS)
	$(call run,scan_shift,$(SCAN_SHIFT) $(SCAN_NETLIST))
	@grep -E '^chain|passed,' $(BUILD)/logs/scan_shift.log
	sed "s/ID_VALUE = 32'h4354_4701;/ID_VALUE = 32'h4354_4702;/" tests/reset/reset_check_tb.sv > $(B1_RESET_BENCH)
	@if [ $$(diff tests/reset/reset_check_tb.sv $(B1_RESET_BENCH) | grep -c '^>') -ne 1 ]; then \
	  echo "b1-scan: the reset check's copy does not differ in its ID line alone"; exit 1; \
	fi
	$(call run,reset_check,$(subst tests/reset/reset_check_tb.sv,$(B1_RESET_BENCH),$(RESET_CHECK)) $(SCAN_NETLIST))
	@grep -E '^(checked|read|pix_tready|reset check)' $(BUILD)/logs/reset_check.log

b1-scan-bad: $(B1_BUILD)/3_2_scan_chains.tcl
	@mkdir -p $(SCAN_DIR)
	$(SCAN_CHAINS) --mix $(SCAN_BAD_CHAIN) --mix-out $(SCAN_DIR)/mixed.v > $(BUILD)/logs/scan_chains_mix.log
	@grep 'now goes ahead' $(BUILD)/logs/scan_chains_mix.log
	@if $(PYTHON) tests/scan/scan_chains.py $(SCAN_DIR)/mixed.v --lengths $(SCAN_DIR)/mixed_lengths.txt \
	    > $(BUILD)/logs/scan_chains_mixed.log 2>&1; then \
	  echo "b1-scan-bad: the chain check passed an hclk flop in a clk chain"; exit 1; \
	elif ! grep -q '^scan chains: chain $(SCAN_BAD_CHAIN) mixes clocks clk,hclk' $(BUILD)/logs/scan_chains_mixed.log; then \
	  cat $(BUILD)/logs/scan_chains_mixed.log; echo "b1-scan-bad: the check failed, but not on the mixed chain"; exit 1; \
	else \
	  grep 'mixes clocks' $(BUILD)/logs/scan_chains_mixed.log; \
	  echo "b1-scan-bad: the chain check refused the mixed chain, as it must"; \
	fi

# CLOCK TREE
# The change leaves the tree as B0 has it, with the spare flop on its leaf.
b1-clock-report: BUILD = $(B1_BUILD)

b1-clock-report:
	@$(call clock_report,$(CLOCK_INSERTION_NS) $(CLOCK_SKEW_NS) $(CLOCK_PORT_SPREAD_NS))

# SIGN-OFF
# The quick checks between layouts, and the whole sign-off with our own
# checks, every one of which runs before the target fails. The sign-off
# stands on a line without $(MAKE), because make -n runs such lines.
B1_MISSED = $(B1_BUILD)/missed.txt

b1-quick:
	$(SIGNOFF) run signoff/ctg_b1.toml --only frozen,slack,electrical -j $(THREADS) --out $(SIGNOFF_OUT)/b1-quick

b1-signoff:
	$(MAKE) b1-source b1-synth
	$(MAKE) b1-eco
	@rm -f $(B1_MISSED)
	$(SIGNOFF) run signoff/ctg_b1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ctg_b1 || echo sign-off >> $(B1_MISSED)
	$(MAKE) b1-compare b1-compare-bad || echo layout comparison >> $(B1_MISSED)
	$(MAKE) b1-masks b1-masks-bad || echo mask comparison >> $(B1_MISSED)
	$(MAKE) b1-equiv b1-equiv-bad || echo equivalence >> $(B1_MISSED)
	$(MAKE) b1-scan b1-scan-bad || echo scan-shift or reset-check >> $(B1_MISSED)
	$(MAKE) b1-clock-report || echo clock-report >> $(B1_MISSED)
	@if [ -s $(B1_MISSED) ]; then echo "b1-signoff: missed $$(paste -sd, $(B1_MISSED))"; exit 1; fi

b1-release:
	$(SIGNOFF) run signoff/ctg_b1.toml -j $(SIGNOFF_JOBS) --release --out $(SIGNOFF_OUT)/ctg_b1-release
