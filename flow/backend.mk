# BACK END
BACKEND = $(COMMON) flow/corners.tcl constraints/ctg_common.sdc
CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
GDS_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
LAYER_MAP = $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
CELL_GDS = $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
MACRO_GDS = $(foreach m,$(MACROS),$(KIT)/sky130_sram_macros/gds/$(m).gds)
VIEWS_OUT = $(BUILD)/views_out
HANDOFF = $(VIEWS_OUT)/ctg.lef $(VIEWS_OUT)/ctg.v $(VIEWS_OUT)/ctg.sdc \
  $(foreach c,$(CORNERS),$(VIEWS_OUT)/ctg_$(c).lib $(VIEWS_OUT)/ctg_$(c).spef)

.PHONY: cts repair route final gds views clock-report clock-report-bad clock-spacing clock-spacing-bad

# CLOCK TREE
cts: $(BUILD)/4_1_cts.odb

$(BUILD)/.cts: $(BUILD)/3_place.odb $(FLOW_SDCS) $(BACKEND) flow/cts.tcl FORCE
	$(call stamp,$(PNR))

$(BUILD)/4_1_cts.odb: $(BUILD)/.cts
	$(call run,4_1_cts,$(FLOW_ENV) $(PNR) flow/cts.tcl)

# TIMING REPAIR
repair: $(BUILD)/4_2_repair.odb

$(BUILD)/.repair: $(BUILD)/4_1_cts.odb $(FLOW_SDCS) $(BACKEND) flow/repair.tcl FORCE
	$(call stamp,$(PNR))

$(BUILD)/4_2_repair.odb: $(BUILD)/.repair
	$(call run,4_2_repair,$(FLOW_ENV) $(PNR) flow/repair.tcl)

# ROUTING
route: $(BUILD)/5_route.odb

$(BUILD)/.route: $(BUILD)/4_2_repair.odb $(FLOW_SDCS) $(BACKEND) flow/route.tcl FORCE
	$(call stamp,$(PNR))

$(BUILD)/5_route.odb: $(BUILD)/.route
	$(call run,5_route,$(FLOW_ENV) $(PNR) flow/route.tcl)

# FILL
final: $(BUILD)/6_final.odb

$(BUILD)/.final: $(BUILD)/5_route.odb $(BACKEND) flow/finish.tcl FORCE
	$(call stamp,$(PNR))

$(BUILD)/6_final.odb: $(BUILD)/.final
	$(call run,6_final,$(FLOW_ENV) $(PNR) flow/finish.tcl)

# GDS
gds: $(BUILD)/6_final.gds

$(BUILD)/.gds: $(BUILD)/6_final.odb $(TECH_LEF) $(CELL_LEF) $(VIEWS) $(CELL_GDS) $(MACRO_GDS) flow/gds.py FORCE
	$(call stamp,$(GDS_PYTHON))

$(BUILD)/6_final.gds: $(BUILD)/.gds
	$(call run,6_gds,$(GDS_PYTHON) flow/gds.py --def $(BUILD)/6_final.def --top ctg --layer-map $(LAYER_MAP) \
	  --lef $(TECH_LEF) $(filter %.lef,$(VIEWS)) --gds $(CELL_GDS) $(MACRO_GDS) --out $@)

# HAND-OFF VIEWS
# One session a corner: with several loaded, the fast model would take the
# slow corner's clock-to-output. The views take the func constraints.
views: $(HANDOFF)

$(BUILD)/.views: $(BUILD)/6_final.odb $(FLOW_SDCS) $(BACKEND) flow/views.tcl FORCE
	$(call stamp,$(PNR) $(CORNERS))

$(VIEWS_OUT)/ctg_ss_100C_1v60.lib $(VIEWS_OUT)/ctg_ss_100C_1v60.spef $(VIEWS_OUT)/ctg.lef $(VIEWS_OUT)/ctg.v \
    $(VIEWS_OUT)/ctg.sdc &: $(BUILD)/.views
	$(call run,views_ss_100C_1v60,$(FLOW_ENV) FLOW_SDC=$(FUNC_SDC) VIEW_CORNER=ss_100C_1v60 $(PNR) flow/views.tcl)

