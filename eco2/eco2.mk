ECO2_DIR := build/eco2
ECO2_FLOW := $(ECO2_DIR)/flow

# Release 1.2 is a power recovery on release 1.1's final database
# (ECO1_FLOW), stage by stage in ECO2_FLOW: the recovery itself
# (eco2/recover.tcl), its extraction, the repair of release 1.1 on what the
# recovery left short (eco/repair.tcl), its extraction, the drivers near a
# slew or capacitance limit given a larger drive (eco2/limits.tcl), then the
# release's own final and GDS steps, and the hand-off with models timed from the clock pins. The RTL is
# release 1.1's, so its synthesis is the reference of the equivalence check.
ECO2_INPUTS_edited := eco2/recover.tcl flow/views.tcl $(COMMON)
ECO2_INPUTS_editedspef := flow/extract_eco.tcl $(COMMON)
ECO2_INPUTS_repaired := eco/repair.tcl flow/views.tcl $(COMMON)
ECO2_INPUTS_repairedspef := flow/extract_eco.tcl $(COMMON)
ECO2_INPUTS_limited := eco2/limits.tcl flow/views.tcl $(COMMON)
ECO2_INPUTS_final := flow/final.tcl flow/clock_report.tcl flow/views.tcl $(COMMON)
ECO2_INPUTS_gds := flow/stream_gds.py
ECO2_INPUTS_handoff = $(HANDOFF_PINS_INPUTS) $(COMMON)
ECO2_HANDOFF_PASS := release 1.2 power recovery (make eco2) on the release 1.1 database
ECO2_ENV := FLOW_DIR=$(ECO2_FLOW)

$(ECO2_FLOW)/%.inputs.sha: FORCE
	@mkdir -p $(ECO2_FLOW); new=$@.new.$$$$; \
	{ echo $(DESIGN) $(TRACKER_ENTRIES); sha256sum $(ECO2_INPUTS_$*); } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

define eco2_openroad
$(ECO2_ENV) $(OPENROAD) -log $(ECO2_FLOW)/$(2).log $(1) > /dev/null || { tail -20 $(ECO2_FLOW)/$(2).log; exit 1; }
grep -E '^\[(INFO FLW|WARNING|ERROR)' $(ECO2_FLOW)/$(2).log | head -40 || true
endef

.PHONY: eco2 eco2-edit eco2-final eco2-gds eco2-handoff eco2-views
eco2-edit: $(ECO2_FLOW)/edited.odb
eco2-final: $(ECO2_FLOW)/final.odb
eco2-gds: $(ECO2_FLOW)/final.gds
eco2-handoff eco2: $(ECO2_FLOW)/handoff/manifest.sha256

$(ECO2_FLOW)/edited.odb: $(ECO1_FLOW)/final.odb $(ECO2_FLOW)/edited.inputs.sha
	ECO2_START=$(ECO1_FLOW)/final.odb ECO2_START_SPEF=$(ECO1_FLOW)/final.spef ECO2_HOLD_LIST=$(ECO1_FLOW)/hold_cells.txt \
	    $(call eco2_openroad,eco2/recover.tcl,recover)
	cat $(ECO2_FLOW)/recover_timing.txt

$(ECO2_FLOW)/edited.spef: $(ECO2_FLOW)/edited.odb $(ECO2_FLOW)/editedspef.inputs.sha
	EXTRACT_FROM=edited $(call eco2_openroad,flow/extract_eco.tcl,extract_edited)

# the recovery's hold-cell list, to which the repair adds its own
$(ECO2_FLOW)/eco_repaired.odb: $(ECO2_FLOW)/edited.odb $(ECO2_FLOW)/edited.spef $(ECO2_FLOW)/repaired.inputs.sha
	cp $(ECO2_FLOW)/recover_hold_list.txt $(ECO2_FLOW)/hold_cells.txt
	$(call eco2_openroad,eco/repair.tcl,repair)
	cat $(ECO2_FLOW)/eco_repaired_timing.txt

$(ECO2_FLOW)/eco_repaired.spef: $(ECO2_FLOW)/eco_repaired.odb $(ECO2_FLOW)/repairedspef.inputs.sha
	EXTRACT_FROM=eco_repaired $(call eco2_openroad,flow/extract_eco.tcl,extract_repaired)

$(ECO2_FLOW)/limited.odb: $(ECO2_FLOW)/eco_repaired.odb $(ECO2_FLOW)/eco_repaired.spef $(ECO2_FLOW)/limited.inputs.sha
	$(call eco2_openroad,eco2/limits.tcl,limits)
	cat $(ECO2_FLOW)/limits_pins.txt

$(ECO2_FLOW)/final.odb: $(ECO2_FLOW)/limited.odb $(ECO2_FLOW)/final.inputs.sha
	FINAL_DB=limited $(call eco2_openroad,flow/final.tcl,final)
	cat $(ECO2_FLOW)/final_timing.txt

$(ECO2_FLOW)/final.v $(ECO2_FLOW)/final.def: $(ECO2_FLOW)/final.odb ;

$(ECO2_FLOW)/final.gds: $(ECO2_FLOW)/final.odb $(ECO2_FLOW)/gds.inputs.sha
	klayout -zz -r flow/stream_gds.py -rd def_file=$(ECO2_FLOW)/final.def -rd gds=$@ \
	    -rd platform=$(PLATFORM_DIR) -rd sram=$(SRAM_DIR) > $(ECO2_FLOW)/stream_gds.log 2>&1 \
	    || { tail -20 $(ECO2_FLOW)/stream_gds.log; exit 1; }
	tail -3 $(ECO2_FLOW)/stream_gds.log

$(ECO2_FLOW)/handoff/manifest.sha256: $(ECO2_FLOW)/final.gds $(ECO2_FLOW)/handoff.inputs.sha
	$(MAKE) handoff-pins FLOW_DIR=$(ECO2_FLOW) HANDOFF_PASS="$(ECO2_HANDOFF_PASS)"

# release 1.2's committed views, apart from the earlier releases'
ECO2_VIEWS := views/release_1_2
eco2-views: $(ECO2_FLOW)/handoff/manifest.sha256
	mkdir -p $(ECO2_VIEWS)
	for file in $(VIEW_FILES); do cp $(ECO2_FLOW)/handoff/$$file $(ECO2_VIEWS)/$$file; done

.PHONY: eco2-image
eco2-image: runs/eco2_routed.png
runs/eco2_routed.png: $(ECO2_FLOW)/final.gds flow/routed_image.py
	klayout -b -r flow/routed_image.py -rd gds=$< -rd lyp=$(PLATFORM_DIR)/sg13g2.lyp -rd png=$@ -rd size=600x407
