# Release 2.2's metal-only ECO on release 2.1's final database

# The Makefile does not include this file. Release 2.2 is built from RTL (eco/metal/metal.mk), and these rules,
# with the scripts of eco/metal/ that they call, ran as `make metal-eco` and `make metal-eco-signoff` at commit
# 32e7d74.

# Stages of the ECO, each saving its database in $(METAL)
# Every stage reads release 2.2's settings, which source release 2.1's, and starts from release 2.1's final
# database. No stage adds, removes, moves or resizes a cell. The rules stand only in the top-level make, because
# the sub-make that synthesizes and writes the views of release 2.2 has the same targets in its build folder.
ifneq ($(BUILD_NAME),$(METAL_NAME))
METAL_SETTINGS := flow/settings.tcl flow/compact/settings.tcl flow/spare/settings.tcl eco/metal/settings.tcl
METAL_MAKE := $(MAKE) --no-print-directory SETTINGS=eco/metal/settings.tcl \
  SETTINGS_BASE="flow/compact/settings.tcl flow/spare/settings.tcl" BUILD_NAME=$(METAL_NAME) RTL_DIR=$(METAL_TREE)/rtl \
  FLOORPLAN_CHECK=flow/compact/check_floorplan.py CHECK_WORK=$(METAL)/checks FIELD_NETLIST=build/$(SPARE_NAME)/synth.v
METAL_RUN := FLOW_SETTINGS=eco/metal/settings.tcl
METAL_LOGS := $(METAL)/logs
SPARE_BUILD := build/$(SPARE_NAME)
METAL_CORNERS := ss tt ff

$(METAL)/stamps/map: $(SPARE_BUILD)/final.odb $(METAL)/synth.v eco/metal/map_spares.py $(METAL_SETTINGS) FORCE
	$(stamp)
METAL_ROUTE_INPUTS := $(METAL)/eco_map.odb eco/metal/route.tcl eco/metal/splice.py eco/metal/map_spares.py \
  $(METAL_SETTINGS)
$(METAL)/stamps/route: $(METAL_ROUTE_INPUTS) FORCE
	$(stamp)
$(METAL)/stamps/timing: $(METAL)/eco_route.odb eco/metal/timing.tcl eco/metal/hold_spares.py eco/metal/route.tcl \
  eco/metal/splice.py flow/eco_extract.tcl flow/extract.tcl flow/libraries.tcl constraints/func.sdc constraints/shift.sdc \
  $(METAL_SETTINGS) FORCE
	$(stamp)
$(METAL)/stamps/final: $(METAL)/eco.odb flow/finish.tcl $(METAL_SETTINGS) FORCE
	$(stamp)

# Resynthesize the patched copy with release 2.1's script and settings
$(METAL)/synth.v: $(METAL)/design.json
	$(METAL_MAKE) synth views

# Map the difference onto free spares and tie off the gates it leaves without loads
METAL_MAP := $(METAL_RUN) $(OPENROAD) -python eco/metal/map_spares.py --start $(SPARE_BUILD)/final.odb \
  --netlist $(METAL)/synth.v --liberty $(CELL_LIBERTY) --output $(METAL)/eco_map.odb --changes $(METAL)/eco_changes.txt \
  --nets $(METAL)/eco_nets.txt --reach 150
$(METAL)/eco_map.odb: $(METAL)/stamps/map
	@mkdir -p $(METAL_LOGS)
	@mkdir -p $(METAL)/reports
	cp $(SPARE_BUILD)/scan_chains.txt $(METAL)/scan_chains.txt
	cp $(SPARE_BUILD)/reports/floorplan_outline.txt $(METAL)/reports/floorplan_outline.txt
	$(METAL_MAP) 2>&1 | tee $(METAL_LOGS)/eco_map.log

