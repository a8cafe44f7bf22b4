# Antennas at the hardened blocks: the ratios measured on the GDS with a
# strict copy of the kit's deck (checks/antenna_gds.py), and the diodes that
# the flow keeps beside the SRAMs' pins (checks/macro_diodes.tcl), each with
# its failing case.
ANTENNA_GDS_THREADS ?= 8

.PHONY: check-antenna-gds check-antenna-gds-fails check-macro-diodes check-macro-diodes-fails

check-antenna-gds: $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.def
	python3 checks/antenna_gds.py $(FLOW_DIR)/final.gds --top $(DESIGN) --def $(FLOW_DIR)/final.def \
	    --work $(CHECKS_BUILD)/antenna_gds --threads $(ANTENNA_GDS_THREADS)

# three gates under 50 um2 of Metal2 each: bare, with a driver that only
# Metal3 joins (which the kit's own deck passes), and with a diode on Metal1;
# the check must report the first two and pass the third
check-antenna-gds-fails:
	mkdir -p $(CHECKS_BUILD)/fails/antenna_gds
	$${PYTHON_EXE:-python3} tests/checks/antenna_gds_fault.py $(CHECKS_BUILD)/fails/antenna_gds/fault.gds
	if python3 checks/antenna_gds.py $(CHECKS_BUILD)/fails/antenna_gds/fault.gds --top antenna_fault \
	    --work $(CHECKS_BUILD)/fails/antenna_gds --threads 2 > $(CHECKS_BUILD)/fails/antenna_gds.txt; then exit 1; fi
	cat $(CHECKS_BUILD)/fails/antenna_gds.txt
	grep -F 'over: gate at (1.00, 0.50) among the standard cells: cumulative metal ratio 251 from Metal2' \
	    $(CHECKS_BUILD)/fails/antenna_gds.txt
	grep -F 'over: gate at (21.00, 0.50) among the standard cells: cumulative metal ratio 251 from Metal2' \
	    $(CHECKS_BUILD)/fails/antenna_gds.txt
	if grep -F '(41.00, 0.50)' $(CHECKS_BUILD)/fails/antenna_gds.txt; then exit 1; fi

check-macro-diodes: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(CHECK_OPENROAD) checks/macro_diodes.tcl

check-macro-diodes-fails: $(CHECK_DB)
	mkdir -p $(CHECKS_BUILD)/fails
	CHECK_DB=$(CHECK_DB) CHECK_OUT=$(CHECKS_BUILD)/fails/diodes_removed.odb $(CHECK_OPENROAD) tests/checks/macro_diodes_removed.tcl
	if CHECK_DB=$(CHECKS_BUILD)/fails/diodes_removed.odb $(CHECK_OPENROAD) checks/macro_diodes.tcl \
	    > $(CHECKS_BUILD)/fails/macro_diodes.txt; then exit 1; fi
	cat $(CHECKS_BUILD)/fails/macro_diodes.txt
	grep -E 'FAIL, 3 pins without a diode beside them' $(CHECKS_BUILD)/fails/macro_diodes.txt
checks-fail: check-antenna-gds-fails check-macro-diodes-fails
