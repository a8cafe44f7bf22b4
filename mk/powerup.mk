POWERUP_BUILD ?= $(CHECKS_BUILD)/powerup
POWERUP_ENTRIES ?= 32 24
POWERUP_FAULT := checks/faults/powerup_port_hold.patch
POWERUP_FAILS = $(POWERUP_BUILD)/fails

.PHONY: check-powerup check-powerup-fails

check-powerup:
	python3 checks/powerup.py --rtl $(RTL_FILES) --entries $(POWERUP_ENTRIES) --work $(POWERUP_BUILD)

# the register file's hold on the core reset alone, in a copy of the same RTL
check-powerup-fails:
	rm -rf $(POWERUP_FAILS) && mkdir -p $(POWERUP_FAILS)/rtl
	cp $(RTL_FILES) $(POWERUP_FAILS)/rtl/
	patch -s -p1 --no-backup-if-mismatch -d $(POWERUP_FAILS) < $(POWERUP_FAULT)
	if python3 checks/powerup.py --rtl $(addprefix $(POWERUP_FAILS)/rtl/,$(notdir $(RTL_FILES))) \
	    --entries $(POWERUP_ENTRIES) --work $(POWERUP_FAILS) > $(POWERUP_FAILS)/powerup.txt; then exit 1; fi
	cat $(POWERUP_FAILS)/powerup.txt
	tail -n 1 $(POWERUP_FAILS)/powerup.txt | grep -qx 'POWERUP FAIL'
	for entries in $(POWERUP_ENTRIES); do \
	    grep -E "^entries $$entries: register 0x[0-9a-f]{2} [A-Z_]+ read [0-9a-fA-FxXzZ]{8}" \
	        $(POWERUP_FAILS)/powerup.txt || exit 1; \
	done

# The same bench on the synthesized and the final netlist of FLOW_DIR, where
# every gate resolves X as the cell models do, so that no if statement of the
# RTL can read an unknown request as idle.
.PHONY: check-powerup-netlist
check-powerup-netlist:
	python3 checks/powerup.py --netlist --rtl $(FLOW_DIR)/synth.v --entries $(TRACKER_ENTRIES) --work $(POWERUP_BUILD)/synth
	python3 checks/powerup.py --netlist --rtl $(FLOW_DIR)/final.v --entries $(TRACKER_ENTRIES) --work $(POWERUP_BUILD)/final

# the synthesized netlist of the copy with the hold on the core reset alone
POWERUP_NETLIST_FAILS = $(POWERUP_BUILD)/netlist_fails
.PHONY: check-powerup-netlist-fails
check-powerup-netlist-fails:
	rm -rf $(POWERUP_NETLIST_FAILS) && mkdir -p $(POWERUP_NETLIST_FAILS)/rtl
	cp $(RTL_FILES) $(POWERUP_NETLIST_FAILS)/rtl/
	patch -s -p1 --no-backup-if-mismatch -d $(POWERUP_NETLIST_FAILS) < $(POWERUP_FAULT)
	FLOW_DIR=$(POWERUP_NETLIST_FAILS) RTL_FILES="$(addprefix $(POWERUP_NETLIST_FAILS)/rtl/,$(notdir $(RTL_FILES)))" \
	    yosys -q -l $(POWERUP_NETLIST_FAILS)/synth.log -c flow/synth.tcl
	if python3 checks/powerup.py --netlist --rtl $(POWERUP_NETLIST_FAILS)/synth.v --entries $(TRACKER_ENTRIES) \
	    --work $(POWERUP_NETLIST_FAILS)/run > $(POWERUP_NETLIST_FAILS)/powerup.txt; then exit 1; fi
	cat $(POWERUP_NETLIST_FAILS)/powerup.txt
	grep -E "^entries $(TRACKER_ENTRIES): register 0x[0-9a-f]{2} [A-Z_]+ read [0-9a-fA-FxXzZ]{8}" $(POWERUP_NETLIST_FAILS)/powerup.txt
