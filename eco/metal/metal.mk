# Release 2.2 metal-only ECO on release 2.1's final database

METAL_NAME := $(DESIGN)_2v2
METAL := build/$(METAL_NAME)
METAL_TREE := $(METAL)/project
METAL_PATCHES := $(ECO_PATCHES) eco/metal/rtl.patch eco/metal/model.patch eco/metal/tb.patch

.PHONY: metal-source metal-test

# Patched copy of the design with release 1.1's patches and then release 2.2's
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
