CLOCK_GATES_BUILD ?= $(CHECKS_BUILD)/clock_gates
CLOCK_GATES_JOBS ?= 4
CLOCK_GATES_FAULT := checks/faults/corrected_gate_enable.patch

# The RTL and bench that design.json names. With CLOCK_GATES_FRESH=1 the RTL
# is a copy made here from rtl/, so that a change planted in rtl/ reaches the
# check.
CLOCK_GATES_DESIGN ?= design.json
CLOCK_GATES_FRESH ?= 0
CLOCK_GATES_SRC = $(CLOCK_GATES_BUILD)/src
ifeq ($(CLOCK_GATES_FRESH),1)
CLOCK_GATES_RTL ?= $(addprefix $(CLOCK_GATES_SRC)/,$(RTL_FILES))
else
CLOCK_GATES_RTL ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(CLOCK_GATES_DESIGN) 2> /dev/null)
endif
CLOCK_GATES_BENCH ?= $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["files"][0])' \
	$(CLOCK_GATES_DESIGN) 2> /dev/null)
CLOCK_GATES_PREPARE := $(if $(filter 1,$(CLOCK_GATES_FRESH)),clock-gates-src)

.PHONY: check-clock-gates check-clock-gates-fails clock-gates-src

clock-gates-src:
	rm -rf $(CLOCK_GATES_SRC) && mkdir -p $(CLOCK_GATES_SRC)
	cp -r rtl $(CLOCK_GATES_SRC)/

check-clock-gates: $(CLOCK_GATES_PREPARE)
	@test -f $(CLOCK_GATES_DESIGN) || { echo "FAIL no $(CLOCK_GATES_DESIGN)"; exit 1; }
	python3 checks/clock_gates.py --rtl $(CLOCK_GATES_RTL) --bench $(CLOCK_GATES_BENCH) \
	    --jobs $(CLOCK_GATES_JOBS) --work $(CLOCK_GATES_BUILD)

# the corrected-error counter's gate held open in a copy of the same RTL
CLOCK_GATES_FAILS = $(CLOCK_GATES_BUILD)/fails
check-clock-gates-fails: $(CLOCK_GATES_PREPARE)
	@test -f $(CLOCK_GATES_DESIGN) || { echo "FAIL no $(CLOCK_GATES_DESIGN)"; exit 1; }
	rm -rf $(CLOCK_GATES_FAILS) && mkdir -p $(CLOCK_GATES_FAILS)/rtl
	cp $(CLOCK_GATES_RTL) $(CLOCK_GATES_FAILS)/rtl/
	patch -s -p1 --no-backup-if-mismatch -d $(CLOCK_GATES_FAILS) < $(CLOCK_GATES_FAULT)
	if python3 checks/clock_gates.py --rtl $(addprefix $(CLOCK_GATES_FAILS)/rtl/,$(notdir $(CLOCK_GATES_RTL))) \
	    --bench $(CLOCK_GATES_BENCH) --jobs $(CLOCK_GATES_JOBS) --work $(CLOCK_GATES_FAILS) \
	    > $(CLOCK_GATES_FAILS)/clock_gates.txt; then exit 1; fi
	grep -E '^FAIL u_regfile\.u_corrected_gate (workload|idle): .* [1-9][0-9]* wasted edges$$' \
	    $(CLOCK_GATES_FAILS)/clock_gates.txt
