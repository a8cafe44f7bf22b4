ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_COPIED := rtl tb model tests design.json

.PHONY: eco1-src eco1-vectors eco1-bench eco1-test-model

# Release 1.1 is release 1.0 with the patches of eco/ applied to a copy of its
# sources. The copy's design.json names the copy's files, so that the ECO's
# sign-off configuration reads the patched RTL and bench; the specification
# (doc/interface.rst) is shared, since it gives both releases.
# The copy is made again when the content of what it is made from changes
# (a digest, as the flow's stages have), not when a file's date does, so that
# the sub-make of the project's checks in make signoff keeps the copy that
# sign-off reads. Python's byte-code caches are not part of it.
eco1-src: $(ECO1_SRC)/sources.sha

ECO1_SRC_INPUTS = $(ECO1_PATCHES) $(sort $(shell find $(ECO1_COPIED) -type f ! -path '*/__pycache__/*')) mk/eco1.mk
$(ECO1_DIR)/src.inputs.sha: FORCE
	@mkdir -p $(ECO1_DIR); new=$@.new.$$$$; \
	sha256sum $(ECO1_SRC_INPUTS) | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ECO1_SRC)/sources.sha: $(ECO1_DIR)/src.inputs.sha
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -s -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; \
	    src = sys.argv[1]; design = json.load(open(f"{src}/design.json")); \
	    design["files"] = [f"{src}/{name}" for name in design["files"]]; \
	    bench = design["bench"]; \
	    bench["files"] = [f"{src}/{name}" for name in bench["files"]]; \
	    bench["data"] = [f"{src}/{name}" for name in bench["data"]]; \
	    design["model"] = src + "/" + design["model"]; \
	    json.dump(design, open(f"{src}/design.json", "w"), indent=2)' $(ECO1_SRC)
	python3 $(ECO1_SRC)/tb/gen_vectors.py --out $(ECO1_SRC)/tb/vectors > $(ECO1_SRC)/vectors.log
	cd $(ECO1_SRC) && find . -type f ! -name sources.sha | sort | xargs sha256sum > sources.sha

eco1-vectors: eco1-src
	cat $(ECO1_SRC)/vectors.log

eco1-test-model: eco1-src
	python3 -m pytest -q $(ECO1_SRC)/tests

ECO1_BENCH_BUILD := $(ECO1_DIR)/tb
ECO1_BENCH_BINARY := $(ECO1_BENCH_BUILD)/obj/Vkhovsgol_sf_tb

# the patched bench on the patched RTL, every run from the project root
eco1-bench: eco1-src
	mkdir -p $(ECO1_BENCH_BUILD)/obj
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
		--top-module khovsgol_sf_tb --Mdir $(ECO1_BENCH_BUILD)/obj -o Vkhovsgol_sf_tb \
		$(BENCH_MODELS) $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_SRC)/design.json"))["files"]))') \
		$(ECO1_SRC)/tb/khovsgol_sf_tb.sv
	@status=0; \
	for test in $(BENCH_TESTS); do \
		$(ECO1_BENCH_BINARY) +test=$$test +period_ns=$(BENCH_PERIOD) > $(ECO1_BENCH_BUILD)/$$test.log 2>&1; \
		last=$$(grep -v '^- ' $(ECO1_BENCH_BUILD)/$$test.log | tail -n 1); \
		printf '%-12s %s\n' $$test "$$last"; \
		[ "$$last" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

# the patched RTL through the release's own synthesis script; its netlist is
# the reference of the ECO's equivalence check (files.synth)
ECO1_FLOW := $(ECO1_DIR)/flow
ECO1_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_SRC)/design.json"))["files"]))')

.PHONY: eco1-synth
eco1-synth: $(ECO1_FLOW)/synth.v

$(ECO1_FLOW)/synth.v: $(ECO1_SRC)/sources.sha flow/synth.tcl flow/abc_delay.script
	mkdir -p $(ECO1_FLOW)
	FLOW_DIR=$(ECO1_FLOW) RTL_FILES="$(ECO1_RTL)" yosys -q -l $(ECO1_FLOW)/synth.log -c flow/synth.tcl
	cat $(ECO1_FLOW)/synth_cells.txt

# The ECO on release 1.0's final database (FLOW_DIR), stage by stage in
# ECO1_FLOW: the hand edit (eco/edit.tcl), its extraction, repair of what it
# left short (eco/repair.tcl), then the release's own final, GDS and
# hand-off steps with derated models. Each stage hangs on a digest of its
# scripts, as the release's stages do.
ECO1_INPUTS_edited := eco/edit.tcl flow/views.tcl $(COMMON)
ECO1_INPUTS_editedspef := flow/extract_eco.tcl $(COMMON)
ECO1_INPUTS_repaired := eco/repair.tcl flow/views.tcl $(COMMON)
ECO1_INPUTS_final := flow/final.tcl flow/clock_report.tcl flow/views.tcl $(COMMON)
ECO1_INPUTS_gds := flow/stream_gds.py
ECO1_INPUTS_handoff := flow/handoff_derated.tcl flow/handoff_margins.tcl flow/derate_model.py flow/datasheet.py \
	mk/handoff_derated.mk $(COMMON)
