include tools/tools.mk

.DEFAULT_GOAL := groute
.DELETE_ON_ERROR:

# LAYOUT FLOW
# Each stage saves its database, restarts from the one before it, and runs
# again only when the content of its inputs changes: a stage depends on a
# stamp that holds a hash of its inputs and its command, and the stamp is
# rewritten only when that hash changes.
# LEVEL=ctg_compact lays out the base's netlist as the compact derivative,
# in a folder of its own, with its settings read after the base's. A trial
# layout adds a settings file of its own (TRIAL) and a folder (BUILD).
LEVEL ?= ctg
TRIAL ?=
LEVEL_SETTINGS = $(strip $(if $(filter-out ctg,$(LEVEL)),flow/$(LEVEL).tcl) $(TRIAL))
SETTINGS = flow/settings.tcl $(LEVEL_SETTINGS)
BUILD ?= build/$(LEVEL)
NETLIST ?= $(SYNTH_DIR)/ctg.v
FUNC_SDC ?= constraints/ctg_func.sdc
LAYOUT_SDC ?= constraints/ctg_layout.sdc
FLOW_SDCS = $(LAYOUT_SDC) $(FUNC_SDC) constraints/ctg_common.sdc
DESIGN_RTL = $(or $(RTL_FILES),$(wildcard rtl/*.sv))
KIT = $(PDK_ROOT)/sky130A/libs.ref
CELL_LIB = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
CELL_LEF = $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
TECH_LEF = $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
MACROS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
MACRO_LIBS = $(foreach m,$(MACROS),$(KIT)/sky130_sram_macros/lib/$(m)_TT_1p8V_25C.lib)
MACRO_LEFS = $(foreach m,$(MACROS),$(KIT)/sky130_sram_macros/lef/$(m).lef)
VIEWS = $(foreach m,$(MACROS),$(BUILD)/views/$(m).lef $(BUILD)/views/$(m)_TT_1p8V_25C.lib) \
  $(BUILD)/views/sky130_fd_sc_hd.lef
OPENROAD ?= openroad
PYTHON ?= python3

FLOW_ENV = FLOW_BUILD=$(BUILD) FLOW_NETLIST=$(NETLIST) FLOW_SDC=$(LAYOUT_SDC) FLOW_HOOKS=$(PNR_HOOKS) \
  FLOW_LEVEL_SETTINGS='$(LEVEL_SETTINGS)'
COMMON = $(SETTINGS) flow/libraries.tcl flow/hooks.tcl $(wildcard $(PNR_HOOKS)/*.tcl) $(VIEWS)

# $(call stamp,command): hash of the prerequisites' content and the command.
# The new hash takes a name of its own, because the levels' flows may stamp
# the shared synthesis at the same time.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(subst ','\'',$(1))'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm -f $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

# $(call run,log,command): run a stage into its log, with its wall time
define run
	@mkdir -p $(BUILD)/logs
	@start=$$(date +%s); \
	if $(2) > $(BUILD)/logs/$(1).log 2>&1; then \
	  echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/logs/$(1).log; \
	else \
	  tail -40 $(BUILD)/logs/$(1).log; echo "$(1) failed, see $(BUILD)/logs/$(1).log"; exit 1; \
	fi
endef

.PHONY: synth floorplan pdn place groute congestion congestion-repair picture final-picture check-floorplan check-floorplan-bad check-utilization clean FORCE

# SYNTHESIS
synth: $(SYNTH_DIR)/ctg.v

$(SYNTH_DIR)/.inputs: $(DESIGN_RTL) tools/synth.tcl $(wildcard constraints/*.sdc) $(wildcard design.json) FORCE
	$(call stamp,$(SYNTH))

$(SYNTH_DIR)/ctg.v: $(SYNTH_DIR)/.inputs
	$(SYNTH)

# MACRO VIEWS
$(BUILD)/views/.inputs: $(MACRO_LIBS) $(MACRO_LEFS) $(CELL_LEF) flow/macro_views.py FORCE
	$(call stamp,views)

$(VIEWS) &: $(BUILD)/views/.inputs
	$(PYTHON) flow/macro_views.py --liberty $(MACRO_LIBS) --lef $(MACRO_LEFS) --cell-lef $(CELL_LEF) \
	  --out $(BUILD)/views

# FLOORPLAN
floorplan: $(BUILD)/1_floorplan.odb

$(BUILD)/.floorplan: $(NETLIST) $(COMMON) flow/floorplan.py flow/netlist.py flow/floorplan.tcl \
    flow/scan_swap.tcl FORCE
	$(call stamp,$(PNR))

$(BUILD)/1_floorplan.odb: $(BUILD)/.floorplan
	$(PYTHON) flow/floorplan.py --netlist $(NETLIST) --settings $(SETTINGS) \
	  --liberty $(CELL_LIB) --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) --lef $(MACRO_LEFS) \
	  --plan $(BUILD)/floorplan_plan.tcl --region-table $(BUILD)/region_table.rst
	$(call run,1_floorplan,$(FLOW_ENV) $(PNR) flow/floorplan.tcl)

# POWER GRID
pdn: $(BUILD)/2_pdn.odb

$(BUILD)/.pdn: $(BUILD)/1_floorplan.odb $(COMMON) flow/pdn.tcl FORCE
	$(call stamp,$(PNR))

$(BUILD)/2_pdn.odb: $(BUILD)/.pdn
	$(call run,2_pdn,$(FLOW_ENV) $(PNR) flow/pdn.tcl)

# FEED POINTS
# The sign-off configurations take the PDN stage's feed points, one at each
# end of every met5 strap, from the part that they share. Run this after
# every change of the outline or the grid, and commit that file with the new
# points.
.PHONY: power-sources

power-sources: $(BUILD)/2_pdn.odb
	$(PYTHON) scripts/power_sources.py --points $(BUILD)/power_sources.txt --config $(POWER_CONFIG)

# PLACEMENT
# The merge-split decision loop is also timed at the 104 MHz stepping's period.
LOOP_PERIOD ?= 9.615
LOOP_SCOPE ?= u_merge_split.*
place: $(BUILD)/3_place.odb

$(BUILD)/.global: $(BUILD)/2_pdn.odb $(FLOW_SDCS) $(COMMON) flow/global_place.tcl flow/group_registers.tcl FORCE
	$(call stamp,$(PNR))

$(BUILD)/3_1_global.odb: $(BUILD)/.global
	$(call run,3_1_global,$(FLOW_ENV) $(PNR) flow/global_place.tcl)

$(BUILD)/.place: $(BUILD)/3_1_global.odb $(FLOW_SDCS) $(COMMON) $(DESIGN_RTL) flow/scan_stitch.py \
    flow/netlist.py flow/place.tcl flow/spares.tcl flow/timing.tcl FORCE
	$(call stamp,$(PNR) $(LOOP_PERIOD) $(LOOP_SCOPE))

$(BUILD)/3_place.odb: $(BUILD)/.place
	$(PYTHON) flow/scan_stitch.py --def $(BUILD)/3_1_global.def --settings $(SETTINGS) \
	  --cell-lef $(CELL_LEF) --rtl $(DESIGN_RTL) --out $(BUILD)/3_2_scan_chains.tcl \
	  > $(BUILD)/logs/3_2_scan_chains.log
	$(call run,3_place,$(FLOW_ENV) $(PNR) flow/place.tcl)
	$(call run,3_3_loop_timing,$(FLOW_ENV) FLOW_DB=$(BUILD)/3_place.odb CLK_PERIOD=$(LOOP_PERIOD) \
	  TIMING_SCOPE='$(LOOP_SCOPE)' $(PNR) flow/timing.tcl)

# GLOBAL ROUTE
groute: $(BUILD)/4_groute.odb

$(BUILD)/.groute: $(BUILD)/3_place.odb $(FLOW_SDCS) $(COMMON) flow/groute.tcl FORCE
	$(call stamp,$(PNR))

$(BUILD)/4_groute.odb: $(BUILD)/.groute
	$(call run,4_groute,$(FLOW_ENV) $(PNR) flow/groute.tcl)

# CONGESTION BY REGION
# The overflow of the global route in the band, the channels and their
# crossings, with the cells of each unit there, and a picture of both.
congestion: $(BUILD)/4_groute_congestion.txt

$(BUILD)/4_groute_congestion.txt: $(BUILD)/4_groute.odb flow/congestion_bins.py flow/netlist.py
	$(PYTHON) flow/congestion_bins.py --def $(BUILD)/3_place.def --report $(BUILD)/4_groute_congestion.rpt \
	  --settings $(SETTINGS) --cell-lef $(CELL_LEF) --lef $(MACRO_LEFS) \
	  --png $(BUILD)/4_groute_congestion.png > $@

# The same after timing repair, with the global route ahead of detailed
# routing: the density of the band's slices and the overflow by region.
congestion-repair: $(BUILD)/5_route.odb flow/congestion_bins.py flow/netlist.py
	$(PYTHON) flow/congestion_bins.py --def $(BUILD)/4_2_repair.def --report $(BUILD)/5_1_groute_congestion.rpt \
	  --settings $(SETTINGS) --cell-lef $(CELL_LEF) --lef $(MACRO_LEFS) \
	  --png $(BUILD)/4_2_repair_congestion.png > $(BUILD)/4_2_repair_congestion.txt
	@cat $(BUILD)/4_2_repair_congestion.txt

# PICTURE
picture: $(BUILD)/place.png

$(BUILD)/place.png: $(BUILD)/3_place.odb flow/picture.tcl
	$(call run,picture,FLOW_BUILD=$(BUILD) PICTURE_DEF=$(BUILD)/3_place.def PICTURE_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/picture.tcl)

# The routed picture: the finished layout with its wires.
final-picture: $(BUILD)/final.png

$(BUILD)/final.png: $(BUILD)/6_final.odb flow/picture.tcl
	$(call run,final_picture,FLOW_BUILD=$(BUILD) PICTURE_DEF=$(BUILD)/6_final.def PICTURE_PNG=$@ PICTURE_NETS=1 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/picture.tcl)

# OWN CHECK
CHECK = $(PYTHON) scripts/check_floorplan.py --settings $(SETTINGS) --cell-lef $(CELL_LEF) \
  --lef $(MACRO_LEFS) --rtl $(DESIGN_RTL)

check-floorplan: $(BUILD)/3_place.odb
	$(CHECK) --floorplan $(BUILD)/1_floorplan.def --placed $(BUILD)/3_place.def \
	  $(if $(wildcard $(BUILD)/4_groute.def),--later $(BUILD)/4_groute.def)

# The finished layout against the utilization target.
check-utilization: $(BUILD)/6_final.odb
	$(CHECK) --floorplan $(BUILD)/1_floorplan.def --placed $(BUILD)/3_place.def \
	  --finished $(BUILD)/6_final.def

# The check must refuse a placed design with one macro turned to an
# orientation that the grid cannot reach, and one with a west pin moved
# beside the macros of the north wall.
check-floorplan-bad: $(BUILD)/3_place.odb
	@mkdir -p $(BUILD)/bad
	sed -E '0,/sky130_sram_1kbyte_1rw1r_32x256_8 \+ (FIXED|PLACED|FIRM)/s/(sky130_sram_1kbyte_1rw1r_32x256_8 \+ (FIXED|PLACED|FIRM) \( -?[0-9]+ -?[0-9]+ \)) [A-Z]+ ;/\1 E ;/' \
	  $(BUILD)/3_place.def > $(BUILD)/bad/3_place.def
	@if $(CHECK) --floorplan $(BUILD)/1_floorplan.def --placed $(BUILD)/bad/3_place.def; then \
	  echo "check-floorplan-bad: the check passed a macro turned to E"; exit 1; \
	else \
	  echo "check-floorplan-bad: the check refused the broken copy, as it must"; \
	fi
	sed -E '/^ *- pix_tdata\[0\] \+ NET/,/;/s/\+ (FIXED|PLACED) \( (-?[0-9]+) -?[0-9]+ \)/+ \1 ( \2 2400000 )/' \
	  $(BUILD)/3_place.def > $(BUILD)/bad/3_place_pin.def
	@if $(CHECK) --floorplan $(BUILD)/1_floorplan.def --placed $(BUILD)/bad/3_place_pin.def > $(BUILD)/bad/check_pin.log; then \
	  echo "check-floorplan-bad: the check passed a west pin beside a macro"; exit 1; \
	elif ! grep -q "^FAIL  west pins on the band's edge: .*1 beside a macro" $(BUILD)/bad/check_pin.log; then \
	  cat $(BUILD)/bad/check_pin.log; echo "check-floorplan-bad: the check failed, but not on the moved pin"; exit 1; \
	else \
	  grep "^FAIL" $(BUILD)/bad/check_pin.log; \
	  echo "check-floorplan-bad: the check refused the moved pin, as it must"; \
	fi

# The feed points of the sign-off configuration against the met5 strap ends
# of the finished layout.
POWER_CHECK = $(PYTHON) scripts/check_power_sources.py --def $(BUILD)/6_final.def
POWER_BAD_LOG = $(BUILD)/logs/check_power_sources_bad.log
.PHONY: check-power-sources check-power-sources-bad

check-power-sources: $(BUILD)/6_final.odb
	$(POWER_CHECK) --config $(POWER_CONFIG)

# The check must refuse a copy of the configuration without its last VGND
# point, which leaves exactly one strap end unfed.
check-power-sources-bad: $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/bad $(BUILD)/logs
	sed -E '/^sources\.VGND = /s/, \[[^]]*\]\]$$/]/' $(POWER_CONFIG) > $(BUILD)/bad/$(notdir $(POWER_CONFIG))
	@if cmp -s $(POWER_CONFIG) $(BUILD)/bad/$(notdir $(POWER_CONFIG)); then \
	  echo "check-power-sources-bad: the copy still has every VGND point"; exit 1; \
	elif $(POWER_CHECK) --config $(BUILD)/bad/$(notdir $(POWER_CONFIG)) > $(POWER_BAD_LOG) 2>&1; then \
	  echo "check-power-sources-bad: the check passed a strap end without a point"; exit 1; \
	elif ! grep -q 'FAIL, 1 strap end without a point, 0 points on no strap end, 0 points on the wrong net' \
	    $(POWER_BAD_LOG); then \
	  cat $(POWER_BAD_LOG); echo "check-power-sources-bad: the check failed, but not on the dropped point"; exit 1; \
	else \
	  grep -E 'FAIL|no point' $(POWER_BAD_LOG); \
	  echo "check-power-sources-bad: the check refused the broken copy, as it must"; \
	fi

clean:
	rm -rf $(BUILD)
include checks.mk
-include flow/backend.mk
include eco/eco.mk
-include $(wildcard eco/ctg_b1/*.mk)
