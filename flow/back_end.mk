# Clock tree, routing, final database and hand-off views

THREADS ?= 8
HANDOFF := $(BUILD)/handoff
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
BACK_END_TCL := flow/sram_clocks.tcl flow/report.tcl flow/libraries.tcl $(SETTINGS_FILES)
ECO_TCL := flow/eco.tcl flow/eco_extract.tcl flow/extract.tcl flow/antennas.tcl flow/clock_tree.tcl flow/skew_schedule.tcl \
  $(BACK_END_TCL)
CORNERS := ss tt ff

.PHONY: cts grt route eco final gds handoff clock-report hold-report skew-schedule abstract-check model-check \
  integration-figures

$(BUILD)/stamps/cts: $(BUILD)/place.odb flow/cts.tcl flow/clock_tree.tcl $(BACK_END_TCL) $(SDC_DIR)/func.sdc $(SDC_DIR)/shift.sdc FORCE
	$(stamp)
$(BUILD)/stamps/grt: $(BUILD)/cts.odb flow/route.tcl flow/antennas.tcl $(BACK_END_TCL) $(SDC_DIR)/func.sdc FORCE
	$(stamp)
$(BUILD)/stamps/route: $(BUILD)/grt.odb flow/route.tcl flow/antennas.tcl $(BACK_END_TCL) FORCE
	$(stamp)
$(BUILD)/stamps/eco_shift: $(BUILD)/route.odb $(ECO_TCL) $(SDC_DIR)/shift.sdc FORCE
	$(stamp)
$(BUILD)/stamps/eco: $(BUILD)/eco_shift.odb $(ECO_TCL) $(SDC_DIR)/func.sdc $(ECO_HOOK) FORCE
	$(stamp)
$(BUILD)/stamps/final: $(BUILD)/eco.odb flow/finish.tcl flow/extract.tcl $(BACK_END_TCL) FORCE
	$(stamp)

# Clock tree and repair, then the tree's figures at both corners
# A miss here is reported and the flow goes on; clock-report on the final database is the check.
cts: $(BUILD)/cts.odb
$(BUILD)/cts.odb: $(BUILD)/stamps/cts
	@mkdir -p $(LOGS)
	THREADS=$(THREADS) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/cts.log
	CTS_STAGE=shift THREADS=$(THREADS) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/cts_shift.log
	@for corner in ss ff; do \
	  CORNER=$$corner CLOCK_STAGE=cts CLOCK_DATABASE=$@ $(OPENROAD) flow/clock_report.tcl 2>&1 \
	    | tee $(LOGS)/cts_clock_$$corner.log || echo "cts: clock report at $$corner has misses"; \
	done

