SIGNOFF_CONFIG := signoff/khovsgol_sf.toml
SIGNOFF_JOBS ?= 8

.PHONY: test test-docs test-model test-signoff test-checks test-flow

test: test-docs test-model test-signoff test-checks test-flow

test-docs:
	for file in doc/*.rst; do python3 -m docutils --halt=warning $$file /dev/null || exit 1; done

test-model:
	python3 -m pytest -q tests

# bench, coverage and mutants need only the sources
test-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# the project's checks that need only the sources, each with its failing case
test-checks: check-clock-gates check-clock-gates-fails check-powerup check-powerup-fails check-powerup-netlist-fails \
	check-register-crossing check-register-crossing-fails check-antenna-gds-fails

# flow through placement, the floorplan check with its failing case, and the early sign-off
test-flow: place check-floorplan check-floorplan-fails
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/placed.odb -j $(SIGNOFF_JOBS) --out build/signoff/early
