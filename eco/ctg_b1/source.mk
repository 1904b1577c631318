# REVISION B1 SOURCES
# The frozen RTL, model and testbench are copied into B1_SRC and the patches
# of eco/ctg_b1 are applied there in this order, tb.patch when it exists. The
# copy is made again when the content of a frozen file or a patch changes.
B1_SRC = build/ctg_b1/src
B1_SYNTH_DIR = build/ctg_b1/synth
B1_PATCHES = $(wildcard $(addprefix eco/ctg_b1/,rtl.patch model.patch tb.patch))
B1_FROZEN = $(wildcard rtl/*.sv model/*.py tb/*.sv tests/cases/*/*.hex)
B1_SCRIPTS = eco/ctg_b1/source.mk eco/ctg_b1/apply_patches.sh eco/ctg_b1/compare_cases.py
B1_DESIGN = eco/ctg_b1/design.json
B1_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(B1_DESIGN)"))["files"]))')
B1_APPLY = sh eco/ctg_b1/apply_patches.sh
B1_COMPARE = $(PYTHON) eco/ctg_b1/compare_cases.py

.PHONY: b1-source b1-model-check b1-synth b1-source-bad

b1-source: $(B1_SRC)/.patched

build/ctg_b1/.source: $(B1_FROZEN) $(B1_PATCHES) $(B1_SCRIPTS) FORCE
	$(call stamp,b1-source)

# The counts of the bench's cases follow the model, so the cases are written
# again by the patched model, which puts them beside itself. The generator is
# seeded, and everything but the EDGE counts must come out as frozen.
$(B1_SRC)/.patched: build/ctg_b1/.source
	rm -rf $(B1_SRC).new
	mkdir -p $(B1_SRC).new
	cp -r rtl model tb $(B1_SRC).new/
	rm -rf $(B1_SRC).new/model/__pycache__
	$(B1_APPLY) $(B1_SRC).new $(B1_PATCHES)
	$(PYTHON) $(B1_SRC).new/model/make_cases.py > $(B1_SRC).new/make_cases.log
	rm -rf $(B1_SRC).new/model/__pycache__
	$(B1_COMPARE) tests/cases $(B1_SRC).new/tests/cases
	rm -rf $(B1_SRC).old
	if [ -d $(B1_SRC) ]; then mv $(B1_SRC) $(B1_SRC).old; fi
	mv $(B1_SRC).new $(B1_SRC)
	rm -rf $(B1_SRC).old
	cp build/ctg_b1/.source $@

b1-model-check: $(B1_SRC)/.patched
	$(PYTHON) $(B1_SRC)/model/ctg_model.py --check --case $(B1_SRC)/tests/cases/*

# SYNTHESIS OF THE PATCHED RTL
# The stamp hashes the patched RTL itself and the file list through the
# command, so that a change of the model, the testbench or the bench's
# plusargs synthesizes nothing.
b1-synth: $(B1_SYNTH_DIR)/ctg.v

$(B1_SYNTH_DIR)/.inputs $(B1_SYNTH_DIR)/ctg.v: RTL_FILES = $(B1_RTL)
$(B1_SYNTH_DIR)/.inputs $(B1_SYNTH_DIR)/ctg.v: SYNTH_DIR = $(B1_SYNTH_DIR)

$(B1_SYNTH_DIR)/.inputs: $(B1_SRC)/.patched tools/synth.tcl $(wildcard constraints/*.sdc) FORCE
	@mkdir -p $(@D)
	@{ echo '$(subst ','\'',$(SYNTH))'; sha256sum $(RTL_FILES) $(filter-out FORCE $(B1_SRC)/.patched,$^); } \
	  | sha256sum > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm -f $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(B1_SYNTH_DIR)/ctg.v: $(B1_SYNTH_DIR)/.inputs
	$(SYNTH) > $(B1_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(B1_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(instance|total) ' $(B1_SYNTH_DIR)/cells_by_unit.txt

# CHECK OF THE COPY
# The copy must stop on a patch with a context line that the frozen file no
# longer holds, and on regenerated cases with one beat changed.
B1_BAD = build/ctg_b1/bad

b1-source-bad: $(B1_SRC)/.patched
	rm -rf $(B1_BAD)
	mkdir -p $(B1_BAD)/copy
	cp -r rtl $(B1_BAD)/copy/
	sed '0,/event_strip_done <= 1.b0;/s/event_strip_done <= 1.b0;/event_strip_done <= 1_b0;/' \
	  eco/ctg_b1/rtl.patch > $(B1_BAD)/rtl.patch
	@if $(B1_APPLY) $(B1_BAD)/copy $(B1_BAD)/rtl.patch > $(B1_BAD)/apply.log 2>&1; then \
	  cat $(B1_BAD)/apply.log; echo "b1-source-bad: a patch with a changed context line was applied"; exit 1; \
	elif ! grep -q 'FAILED' $(B1_BAD)/apply.log; then \
	  cat $(B1_BAD)/apply.log; echo "b1-source-bad: the patch was refused, but not for its changed line"; exit 1; \
	else \
	  grep -E 'FAILED|does not apply' $(B1_BAD)/apply.log; echo "b1-source-bad: the stale patch was refused, as it must"; \
	fi
	cp -r $(B1_SRC)/tests/cases $(B1_BAD)/cases
	sed -i '2s/^./f/' $(B1_BAD)/cases/small/beats.hex
	@if cmp -s $(B1_SRC)/tests/cases/small/beats.hex $(B1_BAD)/cases/small/beats.hex; then \
	  echo "b1-source-bad: the first beat of small already starts with f"; exit 1; \
	elif $(B1_COMPARE) tests/cases $(B1_BAD)/cases > $(B1_BAD)/compare.log 2>&1; then \
	  cat $(B1_BAD)/compare.log; echo "b1-source-bad: a changed beat passed the comparison"; exit 1; \
	elif ! grep -q '^FAIL small/beats.hex differs' $(B1_BAD)/compare.log; then \
	  cat $(B1_BAD)/compare.log; echo "b1-source-bad: the comparison failed, but not on the changed beat"; exit 1; \
	else \
	  grep '^FAIL' $(B1_BAD)/compare.log; echo "b1-source-bad: the changed beat was refused, as it must"; \
	fi
