CHECKS_BUILD := build/checks
CHECK_OPENROAD := openroad -no_init -no_splash -exit

CHECK_DB ?= $(FLOW_DIR)/final.odb
CHECK_NETLIST ?= $(FLOW_DIR)/final.v
XPROP_NETLIST ?= $(FLOW_DIR)/synth.v
XPROP_RTL ?= rtl
UNREPAIRED_DB ?= $(FLOW_DIR)/cts.odb

# repair_timing -hold names every cell it adds hold<number>, and the flow
# lists them too
HOLD_CELL_PATTERN ?= hold[0-9]+
HOLD_CELL_LIST ?= $(FLOW_DIR)/hold_cells.txt

.PHONY: checks check-hold-typical check-hold-area check-skew check-xprop check-scan-shift
.PHONY: checks-fail check-hold-typical-fails check-hold-area-fails check-skew-fails check-xprop-fails check-scan-shift-fails

checks: check-hold-typical check-hold-area check-skew check-xprop check-scan-shift

check-hold-typical: $(CHECK_DB)
	python3 checks/hold_typical.py $(CHECK_DB) --work $(CHECKS_BUILD)/hold_typical

check-hold-area: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) CHECK_HOLD_PATTERN='$(HOLD_CELL_PATTERN)' CHECK_HOLD_LIST=$(HOLD_CELL_LIST) \
	    $(CHECK_OPENROAD) checks/hold_area.tcl

check-skew: $(CHECK_DB)
	python3 checks/skew.py $(CHECK_DB) --work $(CHECKS_BUILD)/skew

check-xprop: $(RTL_FILES) $(XPROP_NETLIST)
	python3 checks/xprop.py --rtl $(XPROP_RTL) --netlist $(XPROP_NETLIST) --work $(CHECKS_BUILD)/xprop

check-scan-shift: $(CHECK_NETLIST)
	python3 checks/scan_shift.py $(CHECK_NETLIST) --work $(CHECKS_BUILD)/scan_shift

# each check must reject a bad input
checks-fail: check-hold-typical-fails check-hold-area-fails check-skew-fails check-xprop-fails check-scan-shift-fails

check-hold-typical-fails: $(UNREPAIRED_DB)
	mkdir -p $(CHECKS_BUILD)/fails
	if python3 checks/hold_typical.py $(UNREPAIRED_DB) --work $(CHECKS_BUILD)/fails/hold_typical \
	    > $(CHECKS_BUILD)/fails/hold_typical.txt; then exit 1; fi
	grep -E '^(func|shift) +worst hold slack +-[0-9.]+ ns' $(CHECKS_BUILD)/fails/hold_typical.txt

check-hold-area-fails: $(CHECK_DB) $(UNREPAIRED_DB)
	mkdir -p $(CHECKS_BUILD)/fails
	CHECK_DB=$(CHECK_DB) CHECK_OUT=$(CHECKS_BUILD)/fails/hold_excess.odb $(CHECK_OPENROAD) tests/checks/hold_area_excess.tcl
	if CHECK_DB=$(CHECKS_BUILD)/fails/hold_excess.odb CHECK_HOLD_PATTERN='$(HOLD_CELL_PATTERN)' \
	    $(CHECK_OPENROAD) checks/hold_area.tcl > $(CHECKS_BUILD)/fails/hold_area.txt; then exit 1; fi
	grep -E '^hold repair cells: .*, ([89]|[1-9][0-9])\.[0-9]+% \(limit 8%\)' $(CHECKS_BUILD)/fails/hold_area.txt
	if CHECK_DB=$(UNREPAIRED_DB) CHECK_HOLD_PATTERN='$(HOLD_CELL_PATTERN)' \
	    $(CHECK_OPENROAD) checks/hold_area.tcl > $(CHECKS_BUILD)/fails/hold_area_none.txt; then exit 1; fi
	grep 'cannot be told apart' $(CHECKS_BUILD)/fails/hold_area_none.txt

check-skew-fails: $(CHECK_DB)
	mkdir -p $(CHECKS_BUILD)/fails
	CHECK_DB=$(CHECK_DB) CHECK_OUT=$(CHECKS_BUILD)/fails/late_register.odb $(CHECK_OPENROAD) tests/checks/skew_late_register.tcl
	if python3 checks/skew.py $(CHECKS_BUILD)/fails/late_register.odb --work $(CHECKS_BUILD)/fails/skew \
	    > $(CHECKS_BUILD)/fails/skew.txt; then exit 1; fi
	grep 'over limit' $(CHECKS_BUILD)/fails/skew.txt

# an output left floating in a copy of the RTL
check-xprop-fails: $(RTL_FILES)
	rm -rf $(CHECKS_BUILD)/fails/rtl && mkdir -p $(CHECKS_BUILD)/fails/rtl
	cp $(RTL_FILES) $(CHECKS_BUILD)/fails/rtl/
	sed -i "s/assign scan_out = '0;/assign scan_out = 'z;/" $(CHECKS_BUILD)/fails/rtl/khovsgol_sf.sv
	grep -q "assign scan_out = 'z;" $(CHECKS_BUILD)/fails/rtl/khovsgol_sf.sv
	if python3 checks/xprop.py --rtl $(CHECKS_BUILD)/fails/rtl --netlist none --work $(CHECKS_BUILD)/fails/xprop \
	    > $(CHECKS_BUILD)/fails/xprop.txt; then exit 1; fi
	grep -m1 'unknown scan_out\[[0-7]\] = z' $(CHECKS_BUILD)/fails/xprop.txt

check-scan-shift-fails: $(CHECK_NETLIST)
	mkdir -p $(CHECKS_BUILD)/fails
	python3 tests/checks/drop_lockups.py $(CHECK_NETLIST) $(CHECKS_BUILD)/fails/no_lockups.v
	if python3 checks/scan_shift.py $(CHECKS_BUILD)/fails/no_lockups.v --work $(CHECKS_BUILD)/fails/scan_shift \
	    > $(CHECKS_BUILD)/fails/scan_shift.txt; then exit 1; fi
	grep -E '^ *chain [0-9]+: .* [1-9][0-9]* wrong' $(CHECKS_BUILD)/fails/scan_shift.txt
