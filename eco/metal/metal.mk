# Release 2.2, built from RTL in release 2.1's outline and spare field

METAL_NAME := $(DESIGN)_2v2
METAL := build/$(METAL_NAME)
METAL_TREE := $(METAL)/project
METAL_PATCHES := $(ECO_PATCHES) eco/metal/rtl.patch eco/metal/model.patch eco/metal/tb.patch \
  eco/fixes/rtl.patch eco/fixes/model.patch eco/fixes/tb.patch

.PHONY: metal-source metal-test

# Patched copy of the design with release 1.1's patches, then release 2.2's and its fixes
metal-source: $(METAL)/design.json
$(METAL)/stamps/source: $(RTL) $(wildcard tb/* model/*.py tests/cases/*) design.json $(METAL_PATCHES) FORCE
	@mkdir -p $(dir $@)
	@{ sha1sum $(filter-out FORCE,$^); echo "patches $(METAL_PATCHES)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(METAL)/design.json: $(METAL)/stamps/source
	@echo "metal-source: patching a copy of release 1.0 in $(METAL_TREE)"
	@rm -rf $(METAL_TREE)
	@mkdir -p $(METAL_TREE)
	cp -r rtl tb model tests design.json $(METAL_TREE)/
	rm -f $(METAL_TREE)/tb/pending
	for patch in $(METAL_PATCHES); do patch -p1 -s -d $(METAL_TREE) < $$patch || exit 1; done
	sed -e 's#"rtl/#"$(METAL_TREE)/rtl/#' -e 's#"tb/#"$(METAL_TREE)/tb/#' $(METAL_TREE)/design.json > $@

# Reference model and testbench of release 2.2 on its patched copy
metal-test: metal-source
	cd $(METAL_TREE) && python3 -m pytest -q model
	signoff run signoff/$(DESIGN)_compact-2v2.toml --only design,bench,coverage,mutants --out build/signoff/metal_function

# Stages of release 2.2 under its settings and build folder
# Name a stage after release-2v2-, as in make release-2v2-place.
METAL_MAKE := $(MAKE) --no-print-directory SETTINGS=flow/respin/settings.tcl \
  SETTINGS_BASE="flow/compact/settings.tcl flow/spare/settings.tcl" BUILD_NAME=$(METAL_NAME) RTL_DIR=$(METAL_TREE)/rtl \
  FLOORPLAN_CHECK=flow/compact/check_floorplan.py \
  GLOBAL_PLACE_HOOK="flow/compact/read_registers.py flow/spare/spares.py" PLACE_HOOK=flow/spare/fix_spares.py \
  ECO_HOOK="flow/fast/eco_skew.tcl flow/fast/eco_slew.tcl flow/respin/eco_antenna.tcl" CHECK_WORK=$(METAL)/checks \
  EARLY_CONFIG=signoff/$(DESIGN)_compact-2v2.toml
.PHONY: release-2v2 release-2v2-signoff
release-2v2: metal-source
	$(METAL_MAKE) handoff
release-2v2-%: metal-source
	$(METAL_MAKE) $*

# Whole sign-off of release 2.2, then release 2.0's own checks and the field report on its build
release-2v2-signoff: release-2v2
	@status=0; \
	signoff run signoff/$(DESIGN)_compact-2v2.toml $(SIGNOFF_FLAGS) --out build/signoff/$(METAL_NAME) || status=1; \
	for check in $(OWN_CHECKS) field-report; do \
	  $(METAL_MAKE) $$check || { echo "release-2v2-signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status
