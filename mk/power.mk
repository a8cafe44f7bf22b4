# Power by group of a final database: an idle run of its netlist
# (flow/power_idle.py, flow/power_idle.tcl) and the breakdown of an instance
# table (flow/power_groups.py), for the idle run and for sign-off's workload.
# The flow's files are read where they are and are not prerequisites, so
# that these targets never start a stage of the flow.
POWER_FLOW ?= $(FLOW_DIR)
POWER_SIGNOFF ?= build/signoff/full
POWER_HOLD_LIST ?= $(POWER_FLOW)/hold_cells.txt
POWER_BUILD ?= build/power
POWER_IDLE_DIR := $(POWER_BUILD)/idle
POWER_FAILS_DIR := $(POWER_BUILD)/fails
POWER_GROUPS = python3 flow/power_groups.py --netlist $(POWER_FLOW)/final.v --hold-list $(POWER_HOLD_LIST) \
	--idle $(POWER_IDLE_DIR)/idle_instances.tsv

.PHONY: power-idle power-groups power-groups-idle power-groups-load power-idle-fails power-groups-fails

power-idle:
	for file in final.v final.odb final.typical.spef; do \
	    test -f $(POWER_FLOW)/$$file || { echo "power-idle: FAIL, no $(POWER_FLOW)/$$file"; exit 1; }; done
	python3 flow/power_idle.py $(POWER_FLOW)/final.v --work $(POWER_IDLE_DIR)
	POWER_FLOW=$(POWER_FLOW) POWER_VCD=$(POWER_IDLE_DIR)/idle.vcd POWER_OUT=$(POWER_IDLE_DIR) \
	    $(OPENROAD) -log $(POWER_IDLE_DIR)/analysis.log flow/power_idle.tcl > /dev/null \
	    || { grep -v 'lib line' $(POWER_IDLE_DIR)/analysis.log | tail -n 8; exit 1; }
	grep -E '^(activity|register and macro|power)' $(POWER_IDLE_DIR)/analysis.log
	cat $(POWER_IDLE_DIR)/idle_groups.txt

power-groups: power-groups-idle power-groups-load

power-groups-idle: power-idle
	$(POWER_GROUPS) $(POWER_IDLE_DIR)/idle_instances.tsv --groups-file $(POWER_IDLE_DIR)/idle_groups.txt \
	    --label "idle run of $(POWER_FLOW)/final.odb" --out $(POWER_BUILD)/groups_idle.txt \
	    --json $(POWER_BUILD)/groups_idle.json

power-groups-load: power-idle
	$(POWER_GROUPS) $(POWER_SIGNOFF)/power/instances.tsv --report-json $(POWER_SIGNOFF)/report.json \
	    --label "sign-off workload, $(POWER_SIGNOFF)" --out $(POWER_BUILD)/groups_load.txt \
	    --json $(POWER_BUILD)/groups_load.json

# The idle analysis on an empty VCD and on one that holds the top-level
# ports alone, so that under 1% of the pins are annotated.
power-idle-fails: power-idle
	mkdir -p $(POWER_FAILS_DIR)
	: > $(POWER_FAILS_DIR)/empty.vcd
	if POWER_FLOW=$(POWER_FLOW) POWER_VCD=$(POWER_FAILS_DIR)/empty.vcd POWER_OUT=$(POWER_FAILS_DIR) \
	    $(OPENROAD) -log $(POWER_FAILS_DIR)/empty.log flow/power_idle.tcl > /dev/null; then exit 1; fi
	grep 'FLW-0201.*no activity file' $(POWER_FAILS_DIR)/empty.log
	awk '/^\$$scope/ {depth++} /^\$$upscope/ {depth--} !(/^\$$var/ && depth > 2)' $(POWER_IDLE_DIR)/idle.vcd \
	    > $(POWER_FAILS_DIR)/ports_only.vcd
	if POWER_FLOW=$(POWER_FLOW) POWER_VCD=$(POWER_FAILS_DIR)/ports_only.vcd POWER_OUT=$(POWER_FAILS_DIR) \
	    $(OPENROAD) -log $(POWER_FAILS_DIR)/ports_only.log flow/power_idle.tcl > /dev/null; then exit 1; fi
	grep -E '^annotated share [0-9.]+% under 95%' $(POWER_FAILS_DIR)/ports_only.log

# The breakdown on the idle table without its leakage column, and on the
# table with every internal and total figure 1% high, which no longer adds
# up to the analysis' total.
power-groups-fails: power-idle
	mkdir -p $(POWER_FAILS_DIR)
	cut -f 1-4,6 $(POWER_IDLE_DIR)/idle_instances.tsv > $(POWER_FAILS_DIR)/no_leakage.tsv
	if $(POWER_GROUPS) $(POWER_FAILS_DIR)/no_leakage.tsv --groups-file $(POWER_IDLE_DIR)/idle_groups.txt \
	    > $(POWER_FAILS_DIR)/no_leakage.txt; then exit 1; fi
	grep 'no column for leakage' $(POWER_FAILS_DIR)/no_leakage.txt
	awk -F '\t' -v OFS='\t' 'NR > 1 {$$3 *= 1.01; $$6 *= 1.01} 1' $(POWER_IDLE_DIR)/idle_instances.tsv \
	    > $(POWER_FAILS_DIR)/high.tsv
	if $(POWER_GROUPS) $(POWER_FAILS_DIR)/high.tsv --groups-file $(POWER_IDLE_DIR)/idle_groups.txt \
	    > $(POWER_FAILS_DIR)/high.txt; then exit 1; fi
	grep -E '^the groups add up to [0-9.]+ mW, total of .* is [0-9.]+ mW' $(POWER_FAILS_DIR)/high.txt