# Global routing with repair and antenna diodes
grt: $(BUILD)/grt.odb
$(BUILD)/grt.odb: $(BUILD)/stamps/grt
	@mkdir -p $(LOGS)
	ROUTE_STAGE=balance THREADS=$(THREADS) $(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/grt_balance.log
	ROUTE_STAGE=global THREADS=$(THREADS) $(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/grt.log
	@for corner in ss ff; do \
	  CORNER=$$corner CLOCK_STAGE=grt GLOBAL_ROUTE=1 CLOCK_DATABASE=$@ $(OPENROAD) flow/clock_report.tcl 2>&1 \
	    | tee $(LOGS)/grt_clock_$$corner.log || echo "grt: clock report at $$corner has misses"; \
	done

# Detailed routing
route: $(BUILD)/route.odb
$(BUILD)/route.odb: $(BUILD)/stamps/route
	@mkdir -p $(LOGS)
	ROUTE_STAGE=detailed THREADS=$(THREADS) $(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/route.log

# Post-route ECO, shift mode then functional mode, each on the parasitics extracted from its input
# A release may name scripts in ECO_HOOK, which then mend the functional stage's database in place on its own
# extracted parasitics.
# Each stage extracts its input at ss and ff in sessions of their own. The shift stage routes its changes
# globally, and the functional stage routes both stages' changes in detail.
eco: $(BUILD)/eco.odb
$(BUILD)/eco_shift.odb: $(BUILD)/stamps/eco_shift
	$(call eco_extract,route)
	@for corner in ss ff; do \
	  CORNER=$$corner CLOCK_STAGE=route SPEF=$(BUILD)/eco/route_$$corner.spef CLOCK_DATABASE=$(BUILD)/route.odb \
	    $(OPENROAD) flow/clock_report.tcl 2>&1 | tee $(LOGS)/route_clock_$$corner.log \
	    || echo "route: clock report at $$corner has misses"; \
	done
	ECO_STAGE=shift THREADS=$(THREADS) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/eco_shift.log
$(BUILD)/eco.odb: $(BUILD)/stamps/eco
	$(call eco_extract,eco_shift)
	ECO_STAGE=func THREADS=$(THREADS) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/eco_func.log
ifneq ($(ECO_HOOK),)
	$(call eco_extract,eco)
	$(foreach hook,$(ECO_HOOK),ECO_DATABASE=$@ ECO_SPEF_PREFIX=$(BUILD)/eco/eco THREADS=$(THREADS) $(OPENROAD) $(hook) \
	  2>&1 | tee $(LOGS)/eco_$(basename $(notdir $(hook))).log || exit 1;)
endif

# Extract a database of the build at ss and ff, each in a session of its own
define eco_extract
	@mkdir -p $(LOGS) $(BUILD)/eco
	@for corner in ss ff; do \
	  EXTRACT_DATABASE=$(BUILD)/$(1).odb CORNER=$$corner SPEF=$(BUILD)/eco/$(1)_$$corner.spef \
	    $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(LOGS)/eco_extract_$(1)_$$corner.log | tail -1 || exit 1; \
	done
endef

# Fill, final database, netlist, abstract and SDC copies
final: $(BUILD)/final.odb
$(BUILD)/final.odb: $(BUILD)/stamps/final
	@mkdir -p $(LOGS) $(HANDOFF)
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/finish.log

# GDS, streamed by KLayout with the cells' and macros' layouts
gds: $(BUILD)/final.gds
$(BUILD)/final.gds: $(BUILD)/final.odb flow/stream_gds.py
	$(PYTHON) flow/stream_gds.py --def $(BUILD)/final.def --technology $(PLATFORM_DIR)/sky130hd.lyt \
	  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	  $(foreach macro,$(SRAM_MACROS),--lef $(BUILD)/views/$(macro).lef) \
	  --gds $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(foreach macro,$(SRAM_MACROS),--gds $(SRAM_ROOT)/gds/$(macro).gds) \
	  --top $(DESIGN) --output $@ 2>&1 | tee $(LOGS)/gds.log

# Hand-off views, each listed in the integration notes
MODELS := $(foreach corner,$(CORNERS),$(foreach side,early late,\
  $(HANDOFF)/$(DESIGN)_$(corner)_$(side).lib $(HANDOFF)/$(DESIGN)_shift_$(corner)_$(side).lib))
handoff: $(BUILD)/final.gds $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_power.v $(MODELS) \
  $(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF)/$(DESIGN)_shift.sdc
$(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_power.v: $(BUILD)/final.odb ;

# Abstract with supply and antenna figures, then its check
$(HANDOFF)/$(DESIGN).lef: $(BUILD)/final.odb flow/abstract.py flow/check_abstract.py
	$(OPENROAD) -python flow/abstract.py --database $(BUILD)/final.odb --output $@ 2>&1 | tee $(LOGS)/abstract.log
	$(OPENROAD) -python flow/check_abstract.py --lef $@ --database $(BUILD)/final.odb 2>&1 | tee $(LOGS)/check_abstract.log

# Early and late timing models and the SPEF of each corner, one session a corner and mode
# The shift models read the SPEF that the functional session of their corner extracts.
$(foreach corner,$(CORNERS),$(HANDOFF)/$(DESIGN)_shift_$(corner)_late.lib): $(HANDOFF)/$(DESIGN)_shift_%_late.lib: \
  $(HANDOFF)/$(DESIGN)_%_late.lib flow/finish.tcl flow/timing_model.tcl $(SDC_DIR)/shift.sdc
	CORNER=$* MODE=shift $(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/finish_shift_$*.log
$(foreach corner,$(CORNERS),$(HANDOFF)/$(DESIGN)_$(corner)_late.lib): $(HANDOFF)/$(DESIGN)_%_late.lib: \
  $(BUILD)/final.odb flow/finish.tcl flow/timing_model.tcl flow/extract.tcl $(SDC_DIR)/func.sdc
	CORNER=$* $(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/finish_$*.log
$(HANDOFF)/$(DESIGN)_%_early.lib: $(HANDOFF)/$(DESIGN)_%_late.lib ;
$(HANDOFF)/$(DESIGN)_%.spef: $(HANDOFF)/$(DESIGN)_%_late.lib ;

# Stand-alone constraints of each mode and the clock reference figures, on all three corners' SPEF
$(HANDOFF)/$(DESIGN)_%.sdc: $(SDC_DIR)/%.sdc flow/handoff_sdc.tcl $(foreach corner,$(CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef)
	MODE=$* $(OPENROAD) flow/handoff_sdc.tcl 2>&1 | tee $(LOGS)/handoff_sdc_$*.log
$(HANDOFF)/clock_reference_%.tsv: $(HANDOFF)/$(DESIGN)_%.sdc ;

# Abstract check on the hand-off LEF
abstract-check:
	$(OPENROAD) -python flow/check_abstract.py --lef $(HANDOFF)/$(DESIGN).lef --database $(BUILD)/final.odb 2>&1 \
	  | tee $(LOGS)/check_abstract.log

# Timing models against the flat block, per port group, mode and corner
model-check:
	@mkdir -p $(LOGS)
	$(PYTHON) flow/model_check.py --database $(BUILD)/final.odb --handoff $(HANDOFF) --work $(CHECK_WORK)/model_check 2>&1 \
	  | tee $(LOGS)/model_check.log

# Figures of the integration notes, from the hand-off views, the model check and the last sign-off run
# RUN names the run that built them, as in runs/. The release follows from the build folder, and each release
# writes its own include file. FIGURES_SIGNOFF names the sign-off report where its folder is not the build's name.
FIGURES_RELEASE_$(DESIGN) := 1.0
FIGURES_RELEASE_$(DESIGN)_compact := 2.0
FIGURES_RELEASE_$(DESIGN)_2v1 := 2.1
FIGURES_RELEASE_$(DESIGN)_2v2 := 2.2
FIGURES_RELEASE_$(DESIGN)_3v0 := 3.0
FIGURES_RELEASE ?= $(FIGURES_RELEASE_$(BUILD_NAME))
FIGURES_SIGNOFF ?= build/signoff/$(BUILD_NAME)/report.json
FIGURES_OUTPUT ?= doc/integration_figures$(if $(filter-out 1.0,$(FIGURES_RELEASE)),_$(subst .,v,$(FIGURES_RELEASE))).inc
integration-figures:
	@test -n "$(RUN)" || { echo "integration-figures: FAIL, give RUN=rNN"; exit 1; }
	@test -n "$(FIGURES_RELEASE)" || { echo "integration-figures: FAIL, no release for $(BUILD), give FIGURES_RELEASE"; exit 1; }
	$(PYTHON) flow/integration_figures.py --build $(BUILD) --release $(FIGURES_RELEASE) \
	  --model-check $(CHECK_WORK)/model_check/model_check.tsv --signoff $(FIGURES_SIGNOFF) \
	  --tech-lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef --run $(RUN) --output $(FIGURES_OUTPUT)

# Clock targets on the final database: insertion, skew, offsets and the read-register rule
clock-report: $(HANDOFF)/$(DESIGN)_ss.spef $(HANDOFF)/$(DESIGN)_ff.spef
	@status=0; for corner in ss ff; do \
	  CORNER=$$corner CLOCK_DATABASE=$(BUILD)/final.odb SPEF=$(HANDOFF)/$(DESIGN)_$$corner.spef \
	    $(OPENROAD) flow/clock_report.tcl 2>&1 | tee $(LOGS)/clock_report_$$corner.log || status=1; \
	done; exit $$status

# Hold-buffer share of the standard-cell area
hold-report: $(BUILD)/final.odb
	$(OPENROAD) -python flow/hold_report.py $(BUILD)/final.odb $(BUILD)/reports/hold.tsv 2>&1 | tee $(LOGS)/hold_report.log

# Five worst paths of each mode, SRAM slacks and clock balance cells, at ss and ff
.PHONY: path-report trunk-current
path-report: $(HANDOFF)/$(DESIGN)_ss.spef $(HANDOFF)/$(DESIGN)_ff.spef
	@mkdir -p $(LOGS)
	@rm -f $(BUILD)/reports/paths.tsv $(BUILD)/reports/clock_delays.tsv
	@status=0; for mode in func shift; do for corner in ss ff; do \
	  MODE=$$mode CORNER=$$corner THREADS=2 $(OPENROAD) flow/path_report.tcl 2>&1 \
	    | tee $(LOGS)/path_report_$${mode}_$$corner.log || status=1; \
	done; done; exit $$status

# Current density of the clock trunks against the kit's rules
# TRUNK_TABLE=doc/clock_trunk_current.inc renews the table of the specification.
TRUNK_TABLE ?=
trunk-current: $(HANDOFF)/$(DESIGN)_ss.spef $(HANDOFF)/$(DESIGN)_ff.spef
	@mkdir -p $(LOGS)
	TRUNK_TABLE=$(TRUNK_TABLE) THREADS=2 $(OPENROAD) flow/trunk_current.tcl 2>&1 | tee $(LOGS)/trunk_current.log

# Skew schedule document, from the last clock, path and hold-buffer reports
# The inputs have no rule here, so a missing one stops the target: run clock-report, path-report and hold-report.
SKEW_INPUTS := $(addprefix $(BUILD)/reports/,clock_ss.tsv clock_ff.tsv paths.tsv clock_delays.tsv hold.tsv)
skew-schedule: $(SKEW_INPUTS)
	$(PYTHON) flow/skew_schedule.py --slow $(BUILD)/reports/clock_ss.tsv --fast $(BUILD)/reports/clock_ff.tsv \
	  --paths $(BUILD)/reports/paths.tsv --delays $(BUILD)/reports/clock_delays.tsv --hold $(BUILD)/reports/hold.tsv \
	  --output doc/skew_schedule.rst
