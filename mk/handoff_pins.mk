# The derated views of make handoff-derated with the four clock ports as the
# chip drives them, without the boundary's driving cell (flow/handoff_pins.tcl).
# The target reads the final views already in FLOW_DIR and rebuilds none.
# A stage that runs it hangs on HANDOFF_PINS_INPUTS and the constraints.
HANDOFF_PINS_INPUTS := flow/handoff_pins.tcl flow/handoff_margins.tcl flow/derate_model.py flow/datasheet.py \
	checks/handoff_pin_drives.py mk/handoff_pins.mk
PIN_DRIVES_SDC = $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,func shift,$(1)/$(DESIGN)_$(mode)_$(corner).sdc))
.PHONY: handoff-pins

handoff-pins:
	mkdir -p $(FLOW_DIR)/handoff
	for corner in $(HANDOFF_CORNERS); do for mode in func shift; do \
	    HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode $(OPENROAD) -log $(FLOW_DIR)/handoff_pins_$${mode}_$$corner.log \
	        flow/handoff_pins.tcl > /dev/null || { tail -20 $(FLOW_DIR)/handoff_pins_$${mode}_$$corner.log; exit 1; }; \
	done; done
	grep -h 'values moved' $(foreach corner,$(HANDOFF_CORNERS),$(FLOW_DIR)/handoff_pins_func_$(corner).log)
	python3 checks/handoff_pin_drives.py --lef $(FLOW_DIR)/handoff/$(DESIGN).lef $(call PIN_DRIVES_SDC,$(FLOW_DIR)/handoff)
	python3 flow/datasheet.py \
	    --pass-name "$(HANDOFF_PASS), setup and hold with the block's derates, clock pins without a driving cell" \
	    --target 'make handoff-pins' \
	    --out $(FLOW_DIR)/handoff/$(DESIGN)_datasheet.txt \
	    $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(FLOW_DIR)/handoff/$(DESIGN)_$(corner).lib)
	cd $(FLOW_DIR)/handoff && sha256sum $(DESIGN).* $(DESIGN)_* > manifest.sha256
	cat $(FLOW_DIR)/handoff/manifest.sha256

# The derated read-back with the block timed from its pins, no driving cell
# on its clock ports whatever the hand-off SDC gives them. Release 1.1's
# models count the buffer into every clock arc, and the failing run reads
# them at the slow corner, where core_clk's share is 84 ps. Every path is
# listed, because the pessimistic side of the buffer sorts first.
READBACK_RELEASE11 ?= build/eco1/flow

.PHONY: check-handoff-readback-pins check-handoff-readback-pins-fails

check-handoff-readback-pins:
	python3 checks/handoff_readback.py --from-pins --handoff $(READBACK_HANDOFF) --flow $(READBACK_FLOW) \
	    --work $(READBACK_BUILD)/pins

check-handoff-readback-pins-fails:
	mkdir -p $(READBACK_BUILD)/pins_fails
	if python3 checks/handoff_readback.py --from-pins --handoff $(READBACK_RELEASE11)/handoff \
	    --flow $(READBACK_RELEASE11) --work $(READBACK_BUILD)/pins_fails --corners slow --worst 1000 \
	    > $(READBACK_BUILD)/pins_fails/readback.txt; then exit 1; fi
	grep -E '^ +\S+ +(setup|hold) +core_clk .* ps  optimistic, over limit$$' \
	    $(READBACK_BUILD)/pins_fails/readback.txt

# the drives and loads of the hand-off SDC, which handoff-pins checks too,
# and the failing case on release 1.1's SDC with the buffer on its clock ports
.PHONY: check-handoff-pin-drives check-handoff-pin-drives-fails

check-handoff-pin-drives:
	python3 checks/handoff_pin_drives.py --lef $(READBACK_HANDOFF)/$(DESIGN).lef $(call PIN_DRIVES_SDC,$(READBACK_HANDOFF))

check-handoff-pin-drives-fails:
	mkdir -p $(READBACK_BUILD)/pin_drives_fails
	if python3 checks/handoff_pin_drives.py --lef $(READBACK_RELEASE11)/handoff/$(DESIGN).lef \
	    $(call PIN_DRIVES_SDC,$(READBACK_RELEASE11)/handoff) > $(READBACK_BUILD)/pin_drives_fails/drives.txt; then exit 1; fi
	grep -E '^  clock port core_clk is driven \(sg13g2_buf_2\)$$' $(READBACK_BUILD)/pin_drives_fails/drives.txt
