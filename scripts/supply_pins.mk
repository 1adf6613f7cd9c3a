# Supply pins of the 1.2 GHz grade against the release 1.2 abstract

SUPPLY_REFERENCE := views_1_2/pbuf.lef
SUPPLY_LEF ?= build/grade_1200/views/pbuf.lef
SUPPLY_DIR ?= build/supply_pins
SUPPLY_CHECK := python3 scripts/supply_pins.py --reference $(SUPPLY_REFERENCE)

.PHONY: supply-pins supply-pins-self supply-pins-bad supply-pins-unit

# Compare the grade's abstract with release 1.2
supply-pins:
	$(SUPPLY_CHECK) --lef $(SUPPLY_LEF)

# Compare the reference with itself
supply-pins-self:
	$(SUPPLY_CHECK) --lef $(SUPPLY_REFERENCE)

# The bad input is made from the reference rather than committed: the VDD
# strap at x 150.46 um is moved 0.54 um east and nothing else changes
SUPPLY_MOVED := $(SUPPLY_DIR)/supply_pins_moved.lef
SUPPLY_MOVED_FROM := 150.46 2.151 152.06 235.179
SUPPLY_MOVED_TO := 151 2.151 152.6 235.179

$(SUPPLY_MOVED): $(SUPPLY_REFERENCE) scripts/supply_pins.mk
	@mkdir -p $(@D)
	sed -e '1c\# Abstract of pbuf from $(SUPPLY_REFERENCE), VDD strap at x 150.46 um moved 0.54 um east' \
	  -e 's/^\( *RECT *\)$(subst .,\.,$(SUPPLY_MOVED_FROM)) ;/\1$(SUPPLY_MOVED_TO) ;/' $< > $@.new
	@test "$$(diff $< $@.new | grep -c '^>')" = 2 || { echo "supply-pins-bad: the strap was not moved in $@.new"; exit 1; }
	@mv $@.new $@

# The check must fail on the moved strap and name both rectangles
supply-pins-bad: $(SUPPLY_MOVED)
	@if $(SUPPLY_CHECK) --lef $< > $(SUPPLY_DIR)/supply_pins_bad.log 2>&1; then \
	  cat $(SUPPLY_DIR)/supply_pins_bad.log; echo "supply-pins-bad: the check passed a moved VDD strap"; exit 1; fi
	@grep -q "VDD M9 RECT $(SUPPLY_MOVED_FROM) missing" $(SUPPLY_DIR)/supply_pins_bad.log && \
	  grep -q "VDD M9 RECT $(SUPPLY_MOVED_TO) not in the reference" $(SUPPLY_DIR)/supply_pins_bad.log || \
	  { cat $(SUPPLY_DIR)/supply_pins_bad.log; echo "supply-pins-bad: the check failed, but not on the moved strap"; exit 1; }
	@grep "supply-pins: $<:\|FAILED" $(SUPPLY_DIR)/supply_pins_bad.log | sed 's/^/supply-pins-bad: failed as it should: /'

# Unit tests of the check on small abstracts
supply-pins-unit:
	$(PYTEST) -q tests/test_supply_pins.py
