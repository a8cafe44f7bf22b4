READBACK_HANDOFF ?= $(FLOW_DIR)/handoff
READBACK_FLOW ?= $(FLOW_DIR)
READBACK_BUILD ?= $(CHECKS_BUILD)/handoff_readback
# a model port whose setup arc the failing run removes
READBACK_DROPPED_ARC ?= fsb0_req_valid

.PHONY: check-handoff-readback check-handoff-readback-fails

check-handoff-readback:
	python3 checks/handoff_readback.py --handoff $(READBACK_HANDOFF) --flow $(READBACK_FLOW) \
	    --work $(READBACK_BUILD)

check-handoff-readback-fails:
	mkdir -p $(READBACK_BUILD)/fails
	if python3 checks/handoff_readback.py --handoff $(READBACK_HANDOFF) --flow $(READBACK_FLOW) \
	    --work $(READBACK_BUILD)/fails --corners slow --drop-arc $(READBACK_DROPPED_ARC) \
	    > $(READBACK_BUILD)/fails/readback.txt; then exit 1; fi
	grep -E '^ +$(READBACK_DROPPED_ARC) +setup .* no path in the top view' $(READBACK_BUILD)/fails/readback.txt

# The same read-back with the block's derates in both views, as the chip
# reads the models of release 1.1. Release 1.0's models carry no derate,
# and the failing run reads them with derates on.
READBACK_RELEASE10 ?= $(FLOW_DIR)
READBACK_OPTIMISTIC_PORT ?= fsb1_snp_ready

.PHONY: check-handoff-readback-derated check-handoff-readback-derated-fails

check-handoff-readback-derated:
	python3 checks/handoff_readback.py --derated --handoff $(READBACK_HANDOFF) --flow $(READBACK_FLOW) \
	    --work $(READBACK_BUILD)/derated

check-handoff-readback-derated-fails:
	mkdir -p $(READBACK_BUILD)/derated_fails
	if python3 checks/handoff_readback.py --derated --handoff $(READBACK_RELEASE10)/handoff \
	    --flow $(READBACK_RELEASE10) --work $(READBACK_BUILD)/derated_fails --corners slow \
	    > $(READBACK_BUILD)/derated_fails/readback.txt; then exit 1; fi
	grep -E '^ +$(READBACK_OPTIMISTIC_PORT) +setup +core_clk .* ps  optimistic, over limit$$' \
	    $(READBACK_BUILD)/derated_fails/readback.txt
