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
