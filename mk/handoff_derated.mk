# The views of make handoff, with Liberty models whose setup and hold carry
# the block's derates (flow/handoff_derated.tcl). The target reads the final
# views already in FLOW_DIR and rebuilds none of them.
.PHONY: handoff-derated

handoff-derated:
	mkdir -p $(FLOW_DIR)/handoff
	for corner in $(HANDOFF_CORNERS); do for mode in func shift; do \
	    HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode $(OPENROAD) -log $(FLOW_DIR)/handoff_derated_$${mode}_$$corner.log \
	        flow/handoff_derated.tcl > /dev/null || { tail -20 $(FLOW_DIR)/handoff_derated_$${mode}_$$corner.log; exit 1; }; \
	done; done
	grep -h 'values moved' $(foreach corner,$(HANDOFF_CORNERS),$(FLOW_DIR)/handoff_derated_func_$(corner).log)
	python3 flow/datasheet.py --pass-name "$(HANDOFF_PASS), setup and hold with the block's derates" \
	    --target 'make handoff-derated' \
	    --out $(FLOW_DIR)/handoff/$(DESIGN)_datasheet.txt \
	    $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(FLOW_DIR)/handoff/$(DESIGN)_$(corner).lib)
	cd $(FLOW_DIR)/handoff && sha256sum $(DESIGN).* $(DESIGN)_* > manifest.sha256
	cat $(FLOW_DIR)/handoff/manifest.sha256
