# Release 3.0, the 90 MHz grade built from RTL in release 2.1's outline and spare field

FAST_NAME := $(DESIGN)_3v0
FAST_BUILD := build/$(FAST_NAME)
FAST_TREE := $(FAST_BUILD)/project
FAST_PATCHES ?= $(METAL_PATCHES) eco/fast/design.patch eco/fast/rtl.patch eco/fast/model.patch eco/fast/tb.patch

.PHONY: fast fast-source fast-test fast-trial fast-signoff fast-formal

# Patched copy of the design with the patches of releases 1.1 and 2.2 and then release 3.0's
fast-source: $(FAST_BUILD)/design.json
$(FAST_BUILD)/stamps/source: $(RTL) $(wildcard tb/* model/*.py tests/cases/*) design.json $(FAST_PATCHES) FORCE
	@mkdir -p $(dir $@)
	@{ sha1sum $(filter-out FORCE,$^); echo "patches $(FAST_PATCHES)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(FAST_BUILD)/design.json: $(FAST_BUILD)/stamps/source
	@echo "fast-source: patching a copy of release 1.0 in $(FAST_TREE)"
	@rm -rf $(FAST_TREE)
	@mkdir -p $(FAST_TREE)
	cp -r rtl tb model tests design.json $(FAST_TREE)/
	rm -f $(FAST_TREE)/tb/pending
	for patch in $(FAST_PATCHES); do patch -p1 -s -d $(FAST_TREE) < $$patch || exit 1; done
	sed -e 's#"rtl/#"$(FAST_TREE)/rtl/#' -e 's#"tb/#"$(FAST_TREE)/tb/#' $(FAST_TREE)/design.json > $@

# Stages of release 3.0 under its settings, constraints and build folder
# Name a stage after fast-, as in make fast-place.
FAST := $(MAKE) --no-print-directory SETTINGS=flow/fast/settings.tcl \
  SETTINGS_BASE="flow/compact/settings.tcl flow/spare/settings.tcl" BUILD_NAME=$(FAST_NAME) RTL_DIR=$(FAST_TREE)/rtl \
  SDC_DIR=constraints/fast FLOORPLAN_CHECK=flow/compact/check_floorplan.py \
  GLOBAL_PLACE_HOOK="flow/compact/read_registers.py flow/spare/spares.py" PLACE_HOOK=flow/spare/fix_spares.py \
  ECO_HOOK="flow/fast/eco_skew.tcl flow/fast/eco_slew.tcl" CHECK_WORK=$(FAST_BUILD)/checks RESET_SIM_FLAGS="--core-period-ns 11.111" \
  EARLY_CONFIG=signoff/$(DESIGN)_fast.toml
fast: fast-source
	$(FAST) handoff
fast-%: fast-source
	$(FAST) $*

# Reference model and testbench of release 3.0 on its patched copy
fast-test: fast-source
	cd $(FAST_TREE) && python3 -m pytest -q model
	signoff run signoff/$(DESIGN)_fast.toml --only lock,design,bench,coverage,mutants --out build/signoff/fast_function

# Failing and near endpoints of the placed design by path class, at ss
fast-trial: fast-source
	$(FAST) place
	FLOW_SETTINGS=flow/fast/settings.tcl THREADS=$(THREADS) $(OPENROAD) flow/fast/path_classes.tcl 2>&1 \
	  | tee $(FAST_BUILD)/logs/path_classes.log

# Whole sign-off of release 3.0, then release 2.1's own checks and the field report on its build
fast-signoff: fast
	@status=0; \
	signoff run signoff/$(DESIGN)_fast.toml $(SIGNOFF_FLAGS) --out build/signoff/$(FAST_NAME) || status=1; \
	for check in $(OWN_CHECKS) field-report; do \
	  $(FAST) $$check || { echo "fast-signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

# Prove release 3.0's FIR stage equal to release 2.2's one cycle later, see a copy with a late start fail, and
# compare the MAC products of both releases for every pair and coefficient of the package
FAST_FORMAL = $(FAST_BUILD)/formal
FORMAL_DESIGN_FILES := dbe_filter_pkg.sv cell_clock_gate.sv sram_256x32.sv fir_mac.sv fir_decim.sv decim_ctrl.sv

fast-formal: fast-source
	rm -rf $(FAST_FORMAL)
	mkdir -p $(FAST_FORMAL)/reference/tree $(FAST_FORMAL)/design $(FAST_FORMAL)/late_start
	cp -r rtl tb model tests design.json $(FAST_FORMAL)/reference/tree/
	for patch in $(METAL_PATCHES); do patch -p1 -s -d $(FAST_FORMAL)/reference/tree < $$patch || exit 1; done
	sed -e 's/^module fir_decim$$/module fir_decim_reference/' -e 's/^    fir_mac #($$/    fir_mac_reference #(/' \
	  $(FAST_FORMAL)/reference/tree/rtl/fir_decim.sv > $(FAST_FORMAL)/reference/fir_decim_reference.sv
	sed -e 's/^module fir_mac #($$/module fir_mac_reference #(/' \
	  $(FAST_FORMAL)/reference/tree/rtl/fir_mac.sv > $(FAST_FORMAL)/reference/fir_mac_reference.sv
	sed -e 's/^module decim_ctrl #($$/module decim_ctrl_reference #(/' \
	  $(FAST_FORMAL)/reference/tree/rtl/decim_ctrl.sv > $(FAST_FORMAL)/reference/decim_ctrl_reference.sv
	grep -q "^    fir_mac_reference #($$" $(FAST_FORMAL)/reference/fir_decim_reference.sv
	grep -q "^module fir_mac_reference #($$" $(FAST_FORMAL)/reference/fir_mac_reference.sv
	grep -q "^module decim_ctrl_reference #($$" $(FAST_FORMAL)/reference/decim_ctrl_reference.sv
	cp $(addprefix $(FAST_TREE)/rtl/,$(FORMAL_DESIGN_FILES)) $(FAST_FORMAL)/design/
	sed -e "s/^  assign start_next = (frame == 4'd4);$$/  assign start_next = (frame == 4'd5);/" \
	  $(FAST_TREE)/rtl/fir_decim.sv > $(FAST_FORMAL)/late_start/fir_decim.sv
	grep -q "^  assign start_next = (frame == 4'd5);$$" $(FAST_FORMAL)/late_start/fir_decim.sv
	FIR_STAGE=$(FAST_FORMAL) sby -f --prefix $(FAST_FORMAL)/fir_stage tests/formal/fir_stage.sby
	verilator --binary --timing --build-jobs 4 -Wno-fatal --top fir_stage_products --Mdir $(FAST_FORMAL)/products \
	  -o products $(FAST_FORMAL)/design/dbe_filter_pkg.sv $(FAST_FORMAL)/design/fir_mac.sv \
	  $(FAST_FORMAL)/reference/fir_mac_reference.sv tests/formal/fir_stage_products.sv
	$(FAST_FORMAL)/products/products
