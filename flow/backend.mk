# BACK END
BACKEND = $(COMMON) flow/corners.tcl constraints/ctg_common.sdc
CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
GDS_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
LAYER_MAP = $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
CELL_GDS = $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
MACRO_GDS = $(foreach m,$(MACROS),$(KIT)/sky130_sram_macros/gds/$(m).gds)
VIEWS_OUT = $(BUILD)/views_out
SHIFT_SDC ?= constraints/ctg_shift.sdc
HANDOFF = $(VIEWS_OUT)/ctg.lef $(VIEWS_OUT)/ctg.v $(VIEWS_OUT)/ctg_func.sdc $(VIEWS_OUT)/ctg_shift.sdc \
  $(foreach c,$(CORNERS),$(VIEWS_OUT)/ctg_$(c).lib $(VIEWS_OUT)/ctg_$(c).spef)

.PHONY: cts repair route final gds views clock-report clock-report-bad

# CLOCK TREE
cts: $(BUILD)/4_1_cts.odb

$(BUILD)/.cts: $(BUILD)/3_place.odb $(FLOW_SDCS) $(BACKEND) flow/cts.tcl flow/clock_trunk.tcl FORCE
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
# slow corner's clock-to-output. The models take the func constraints, and
# each mode's constraints are written out flat, standing alone.
views: $(HANDOFF)

$(BUILD)/.views: $(BUILD)/6_final.odb $(FLOW_SDCS) $(BACKEND) flow/views.tcl FORCE
	$(call stamp,$(PNR) $(CORNERS))

$(VIEWS_OUT)/ctg_ss_100C_1v60.lib $(VIEWS_OUT)/ctg_ss_100C_1v60.spef $(VIEWS_OUT)/ctg.lef $(VIEWS_OUT)/ctg.v \
    $(VIEWS_OUT)/ctg_func.sdc &: $(BUILD)/.views
	$(call run,views_ss_100C_1v60,$(FLOW_ENV) FLOW_SDC=$(FUNC_SDC) VIEW_CORNER=ss_100C_1v60 $(PNR) flow/views.tcl)

# The shift constraints in a session of their own, from the copies that the
# slow session made.
$(VIEWS_OUT)/ctg_shift.sdc: $(VIEWS_OUT)/ctg_func.sdc $(SHIFT_SDC) flow/mode_sdc.tcl
	$(call run,views_shift,$(FLOW_ENV) MODE_SDC=$(SHIFT_SDC) MODE_NAME=shift $(PNR) flow/mode_sdc.tcl)

$(VIEWS_OUT)/ctg_%.lib $(VIEWS_OUT)/ctg_%.spef &: $(BUILD)/.views
	$(call run,views_$*,$(FLOW_ENV) FLOW_SDC=$(FUNC_SDC) VIEW_CORNER=$* $(PNR) flow/views.tcl)

# CLOCK TREE CHECK
# Each corner in a session of its own, on the final database with its
# extracted parasitics. Every corner runs before the target fails.
CLOCK_INSERTION_NS ?= 4.5
CLOCK_SKEW_NS ?= 0.6
CLOCK_PORT_SPREAD_NS ?= 0.25

# A level whose settings give clock_mean_reference is also held to that
# mean arrival at each corner.
CLOCK_MEAN_REFERENCE = $(shell grep -l '^set clock_mean_reference' $(SETTINGS))

# $(call clock_report,insertion skew spread [mean shift],log suffix): a shell
# command that runs the three corners and fails if any missed
define clock_report
( mkdir -p $(BUILD)/logs; failed=0; for corner in $(CORNERS); do \
    log=$(BUILD)/logs/clock_report$(2)_$$corner.log; \
    $(FLOW_ENV) FLOW_DB=$(BUILD)/6_final.odb CLOCK_CORNER=$$corner \
      CLOCK_SPEF=$(VIEWS_OUT)/ctg_$$corner.spef CLOCK_INSERTION_NS=$(word 1,$(1)) \
      CLOCK_SKEW_NS=$(word 2,$(1)) CLOCK_PORT_SPREAD_NS=$(word 3,$(1)) CLOCK_MEAN_SHIFT_NS=$(or $(word 4,$(1)),0) \
      $(PNR) scripts/clock_report.tcl > $$log 2>&1 || failed=1; \
    sed -n '/^clock /,$$p' $$log; \
  done; exit $$failed )
endef

clock-report: $(HANDOFF)
	@$(call clock_report,$(CLOCK_INSERTION_NS) $(CLOCK_SKEW_NS) $(CLOCK_PORT_SPREAD_NS))

# The check must refuse the same layout against limits of 0.01 ns, and say
# so in its report rather than stop on an error. A level with a mean
# reference must also be refused, and on the mean alone, when its reference
# is moved by three times its tolerance.
clock-report-bad: $(HANDOFF)
	@if $(call clock_report,0.01 0.01 0.01,_bad) > $(BUILD)/logs/clock_report_bad.log 2>&1; then \
	  echo "clock-report-bad: the check passed limits of 0.01 ns"; exit 1; \
	elif [ $$(grep -c 'MISSED clk insertion, clk skew, clk port spread' $(BUILD)/logs/clock_report_bad.log) -ne 3 ]; then \
	  cat $(BUILD)/logs/clock_report_bad.log; echo "clock-report-bad: the check failed without naming the misses"; exit 1; \
	else \
	  grep MISSED $(BUILD)/logs/clock_report_bad.log; \
	  echo "clock-report-bad: the check refused limits of 0.01 ns, as it must"; \
	fi
ifneq ($(CLOCK_MEAN_REFERENCE),)
	@shift=$$(sed -n 's/^set clock_mean_tolerance *//p' $(CLOCK_MEAN_REFERENCE) | tail -1 | awk '{print 3 * $$1}'); \
	if $(call clock_report,$(CLOCK_INSERTION_NS) $(CLOCK_SKEW_NS) $(CLOCK_PORT_SPREAD_NS) $$shift,_bad_mean) \
	    > $(BUILD)/logs/clock_report_bad_mean.log 2>&1; then \
	  echo "clock-report-bad: the check passed a mean reference moved by $$shift ns"; exit 1; \
	elif [ $$(grep -c 'MISSED clk mean$$' $(BUILD)/logs/clock_report_bad_mean.log) -ne 3 ]; then \
	  cat $(BUILD)/logs/clock_report_bad_mean.log; echo "clock-report-bad: the check failed, but not on the mean alone"; exit 1; \
	else \
	  grep -E 'reference|MISSED' $(BUILD)/logs/clock_report_bad_mean.log; \
	  echo "clock-report-bad: the check refused a mean reference moved by $$shift ns, as it must"; \
	fi
endif
