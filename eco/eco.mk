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
$(ECO)/stamps/source: $(RTL) $(wildcard tb/* model/*.py tests/cases/*) design.json $(ECO_PATCHES) eco/eco.mk FORCE
	$(stamp)
$(ECO)/design.json: $(ECO)/stamps/source
	@echo "eco-source: patching a copy of release 1.0 in $(ECO_TREE)"
	@rm -rf $(ECO_TREE)
	@mkdir -p $(ECO_TREE) $(ECO_BUILD)
	cp -r rtl tb model tests design.json $(ECO_TREE)/
	rm -f $(ECO_TREE)/tb/pending
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_TREE) < $$patch || exit 1; done
	@for folder in $(ECO_LINKED); do \
	  mkdir -p $(ECO_TREE)/$$folder; \
	  for file in $$folder/*; do ln -sfn $(CURDIR)/$$file $(ECO_TREE)/$$file; done; \
	done
	ln -sfn ../work $(ECO_TREE)/build
	ln -sfn $(CURDIR)/$(BUILD)/views $(ECO_BUILD)/views
	sed -e 's#"rtl/#"$(ECO_TREE)/rtl/#' -e 's#"tb/#"$(ECO_TREE)/tb/#' $(ECO_TREE)/design.json > $@