ECO1_HANDOFF_PASS := release 1.1 engineering change (make eco1) on the release 1.0 database
ECO1_ENV := FLOW_DIR=$(ECO1_FLOW)

$(ECO1_FLOW)/%.inputs.sha: FORCE
	@mkdir -p $(ECO1_FLOW); new=$@.new.$$$$; \
	{ echo $(DESIGN) $(TRACKER_ENTRIES); sha256sum $(ECO1_INPUTS_$*); } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# the stage's own lines and warnings on the terminal: (script, log)
define eco1_openroad
$(ECO1_ENV) $(OPENROAD) -log $(ECO1_FLOW)/$(2).log $(1) > /dev/null || { tail -20 $(ECO1_FLOW)/$(2).log; exit 1; }
grep -E '^\[(INFO FLW|WARNING|ERROR)' $(ECO1_FLOW)/$(2).log | head -40 || true
endef

.PHONY: eco1 eco1-edit eco1-final eco1-gds eco1-handoff eco1-views
eco1-edit: $(ECO1_FLOW)/edited.odb
eco1-final: $(ECO1_FLOW)/final.odb
eco1-gds: $(ECO1_FLOW)/final.gds
eco1-handoff eco1: $(ECO1_FLOW)/handoff/manifest.sha256

$(ECO1_FLOW)/edited.odb: $(FLOW_DIR)/final.odb $(ECO1_FLOW)/edited.inputs.sha
	ECO1_START=$(FLOW_DIR)/final.odb ECO1_START_SPEF=$(FLOW_DIR)/final.spef ECO1_HOLD_LIST=$(FLOW_DIR)/hold_cells.txt \
	    $(call eco1_openroad,eco/edit.tcl,edit)
	cat $(ECO1_FLOW)/edit_timing.txt

$(ECO1_FLOW)/edited.spef: $(ECO1_FLOW)/edited.odb $(ECO1_FLOW)/editedspef.inputs.sha
	EXTRACT_FROM=edited $(call eco1_openroad,flow/extract_eco.tcl,extract_edited)

# hold cells of the release and the edit, to which the repair adds its own
$(ECO1_FLOW)/eco_repaired.odb: $(ECO1_FLOW)/edited.odb $(ECO1_FLOW)/edited.spef $(ECO1_FLOW)/repaired.inputs.sha
	cp $(ECO1_FLOW)/edit_hold_cells.txt $(ECO1_FLOW)/hold_cells.txt
	$(call eco1_openroad,eco/repair.tcl,repair)
	cat $(ECO1_FLOW)/eco_repaired_timing.txt

$(ECO1_FLOW)/final.odb: $(ECO1_FLOW)/eco_repaired.odb $(ECO1_FLOW)/final.inputs.sha
	FINAL_DB=eco_repaired $(call eco1_openroad,flow/final.tcl,final)
	cat $(ECO1_FLOW)/final_timing.txt

$(ECO1_FLOW)/final.v $(ECO1_FLOW)/final.def: $(ECO1_FLOW)/final.odb ;

$(ECO1_FLOW)/final.gds: $(ECO1_FLOW)/final.odb $(ECO1_FLOW)/gds.inputs.sha
	klayout -zz -r flow/stream_gds.py -rd def_file=$(ECO1_FLOW)/final.def -rd gds=$@ \
	    -rd platform=$(PLATFORM_DIR) -rd sram=$(SRAM_DIR) > $(ECO1_FLOW)/stream_gds.log 2>&1 \
	    || { tail -20 $(ECO1_FLOW)/stream_gds.log; exit 1; }
	tail -3 $(ECO1_FLOW)/stream_gds.log

$(ECO1_FLOW)/handoff/manifest.sha256: $(ECO1_FLOW)/final.gds $(ECO1_FLOW)/handoff.inputs.sha
	$(MAKE) handoff-derated FLOW_DIR=$(ECO1_FLOW) HANDOFF_PASS="$(ECO1_HANDOFF_PASS)"

# release 1.1's committed views, apart from release 1.0's
ECO1_VIEWS := views/release_1_1
eco1-views: $(ECO1_FLOW)/handoff/manifest.sha256
	mkdir -p $(ECO1_VIEWS)
	for file in $(VIEW_FILES); do cp $(ECO1_FLOW)/handoff/$$file $(ECO1_VIEWS)/$$file; done

# layout picture of release 1.1 (flow/routed_image.py), committed as
# runs/eco1_routed.png
.PHONY: eco1-image
eco1-image: runs/eco1_routed.png
runs/eco1_routed.png: $(ECO1_FLOW)/final.gds flow/routed_image.py
	klayout -b -r flow/routed_image.py -rd gds=$< -rd lyp=$(PLATFORM_DIR)/sg13g2.lyp -rd png=$@ -rd size=600x407

# the worst setup and hold slack at each endpoint of the change, both modes
# at the three corners (eco/change_paths.tcl), for the record
.PHONY: eco1-change-paths
eco1-change-paths: $(ECO1_FLOW)/final.odb
	$(call eco1_openroad,eco/change_paths.tcl,change_paths)
	cat $(ECO1_FLOW)/change_paths.txt