# Route the changed nets on met1 to met3 with every other net held, and splice them in
# Where a held wire that cannot move leaves the router a violation at a spare, the change is mapped again without
# that spare and routed again, up to three times. A pass writes the stage's stamp again, because a new mapping
# changes eco_map.odb, and the next make would otherwise route the same database once more.
$(METAL)/eco_route.odb: $(METAL)/stamps/route
	@rm -f $(METAL)/avoid_spares.txt
	@for attempt in 1 2 3 4; do \
	  if [ $$attempt -gt 1 ]; then \
	    cat $(METAL)/route/blocked_spares.txt >> $(METAL)/avoid_spares.txt; echo >> $(METAL)/avoid_spares.txt; \
	    echo "eco: mapping again without $$(tr '\n' ' ' < $(METAL)/route/blocked_spares.txt)"; \
	    $(METAL_MAP) --avoid $(METAL)/avoid_spares.txt > $(METAL_LOGS)/eco_map_$$attempt.log 2>&1 \
	      || { tail -3 $(METAL_LOGS)/eco_map_$$attempt.log; exit 1; }; \
	    tail -1 $(METAL_LOGS)/eco_map_$$attempt.log; \
	  fi; \
	  $(METAL_RUN) METAL_INPUT=$(METAL)/eco_map.odb METAL_NETS=$(METAL)/eco_nets.txt METAL_OUTPUT=$@ \
	    METAL_WORK=$(METAL)/route THREADS=$(THREADS) $(OPENROAD) eco/metal/route.tcl > $(METAL_LOGS)/eco_route_$$attempt.log 2>&1 \
	    && { grep "^route: PASS" $(METAL_LOGS)/eco_route_$$attempt.log; sha1sum $(METAL_ROUTE_INPUTS) > $(METAL)/stamps/route; \
	         touch $@; exit 0; }; \
	  grep "^route: FAIL" $(METAL_LOGS)/eco_route_$$attempt.log; \
	  [ -s $(METAL)/route/blocked_spares.txt ] || exit 1; \
	done; exit 1

# Time both modes at every corner, each in a session of its own, and mend misses with spare cells
# A round extracts its database, times it, and ends when no corner has a miss. A later round puts a spare buffer
# beside the driver in front of the farthest load of each net over its slew or capacitance limit, or, with none
# left, a spare delay cell in front of every pin that misses hold, and routes the changed nets as the routing
# stage does.
METAL_ROUNDS := 1 2 3
$(METAL)/eco.odb: $(METAL)/stamps/timing
	@mkdir -p $(METAL)/eco
	@rm -f $(METAL)/eco/miss_*.txt
	@cp $(METAL)/eco_route.odb $(METAL)/eco_timing.odb
	@cp $(METAL)/route/changed_nets.txt $(METAL)/eco/nets.txt
	@for round in $(METAL_ROUNDS); do \
	  for corner in $(METAL_CORNERS); do \
	    $(METAL_RUN) EXTRACT_DATABASE=$(METAL)/eco_timing.odb CORNER=$$corner SPEF=$(METAL)/eco/eco_$$corner.spef \
	      $(OPENROAD) flow/eco_extract.tcl > $(METAL_LOGS)/eco_extract_$${round}_$$corner.log 2>&1 || exit 1; \
	    for mode in func shift; do \
	      $(METAL_RUN) TIMING_DATABASE=$(METAL)/eco_timing.odb CORNER=$$corner MODE=$$mode SPEF=$(METAL)/eco/eco_$$corner.spef \
	        ECO_NETS=$(METAL)/eco/nets.txt $(OPENROAD) eco/metal/timing.tcl > $(METAL_LOGS)/eco_timing_$${round}_$${mode}_$$corner.log \
	        2>&1 || { tail -3 $(METAL_LOGS)/eco_timing_$${round}_$${mode}_$$corner.log; exit 1; }; \
	      grep "^eco_timing:.*hold misses" $(METAL_LOGS)/eco_timing_$${round}_$${mode}_$$corner.log; \
	    done; \
	  done; \
	  cat $(METAL)/eco/miss_hold_*.txt | sort -u > $(METAL)/eco/hold_misses.txt; \
	  cat $(METAL)/eco/miss_electrical_*.txt | sort -u > $(METAL)/eco/electrical_misses.txt; \
	  if [ -s $(METAL)/eco/electrical_misses.txt ]; then \
	    echo "eco: round $$round, $$(wc -l < $(METAL)/eco/electrical_misses.txt) slew or capacitance misses to mend"; \
	    repair="--misses $(METAL)/eco/electrical_misses.txt --master sky130_fd_sc_hd__buf_4 --near driver"; \
	  elif [ -s $(METAL)/eco/hold_misses.txt ]; then \
	    echo "eco: round $$round, $$(wc -l < $(METAL)/eco/hold_misses.txt) hold misses to mend"; \
	    repair="--misses $(METAL)/eco/hold_misses.txt"; \
	  else \
	    mv $(METAL)/eco_timing.odb $@; exit 0; \
	  fi; \
	  $(METAL_RUN) $(OPENROAD) -python eco/metal/hold_spares.py --database $(METAL)/eco_timing.odb $$repair \
	    --output $(METAL)/eco_hold.odb --nets $(METAL)/eco/hold_nets.txt \
	    --changes $(METAL)/eco/repair_changes_$$round.txt --reach 150 2>&1 | tee $(METAL_LOGS)/eco_repair_$$round.log || exit 1; \
	  $(METAL_RUN) METAL_INPUT=$(METAL)/eco_hold.odb METAL_NETS=$(METAL)/eco/hold_nets.txt METAL_OUTPUT=$(METAL)/eco_timing.odb \
	    METAL_WORK=$(METAL)/route_hold THREADS=$(THREADS) $(OPENROAD) eco/metal/route.tcl > $(METAL_LOGS)/eco_route_repair_$$round.log \
	    2>&1 || { grep "^route: FAIL" $(METAL_LOGS)/eco_route_repair_$$round.log; exit 1; }; \
	  cat $(METAL)/route_hold/changed_nets.txt >> $(METAL)/eco/nets.txt; \
	  rm -f $(METAL)/eco/miss_*.txt; \
	done; \
	echo "eco: FAIL misses left after $(words $(METAL_ROUNDS)) rounds"; exit 1