$(VIEWS_OUT)/ctg_%.lib $(VIEWS_OUT)/ctg_%.spef &: $(BUILD)/.views
	$(call run,views_$*,$(FLOW_ENV) FLOW_SDC=$(FUNC_SDC) VIEW_CORNER=$* $(PNR) flow/views.tcl)

# CLOCK TREE CHECK
# Each corner in a session of its own, on the final database with its
# extracted parasitics. Every corner runs before the target fails.
CLOCK_INSERTION_NS ?= 4.5
CLOCK_SKEW_NS ?= 0.6
CLOCK_PORT_SPREAD_NS ?= 0.25

# $(call clock_report,insertion skew spread): a shell command that runs the
# three corners and fails if any missed
define clock_report
( mkdir -p $(BUILD)/logs; failed=0; for corner in $(CORNERS); do \
    log=$(BUILD)/logs/clock_report_$$corner.log; \
    $(FLOW_ENV) FLOW_DB=$(BUILD)/6_final.odb CLOCK_CORNER=$$corner \
      CLOCK_SPEF=$(VIEWS_OUT)/ctg_$$corner.spef CLOCK_INSERTION_NS=$(word 1,$(1)) \
      CLOCK_SKEW_NS=$(word 2,$(1)) CLOCK_PORT_SPREAD_NS=$(word 3,$(1)) \
      $(PNR) scripts/clock_report.tcl > $$log 2>&1 || failed=1; \
    sed -n '/^clock /,$$p' $$log; \
  done; exit $$failed )
endef

clock-report: $(HANDOFF)
	@$(call clock_report,$(CLOCK_INSERTION_NS) $(CLOCK_SKEW_NS) $(CLOCK_PORT_SPREAD_NS))

# The check must refuse the same layout against limits of 0.01 ns, and say
# so in its report rather than stop on an error.
clock-report-bad: $(HANDOFF)
	@if $(call clock_report,0.01 0.01 0.01) > $(BUILD)/logs/clock_report_bad.log 2>&1; then \
	  echo "clock-report-bad: the check passed limits of 0.01 ns"; exit 1; \
	elif [ $$(grep -c 'MISSED clk insertion, clk skew, clk port spread' $(BUILD)/logs/clock_report_bad.log) -ne 3 ]; then \
	  cat $(BUILD)/logs/clock_report_bad.log; echo "clock-report-bad: the check failed without naming the misses"; exit 1; \
	else \
	  grep MISSED $(BUILD)/logs/clock_report_bad.log; \
	  echo "clock-report-bad: the check refused limits of 0.01 ns, as it must"; \
	fi

# CLOCK NET SPACING
# The upper levels of the tree carry the route stage's rule, whose spacing
# their routed wires must keep from every other signal and clock net.
CLOCK_RULE ?= clock_upper
CLOCK_SPACING = $(PYTHON) scripts/clock_spacing.py --tech-lef $(TECH_LEF) --rule $(CLOCK_RULE)

clock-spacing: $(BUILD)/6_final.odb
	$(CLOCK_SPACING) --def $(BUILD)/6_final.def

# The check must refuse a copy with a wire of another net beside the longest
# ruled wire, at the layer's own spacing.
clock-spacing-bad: $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/bad $(BUILD)/logs
	$(CLOCK_SPACING) --def $(BUILD)/6_final.def --plant $(BUILD)/bad/6_final_spacing.def
	@if $(CLOCK_SPACING) --def $(BUILD)/bad/6_final_spacing.def > $(BUILD)/logs/clock_spacing_bad.log 2>&1; then \
	  echo "clock-spacing-bad: the check passed a wire at the layer's own spacing"; exit 1; \
	elif ! grep -qE '^  met[0-9] wire .*: 0\.300 um from' $(BUILD)/logs/clock_spacing_bad.log; then \
	  cat $(BUILD)/logs/clock_spacing_bad.log; echo "clock-spacing-bad: the check failed without naming the wire"; exit 1; \
	else \
	  grep -E '^  met[0-9] wire .*: 0\.300 um from|^clock spacing' $(BUILD)/logs/clock_spacing_bad.log; \
	  echo "clock-spacing-bad: the check refused the broken copy, as it must"; \
	fi
