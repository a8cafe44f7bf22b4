SIGNOFF_CONFIG := signoff/khovsgol_sf.toml
SIGNOFF_JOBS ?= 8

.PHONY: test test-docs test-model test-signoff test-eco1 test-eco2 test-flow

test: test-docs test-model test-signoff test-eco1 test-eco2 test-flow

test-docs:
	for file in doc/*.rst; do python3 -m docutils --halt=warning $$file /dev/null || exit 1; done

test-model:
	python3 -m pytest -q tests

# bench, coverage and mutants need only the sources
test-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# release 1.1's patched sources: their model tests, and lock, design and
# bench of the ECO's configuration
test-eco1: eco1-test-model
	signoff run signoff/khovsgol_sf_eco1.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/eco1_function

# release 1.2's configuration on release 1.1's sources: lock and design, and
# the clock-gate check with its failing case
test-eco2: eco1-src
	signoff run signoff/khovsgol_sf_eco2.toml --only lock,design -j $(SIGNOFF_JOBS) --out build/signoff/eco2_function
	$(MAKE) check-clock-gates check-clock-gates-fails

# flow through placement, the floorplan check with its failing case, and the early sign-off
test-flow: place check-floorplan check-floorplan-fails
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/placed.odb -j $(SIGNOFF_JOBS) --out build/signoff/early