# Final database and netlists without new fill
# The fill of release 2.1 covers every free site, so the finishing script's fill step places nothing.
$(METAL)/final.odb: $(METAL)/stamps/final
	rm -rf $(METAL)/final.gds $(METAL)/final.png $(METAL)/handoff
	@mkdir -p $(METAL)/handoff
	$(METAL_RUN) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(METAL_LOGS)/finish.log

# Upper layers against release 2.1's final database
.PHONY: metal-compare metal-eco metal-eco-signoff
metal-compare: $(METAL)/final.odb
	$(OPENROAD) -python eco/metal/compare_layers.py $(SPARE_BUILD)/final.odb $(METAL)/final.odb 2>&1 \
	  | tee $(METAL_LOGS)/compare_layers.log

# Release 2.2: release 2.1, the ECO stages, GDS, hand-off views and the layout picture of the used spares
metal-eco: spare metal-source
	$(MAKE) --no-print-directory $(METAL)/final.odb
	$(METAL_MAKE) -o $(METAL)/final.odb handoff final-image
	$(MAKE) --no-print-directory metal-compare
	$(OPENROAD) -python eco/metal/image.py --database $(METAL)/final.odb --nets $(METAL)/eco/nets.txt \
	  --output $(METAL)/eco_spares.png 2>&1 \
	  | tee $(METAL_LOGS)/eco_image.log

# Tables of the integration notes from release 2.2's build
.PHONY: metal-integration-figures
metal-integration-figures:
	$(METAL_MAKE) integration-figures

# Whole sign-off of release 2.2, then release 2.0's own checks and the field report on its build
metal-eco-signoff: metal-eco
	@status=0; \
	signoff run signoff/$(DESIGN)_compact-2v2.toml $(SIGNOFF_FLAGS) --out build/signoff/$(METAL_NAME) || status=1; \
	for check in $(OWN_CHECKS) field-report; do \
	  $(METAL_MAKE) -o $(METAL)/final.odb $$check || { echo "metal-eco-signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status
endif
