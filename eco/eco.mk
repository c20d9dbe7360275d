# Release 1.1 monitor ECO on release 1.0's final database

ECO := build/$(DESIGN)_1v1
ECO_TREE := $(ECO)/project
ECO_BUILD := $(ECO)/work/$(DESIGN)
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_LINKED := flow constraints eco

.PHONY: eco-source monitor-eco

# Patched copy of the design, run as a project tree of its own
# The flow and ECO scripts are linked file by file, so that each finds the copy as its project root and the ECO's
# build folder as its build/$(DESIGN).
eco-source: $(ECO)/design.json
# The stamp also holds the list of patches, so that a copy with fewer patches is made again.
$(ECO)/stamps/source: $(RTL) $(wildcard tb/* model/*.py tests/cases/* $(addsuffix /*.*,$(ECO_LINKED))) design.json $(ECO_PATCHES) \
  FORCE
	@mkdir -p $(dir $@)
	@{ sha1sum $(filter-out FORCE,$^); echo "patches $(ECO_PATCHES)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO)/design.json: $(ECO)/stamps/source
	@echo "eco-source: patching a copy of release 1.0 in $(ECO_TREE)"
	@rm -rf $(ECO_TREE)
	@mkdir -p $(ECO_TREE) $(ECO_BUILD)
	cp -r rtl tb model tests design.json $(ECO_TREE)/
	rm -f $(ECO_TREE)/tb/pending
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_TREE) < $$patch || exit 1; done
	@for folder in $(ECO_LINKED); do \
	  mkdir -p $(ECO_TREE)/$$folder; \
	  for file in $$folder/*.*; do ln -sfn $(CURDIR)/$$file $(ECO_TREE)/$$file; done; \
	done
	ln -sfn ../work $(ECO_TREE)/build
	ln -sfn $(CURDIR)/$(BUILD)/views $(ECO_BUILD)/views
	sed -e 's#"rtl/#"$(ECO_TREE)/rtl/#' -e 's#"tb/#"$(ECO_TREE)/tb/#' $(ECO_TREE)/design.json > $@

# Stages of the ECO, each saving its database in $(ECO_BUILD)
# Each runs in the patched tree, where flow/settings.tcl takes build/$(DESIGN) to be the ECO's build folder.
ECO_LOGS := $(ECO_BUILD)/logs
CELL_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

$(ECO_BUILD)/stamps/synth: $(ECO)/design.json flow/synth.tcl flow/abc_delay.script $(SETTINGS) FORCE
	$(stamp)
$(ECO_BUILD)/stamps/patch: $(BUILD)/final.odb $(ECO_BUILD)/synth.v eco/patch_netlist.py FORCE
	$(stamp)
$(ECO_BUILD)/stamps/scan: $(ECO_BUILD)/eco_patch.odb $(BUILD)/scan_chains.txt eco/scan_join.py FORCE
	$(stamp)
$(ECO_BUILD)/stamps/route: $(ECO_BUILD)/eco_scan.odb eco/route.tcl $(BACK_END_TCL) flow/antennas.tcl FORCE
	$(stamp)
$(ECO_BUILD)/stamps/repair: $(ECO_BUILD)/eco_route.odb eco/repair.tcl flow/eco_extract.tcl flow/extract.tcl \
  $(BACK_END_TCL) constraints/func.sdc constraints/shift.sdc FORCE
	$(stamp)
$(ECO_BUILD)/stamps/close: $(ECO_BUILD)/eco_repair.odb eco/close.tcl flow/eco_extract.tcl flow/extract.tcl \
  flow/antennas.tcl $(BACK_END_TCL) constraints/func.sdc constraints/shift.sdc FORCE
	$(stamp)
$(ECO_BUILD)/stamps/final: $(ECO_BUILD)/eco.odb flow/finish.tcl flow/extract.tcl $(BACK_END_TCL) FORCE
	$(stamp)

# Resynthesize the patched copy with the release's script and settings
$(ECO_BUILD)/synth.v: $(ECO_BUILD)/stamps/synth
	@mkdir -p $(ECO_LOGS)
	cd $(ECO_TREE) && $(YOSYS) -c flow/synth.tcl -l build/$(DESIGN)/logs/synth.log -q -q
	@grep "Chip area for top module" $(ECO_BUILD)/reports/synth_stat.txt

# Copy the changed cones into release 1.0's final database and remove the gates left without loads
$(ECO_BUILD)/eco_patch.odb: $(ECO_BUILD)/stamps/patch
	$(OPENROAD) -python eco/patch_netlist.py --start $(BUILD)/final.odb --netlist $(ECO_BUILD)/synth.v \
	  --liberty $(CELL_LIBERTY) --output $@ --changes $(ECO_BUILD)/eco_changes.txt 2>&1 | tee $(ECO_LOGS)/eco_patch.log
	python3 eco/frozen_except.py --changes $(ECO_BUILD)/eco_changes.txt --start $(BUILD)/final.odb \
	  --output $(ECO_BUILD)/frozen.toml

# Renew the committed frozen table from the last patch
.PHONY: eco-frozen
eco-frozen:
	cp $(ECO_BUILD)/frozen.toml eco/frozen.toml

# Join the new flops to chains of their clock trees and rebalance the chains
$(ECO_BUILD)/eco_scan.odb: $(ECO_BUILD)/stamps/scan
	$(OPENROAD) -python eco/scan_join.py --input $(ECO_BUILD)/eco_patch.odb --output $@ --chains $(BUILD)/scan_chains.txt \
	  --new-chains $(ECO_BUILD)/scan_chains.txt --changes $(ECO_BUILD)/eco_scan.txt 2>&1 | tee $(ECO_LOGS)/eco_scan.log

# Place the new cells with every start cell locked, then route the changed nets
$(ECO_BUILD)/eco_route.odb: $(ECO_BUILD)/stamps/route
	(cd $(ECO_TREE) && THREADS=$(THREADS) $(OPENROAD) eco/route.tcl) 2>&1 | tee $(ECO_LOGS)/eco_route.log

# Extract the routed patch, then repair setup and hold on the new and changed nets in each mode
$(ECO_BUILD)/eco_repair.odb: $(ECO_BUILD)/stamps/repair
	@mkdir -p $(ECO_BUILD)/eco
	@for corner in ss ff; do \
	  (cd $(ECO_TREE) && EXTRACT_DATABASE=build/$(DESIGN)/eco_route.odb CORNER=$$corner \
	    SPEF=build/$(DESIGN)/eco/eco_route_$$corner.spef $(OPENROAD) flow/eco_extract.tcl) 2>&1 \
	    | tee $(ECO_LOGS)/eco_extract_$$corner.log | tail -1 || exit 1; \
	done
	(cd $(ECO_TREE) && ECO_MODE=func THREADS=$(THREADS) $(OPENROAD) eco/repair.tcl) 2>&1 | tee $(ECO_LOGS)/eco_repair_func.log
	(cd $(ECO_TREE) && ECO_MODE=shift THREADS=$(THREADS) $(OPENROAD) eco/repair.tcl) 2>&1 | tee $(ECO_LOGS)/eco_repair_shift.log

# Close the routed ECO in two rounds, each on the parasitics extracted from the last one's database
# A round repairs slew and capacitance net by net, then setup and hold, and routes its changes. The repair stage
# sizes on parasitics from before its own routing, so its result still misses, and one round left 23 pins over
# their slew limit.
ECO_ROUNDS := 1:eco_repair:eco_close1 2:eco_close1:eco
$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/stamps/close
	@for round in $(ECO_ROUNDS); do \
	  set -- $$(echo $$round | tr : ' '); \
	  for corner in ss ff; do \
	    (cd $(ECO_TREE) && EXTRACT_DATABASE=build/$(DESIGN)/$$2.odb CORNER=$$corner \
	      SPEF=build/$(DESIGN)/eco/$${2}_$$corner.spef $(OPENROAD) flow/eco_extract.tcl) 2>&1 \
	      | tee $(ECO_LOGS)/eco_extract_$${2}_$$corner.log | tail -1 || exit 1; \
	  done; \
	  for mode in func shift; do \
	    echo "eco: closing round $$1, $$mode mode, from $$2.odb"; \
	    (cd $(ECO_TREE) && ECO_ROUND=$$1 ECO_INPUT=$$2 ECO_OUTPUT=$$3 ECO_MODE=$$mode THREADS=$(THREADS) \
	      $(OPENROAD) eco/close.tcl) > $(ECO_LOGS)/eco_close$${1}_$$mode.log 2>&1 || exit 1; \
	    grep -E "^(eco_close|timing):" $(ECO_LOGS)/eco_close$${1}_$$mode.log; \
	  done; \
	done
	@test -f $@

# Fill, final database and netlists, as release 1.0's last stage
# The views are made in the tree with the final database held old, so remove those of an earlier database first.
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/stamps/final
	rm -rf $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.png $(ECO_BUILD)/handoff
	(cd $(ECO_TREE) && $(OPENROAD) flow/finish.tcl) 2>&1 | tee $(ECO_LOGS)/finish.log

# Hand-off views and layout picture of release 1.1, by release 1.0's rules in the patched tree
ECO_MAKE := $(MAKE) --no-print-directory -C $(ECO_TREE) -f $(CURDIR)/Makefile -o build/$(DESIGN)/final.odb \
  -o build/$(DESIGN)/synth.v
monitor-eco: $(ECO_BUILD)/final.odb
	$(ECO_MAKE) handoff final-image
	$(OPENROAD) -python eco/image.py --database $(ECO_BUILD)/final.odb --output $(ECO_BUILD)/eco_added.png \
	  --changes $(addprefix $(ECO_BUILD)/,eco_changes.txt eco_repair_func.txt eco_repair_shift.txt \
	    eco_close1_func.txt eco_close1_shift.txt eco_close2_func.txt eco_close2_shift.txt) 2>&1 \
	  | tee $(ECO_LOGS)/eco_image.log
	$(OPENROAD) -python eco/image.py --database $(BUILD)/final.odb --output $(ECO_BUILD)/eco_removed.png \
	  --changes $(ECO_BUILD)/eco_changes.txt --kind removed 2>&1 | tee -a $(ECO_LOGS)/eco_image.log

# Parse the Makefile in the patched tree as monitor-eco runs it, and list its hand-off commands without running them
# The rules of release 1.0 have no recursive make, so the dry run starts no tool.
.PHONY: eco-make-check
eco-make-check: eco-source
	@mkdir -p $(ECO_LOGS)
	$(ECO_MAKE) --dry-run handoff final-image > $(ECO_LOGS)/make_check.log
	@grep -q "flow/finish.tcl" $(ECO_LOGS)/make_check.log
	@echo "eco-make-check: the patched tree parses the Makefile and lists $$(wc -l < $(ECO_LOGS)/make_check.log) lines of hand-off commands"

# Sign-off of release 1.1, then release 1.0's own checks on its build
.PHONY: eco-signoff
eco-signoff: monitor-eco
	@status=0; \
	signoff run signoff/$(DESIGN)-1v1.toml $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN)-1v1 || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(ECO_MAKE) $$check || { echo "eco-signoff: $$check failed on release 1.1"; status=1; }; \
	done; \
	exit $$status
