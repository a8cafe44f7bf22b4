REGISTER_CROSSING_BUILD ?= $(CHECKS_BUILD)/register_crossing
REGISTER_CROSSING_FAULT := checks/faults/ack_cleared_by_core_reset.patch
REGISTER_CROSSING_FAILS = $(REGISTER_CROSSING_BUILD)/fails

.PHONY: check-register-crossing check-register-crossing-fails

# every bench run of design.json, with a monitor bound into the block
check-register-crossing:
	python3 checks/register_crossing.py --rtl $(RTL_FILES) --work $(REGISTER_CROSSING_BUILD)

# the acknowledge cleared by a core reset, in a copy of the same RTL
check-register-crossing-fails:
	rm -rf $(REGISTER_CROSSING_FAILS) && mkdir -p $(REGISTER_CROSSING_FAILS)/rtl
	cp $(RTL_FILES) $(REGISTER_CROSSING_FAILS)/rtl/
	patch -s -p1 --no-backup-if-mismatch -d $(REGISTER_CROSSING_FAILS) < $(REGISTER_CROSSING_FAULT)
	if python3 checks/register_crossing.py --rtl $(addprefix $(REGISTER_CROSSING_FAILS)/rtl/,$(notdir $(RTL_FILES))) \
	    --work $(REGISTER_CROSSING_FAILS) > $(REGISTER_CROSSING_FAILS)/register_crossing.txt; then exit 1; fi
	cat $(REGISTER_CROSSING_FAILS)/register_crossing.txt
	grep -E '^FAIL test=[a-z]+: core_rdata changed within [0-9.]+ ns of the port.s sample [1-9][0-9]* times' \
	    $(REGISTER_CROSSING_FAILS)/register_crossing.txt
