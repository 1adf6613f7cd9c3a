# Release 1.1 sources: a copy of the released tree with the patches in eco/

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREE := Makefile tools flow rtl tb tests constraints scripts model macros design.json
ECO_TREE_FILES = $(shell git ls-files --cached --others --exclude-standard $(ECO_TREE) 2>/dev/null || find $(ECO_TREE) -type f)

.PHONY: eco-source

eco-source: $(ECO_DIR)/design.json

# A stamp that changes only with the content of the tree or the patches
$(ECO_DIR)/source.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_TREE_FILES) $(ECO_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Copy the tree, apply each patch in the order of its number, and write a
# design description whose paths count from the project's root
$(ECO_DIR)/design.json: $(ECO_DIR)/source.sha256
	@rm -f $@
	@echo "eco: copying the released sources to $(ECO_SRC)"
	@rm -rf $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new
	@tar cf - $(ECO_TREE_FILES) | tar xf - -C $(ECO_SRC).new
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC).new < $$patch || exit 1; \
	done
	@rm -rf $(ECO_SRC)
	@mv $(ECO_SRC).new $(ECO_SRC)
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) $@
