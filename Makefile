# sdadc_dbe build

DESIGN := sdadc_dbe

# Settings, build folder and RTL of the release being built
# Release 1.0 uses the defaults. Another release names its own settings file, which the flow's scripts then read
# through FLOW_SETTINGS, and its own build folder and RTL.
SETTINGS ?= flow/settings.tcl
BUILD_NAME ?= $(DESIGN)
RTL_DIR ?= rtl
BUILD := build/$(BUILD_NAME)
SETTINGS_BASE ?=
SETTINGS_FILES := $(sort flow/settings.tcl $(SETTINGS_BASE) $(SETTINGS))
FLOORPLAN_CHECK ?= flow/check_floorplan.py
GLOBAL_PLACE_HOOK ?=
ECO_HOOK ?=
PLACE_HOOK ?=
CHECK_WORK ?= build
SDC_DIR ?= constraints
RESET_SIM_FLAGS ?=
ifneq ($(SETTINGS),flow/settings.tcl)
export FLOW_SETTINGS := $(SETTINGS)
endif
LOGS := $(BUILD)/logs
SRAM_ROOT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

YOSYS := yosys
OPENROAD := openroad -no_init -no_splash -exit
PYTHON := $(or $(PYTHON_EXE),python3)

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

RTL := $(sort $(wildcard $(RTL_DIR)/*.sv))
VIEWS := $(foreach macro,$(SRAM_MACROS),$(BUILD)/views/$(macro).lef $(BUILD)/views/$(macro)_TT_1p8V_25C.lib)

.PHONY: all views synth floorplan global_place scan place ci-flow image final-image clean FORCE
all: place

# A stage reruns when the content of its inputs changes, not their time stamps.
# Each stamp is rewritten only when the checksums of its inputs differ from the last run.
define stamp
	@mkdir -p $(dir $@)
	@sha1sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/stamps/views: flow/views.py FORCE
	$(stamp)
$(BUILD)/stamps/synth: $(RTL) flow/synth.tcl flow/abc_delay.script $(SETTINGS_FILES) $(BUILD)/stamps/views FORCE
	$(stamp)
$(BUILD)/stamps/floorplan: $(BUILD)/synth.v flow/floorplan.py flow/floorplan.tcl flow/libraries.tcl $(SETTINGS_FILES) FORCE
	$(stamp)
$(BUILD)/stamps/global_place: $(BUILD)/floorplan.odb flow/global_place.tcl flow/libraries.tcl $(SETTINGS_FILES) $(SDC_DIR)/func.sdc \
  $(GLOBAL_PLACE_HOOK) FORCE
	$(stamp)
$(BUILD)/stamps/scan: $(BUILD)/global_place.odb flow/scan_stitch.py $(SETTINGS_FILES) FORCE
	$(stamp)
$(BUILD)/stamps/place: $(BUILD)/scan.odb flow/place.tcl flow/libraries.tcl $(SETTINGS_FILES) $(SDC_DIR)/func.sdc \
  $(PLACE_HOOK) FORCE
	$(stamp)
FORCE:

# Run-time SRAM views
views: $(BUILD)/stamps/views.done
$(BUILD)/stamps/views.done: $(BUILD)/stamps/views
	@mkdir -p $(LOGS)
	$(PYTHON) flow/views.py --sram-root $(SRAM_ROOT) --output $(BUILD)/views $(SRAM_MACROS) | tee $(LOGS)/views.log
	@touch $@
$(VIEWS): $(BUILD)/stamps/views.done

# Synthesis
synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(BUILD)/stamps/synth $(VIEWS)
	@mkdir -p $(LOGS)
	$(YOSYS) -c flow/synth.tcl -l $(LOGS)/synth.log -q -q
	@grep -A4 "=== design hierarchy ===" $(BUILD)/reports/synth_stat.txt | tail -1
	@grep "Chip area for top module" $(BUILD)/reports/synth_stat.txt

# Floorplan: outline, scan flops, macros and pins on OpenDB, then taps and the power grid
floorplan: $(BUILD)/floorplan.odb
$(BUILD)/floorplan.odb: $(BUILD)/stamps/floorplan
	@mkdir -p $(LOGS)
	$(OPENROAD) -python flow/floorplan.py 2>&1 | tee $(LOGS)/floorplan_layout.log
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log

# Global placement
global_place: $(BUILD)/global_place.odb
$(BUILD)/global_place.odb: $(BUILD)/stamps/global_place
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/global_place.log
	$(foreach hook,$(GLOBAL_PLACE_HOOK),$(OPENROAD) -python $(hook) --input $@ --output $@ 2>&1 \
	  | tee $(LOGS)/global_place_$(basename $(notdir $(hook))).log || exit 1;)

# Scan chains, stitched by location
scan: $(BUILD)/scan.odb
$(BUILD)/scan.odb: $(BUILD)/stamps/scan
	@mkdir -p $(LOGS)
	$(OPENROAD) -python flow/scan_stitch.py --input $(BUILD)/global_place.odb --output $@ \
	  --chains $(BUILD)/scan_chains.txt 2>&1 | tee $(LOGS)/scan.log

# Placement
place: $(BUILD)/place.odb
$(BUILD)/place.odb: $(BUILD)/stamps/place
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/place.log
	$(foreach hook,$(PLACE_HOOK),$(OPENROAD) -python $(hook) --input $@ --output $@ 2>&1 \
	  | tee $(LOGS)/place_$(basename $(notdir $(hook))).log || exit 1;)

# Layout picture of the placed design
image: $(BUILD)/place.png
$(BUILD)/place.png: $(BUILD)/place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl 2>&1 | tee $(LOGS)/image.log

# Layout picture of the routed design
final-image: $(BUILD)/final.png
$(BUILD)/final.png: $(BUILD)/final.odb flow/image.tcl
	IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl 2>&1 | tee $(LOGS)/final_image.log

# Short flow for CI: through global placement and scan stitching, then the flow and floorplan checks
ci-flow: $(BUILD)/scan.odb
	@mkdir -p $(LOGS)
	CHECK_MODE=func CHECK_DATABASE=$(BUILD)/scan.odb $(OPENROAD) flow/ci_checks.tcl 2>&1 | tee $(LOGS)/ci_checks_func.log
	CHECK_MODE=shift CHECK_DATABASE=$(BUILD)/scan.odb $(OPENROAD) flow/ci_checks.tcl 2>&1 | tee $(LOGS)/ci_checks_shift.log
	$(OPENROAD) -python $(FLOORPLAN_CHECK) $(BUILD)/scan.odb 2>&1 | tee $(LOGS)/check_floorplan.log

# Clock tree, routing and final views
include flow/back_end.mk

# Release 2.0 in the compact outline
# Each target runs the stages above under release 2.0's settings, build folder and RTL, the patched copy of
# release 1.1. Name a stage after compact-, as in make compact-place.
COMPACT_NAME := $(DESIGN)_compact
COMPACT := $(MAKE) --no-print-directory SETTINGS=flow/compact/settings.tcl BUILD_NAME=$(COMPACT_NAME) \
  RTL_DIR=build/$(DESIGN)_1v1/project/rtl FLOORPLAN_CHECK=flow/compact/check_floorplan.py \
  GLOBAL_PLACE_HOOK=flow/compact/read_registers.py \
  CHECK_WORK=build/$(COMPACT_NAME)/checks
.PHONY: compact
compact: eco-source
	$(COMPACT) handoff
compact-%: eco-source
	$(COMPACT) $*

# Release 2.1, release 2.0 with a field of spare cells
# Spares are added after global placement, and the spare gates are held in place after legalization. Name a stage after spare-, as in
# make spare-place.
SPARE_NAME := $(DESIGN)_2v1
SPARE := $(MAKE) --no-print-directory SETTINGS=flow/spare/settings.tcl SETTINGS_BASE=flow/compact/settings.tcl \
  BUILD_NAME=$(SPARE_NAME) RTL_DIR=build/$(DESIGN)_1v1/project/rtl FLOORPLAN_CHECK=flow/compact/check_floorplan.py \
  GLOBAL_PLACE_HOOK="flow/compact/read_registers.py flow/spare/spares.py" PLACE_HOOK=flow/spare/fix_spares.py \
  CHECK_WORK=build/$(SPARE_NAME)/checks
.PHONY: spare
spare: eco-source
	$(SPARE) handoff
spare-%: eco-source
	$(SPARE) $*

# Release 1.1 ECO
include eco/eco.mk

# Release 2.2
# Include it and release 3.0's rules from the checkout's path, because release 1.1's patched tree runs this
# Makefile and links only the files at the top of eco/.
CHECKOUT := $(dir $(abspath $(firstword $(MAKEFILE_LIST))))
include $(CHECKOUT)eco/metal/metal.mk

# Tests and sign-off
SIGNOFF := signoff run signoff/$(DESIGN).toml
SIGNOFF_FLAGS ?=
.PHONY: test model-test function-test eco-test early ci-releases
test: model-test eco-make-check metal-test fast-test ci-releases

# Reference model and filter design
model-test:
	python3 -m pytest -q model
	python3 model/filter_design.py --check

# Testbench on the RTL, coverage and mutants
function-test:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Reference model and testbench of release 1.1 on the patched copy
eco-test: eco-source
	cd $(ECO_TREE) && python3 -m pytest -q model
	signoff run signoff/$(DESIGN)-1v1.toml --only design,bench,coverage,mutants --out build/signoff/eco_function

# Constraints and taps of the stitched, globally placed design
EARLY_CONFIG ?= signoff/$(DESIGN).toml
early: $(BUILD)/scan.odb
	signoff run $(EARLY_CONFIG) --early $(BUILD)/scan.odb --out build/signoff/early/$(BUILD_NAME)

# Short flow, its checks and the early sign-off of the releases offered for use
# Both releases run side by side, each in its own build folder.
ci-releases: metal-source fast-source
	$(MAKE) --no-print-directory -j2 ci-release-2v2 ci-release-3v0
.PHONY: ci-release-2v2 ci-release-3v0
ci-release-2v2:
	$(METAL_MAKE) ci-flow early
ci-release-3v0:
	$(FAST) ci-flow early

# Prove that a FIR word-index reset value of 8 changes no FIR output, and see the unchanged copy fail
FORMAL := build/formal
.PHONY: formal
formal:
	@mkdir -p $(FORMAL)/offset $(FORMAL)/unchanged
	sed -e 's/^module fir_decim$$/module fir_decim_offset/' -e "s/word_index <= '0;/word_index <= 8'd8;/" \
	  rtl/fir_decim.sv > $(FORMAL)/offset/fir_decim_offset.sv
	sed -e 's/^module fir_decim$$/module fir_decim_offset/' rtl/fir_decim.sv > $(FORMAL)/unchanged/fir_decim_offset.sv
	grep -q "^module fir_decim_offset$$" $(FORMAL)/unchanged/fir_decim_offset.sv
	grep -q "word_index <= 8'd8;" $(FORMAL)/offset/fir_decim_offset.sv
	sby -f --prefix $(FORMAL)/fir_word_offset tests/formal/fir_word_offset.sby offset unchanged

clean:
	rm -rf $(BUILD)

# Scan shift through every chain of the final netlist
.PHONY: scan-sim reset-sim floorplan-check signoff
scan-sim: $(BUILD)/final.odb
	python3 flow/scan_shift_sim.py --database $(BUILD)/final.odb --chains $(BUILD)/scan_chains.txt \
	  --work $(CHECK_WORK)/scan_sim 2>&1 | tee $(LOGS)/scan_sim.log

# Four-state simulation: no control output unknown after both resets
reset-sim: $(BUILD)/synth.v
	python3 flow/reset_xsim.py --netlist $(BUILD)/synth.v --work $(CHECK_WORK)/reset_sim $(RESET_SIM_FLAGS) 2>&1 \
	  | tee $(LOGS)/reset_sim.log

# Floorplan and scan targets on the final database
floorplan-check: $(BUILD)/final.odb
	$(OPENROAD) -python $(FLOORPLAN_CHECK) $(BUILD)/final.odb 2>&1 | tee $(LOGS)/check_floorplan_final.log

# Whole sign-off of release 1.0, then the project's own checks, then the same for release 1.1
# Every one runs, and any miss fails the target.
OWN_CHECKS := scan-sim reset-sim clock-report hold-report path-report trunk-current floorplan-check abstract-check \
  model-check
signoff: handoff
	@status=0; \
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN) || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	exit $$status

# Spare field of release 2.1 and 2.2 against its targets
# The synthesized netlist of release 2.1 names the logic cells from which the reach is measured.
FIELD_NETLIST ?= $(BUILD)/synth.v
.PHONY: field-report
field-report: $(BUILD)/final.odb
	@mkdir -p $(LOGS)
	$(OPENROAD) -python flow/spare/field_report.py --database $(BUILD)/final.odb --chains $(BUILD)/scan_chains.txt \
	  --netlist $(FIELD_NETLIST) --output $(BUILD)/reports/spare_field.tsv 2>&1 | tee $(LOGS)/field_report.log

# Whole sign-off of release 2.0, then the project's own checks on its build
.PHONY: compact-signoff
compact-signoff: compact
	@status=0; \
	signoff run signoff/$(COMPACT_NAME).toml $(SIGNOFF_FLAGS) --out build/signoff/$(COMPACT_NAME) || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(COMPACT) $$check || { echo "compact-signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

# Whole sign-off of release 2.1, then release 2.0's own checks and the field report on its build
.PHONY: spare-signoff
spare-signoff: spare
	@status=0; \
	signoff run signoff/$(COMPACT_NAME)-2v1.toml $(SIGNOFF_FLAGS) --out build/signoff/$(SPARE_NAME) || status=1; \
	for check in $(OWN_CHECKS) field-report; do \
	  $(SPARE) $$check || { echo "spare-signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

# Digests of each release's databases and netlists, in flow order, against runs/digests.tsv
# THREADS names the thread count of the build. digest-record RUN=rNN writes the rows of the releases in RELEASES.
.PHONY: digest-check digest-record digest-fault
RELEASE_FILES := synth.v place.odb cts.odb grt.odb route.odb eco.odb final.odb final.def handoff/$(DESIGN).v
ECO_FILES := synth.v eco_patch.odb eco_scan.odb eco_route.odb eco_repair.odb eco_close1.odb eco.odb final.odb \
  final.def handoff/$(DESIGN).v
DIGEST_RELEASES := 1.0:build/$(DESIGN):RELEASE_FILES 1.1:build/$(DESIGN)_1v1/work/$(DESIGN):ECO_FILES \
  2.0:build/$(DESIGN)_compact:RELEASE_FILES 2.1:build/$(DESIGN)_2v1:RELEASE_FILES 2.2:build/$(DESIGN)_2v2:RELEASE_FILES \
  3.0:build/$(DESIGN)_3v0:RELEASE_FILES
digest-check:
	@status=0; for entry in $(DIGEST_RELEASES); do \
	  IFS=: read release folder files <<< "$$entry"; \
	  case $$files in RELEASE_FILES) list="$(RELEASE_FILES)";; *) list="$(ECO_FILES)";; esac; \
	  python3 flow/digests.py --release $$release --build $$folder --files $$list --threads $(THREADS) || status=1; \
	done; exit $$status
RELEASES ?= 1.0 1.1 2.0 2.1 2.2 3.0
digest-record:
	@test -n "$(RUN)" || { echo "digest-record: give RUN=rNN"; exit 1; }
	@for entry in $(foreach release,$(RELEASES),$(filter $(release):%,$(DIGEST_RELEASES))); do \
	  IFS=: read release folder files <<< "$$entry"; \
	  case $$files in RELEASE_FILES) list="$(RELEASE_FILES)";; *) list="$(ECO_FILES)";; esac; \
	  python3 flow/digests.py --release $$release --build $$folder --files $$list --threads $(THREADS) --record $(RUN) \
	    || exit 1; \
	done

# See the digest check fail on a copy of release 1.0's final DEF with one cell moved by a site
digest-fault: $(BUILD)/final.def
	@rm -rf build/digest_fault && mkdir -p build/digest_fault
	cp $(BUILD)/final.def build/digest_fault/final.def
	python3 flow/digests.py --table build/digest_fault/digests.tsv --release 1.0 --build build/digest_fault \
	  --files final.def --threads $(THREADS) --record clean
	python3 tests/faults/moved_component.py build/digest_fault/final.def
	! python3 flow/digests.py --table build/digest_fault/digests.tsv --release 1.0 --build build/digest_fault \
	  --files final.def --threads $(THREADS) | tee build/digest_fault/check.log
	grep -q "digests: DIFFER release 1.0 final.def" build/digest_fault/check.log
	@echo "digest-fault: the digest check fails on the moved cell"

# Release 3.0, the 90 MHz grade
include $(CHECKOUT)eco/fast/fast.mk
