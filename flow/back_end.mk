# Clock tree, routing, final database and hand-off views

THREADS ?= 8
HANDOFF := $(BUILD)/handoff
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
BACK_END_TCL := flow/sram_clocks.tcl flow/report.tcl flow/libraries.tcl $(SETTINGS)
ECO_TCL := flow/eco.tcl flow/eco_extract.tcl flow/extract.tcl flow/antennas.tcl flow/clock_tree.tcl flow/skew_schedule.tcl \
  $(BACK_END_TCL)
CORNERS := ss tt ff

.PHONY: cts grt route eco final gds handoff clock-report hold-report skew-schedule

$(BUILD)/stamps/cts: $(BUILD)/place.odb flow/cts.tcl flow/clock_tree.tcl $(BACK_END_TCL) constraints/func.sdc constraints/shift.sdc FORCE
	$(stamp)
$(BUILD)/stamps/grt: $(BUILD)/cts.odb flow/route.tcl flow/antennas.tcl $(BACK_END_TCL) constraints/func.sdc FORCE
	$(stamp)
$(BUILD)/stamps/route: $(BUILD)/grt.odb flow/route.tcl flow/antennas.tcl $(BACK_END_TCL) FORCE
	$(stamp)
$(BUILD)/stamps/eco_shift: $(BUILD)/route.odb $(ECO_TCL) constraints/shift.sdc FORCE
	$(stamp)
$(BUILD)/stamps/eco: $(BUILD)/eco_shift.odb $(ECO_TCL) constraints/func.sdc FORCE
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
	  CORNER=$$corner CLOCK_DATABASE=$@ $(OPENROAD) flow/clock_report.tcl 2>&1 | tee $(LOGS)/cts_clock_$$corner.log \
	    || echo "cts: clock report at $$corner has misses"; \
	done

# Global routing with repair and antenna diodes
grt: $(BUILD)/grt.odb
$(BUILD)/grt.odb: $(BUILD)/stamps/grt
	@mkdir -p $(LOGS)
	ROUTE_STAGE=global THREADS=$(THREADS) $(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/grt.log

# Detailed routing
route: $(BUILD)/route.odb
$(BUILD)/route.odb: $(BUILD)/stamps/route
	@mkdir -p $(LOGS)
	ROUTE_STAGE=detailed THREADS=$(THREADS) $(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/route.log

# Post-route ECO, shift mode then functional mode, each on the parasitics extracted from its input
# Each stage extracts its input at ss and ff in sessions of their own. The shift stage routes its changes
# globally, and the functional stage routes both stages' changes in detail.
eco: $(BUILD)/eco.odb
$(BUILD)/eco_shift.odb: $(BUILD)/stamps/eco_shift
	$(call eco_extract,route)
	ECO_STAGE=shift THREADS=$(THREADS) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/eco_shift.log
$(BUILD)/eco.odb: $(BUILD)/stamps/eco
	$(call eco_extract,eco_shift)
	ECO_STAGE=func THREADS=$(THREADS) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/eco_func.log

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

# Timing model and SPEF of each corner, one session a corner
handoff: $(BUILD)/final.gds $(foreach corner,$(CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib)
$(HANDOFF)/$(DESIGN)_%.lib: $(BUILD)/final.odb flow/finish.tcl
	CORNER=$* $(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/finish_$*.log
$(HANDOFF)/$(DESIGN)_%.spef: $(HANDOFF)/$(DESIGN)_%.lib ;

# Clock targets on the final database: insertion, skew, offsets and the read-register rule
clock-report: $(HANDOFF)/$(DESIGN)_ss.spef $(HANDOFF)/$(DESIGN)_ff.spef
	@status=0; for corner in ss ff; do \
	  CORNER=$$corner CLOCK_DATABASE=$(BUILD)/final.odb SPEF=$(HANDOFF)/$(DESIGN)_$$corner.spef \
	    $(OPENROAD) flow/clock_report.tcl 2>&1 | tee $(LOGS)/clock_report_$$corner.log || status=1; \
	done; exit $$status

# Hold-buffer share of the standard-cell area
hold-report: $(BUILD)/final.odb
	$(OPENROAD) -python flow/hold_report.py $(BUILD)/final.odb 2>&1 | tee $(LOGS)/hold_report.log

# Skew schedule document, from the figures of the last clock report at each corner
skew-schedule:
	$(PYTHON) flow/skew_schedule.py --slow $(BUILD)/reports/clock_ss.tsv --fast $(BUILD)/reports/clock_ff.tsv \
	  --output doc/skew_schedule.rst
