DESIGN := khovsgol_sf
TRACKER_ENTRIES ?= 32
THREADS ?= 8
FLOW_DIR ?= build/flow
RTL_FILES ?= rtl/sf_pkg.sv $(filter-out rtl/sf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# ECO=1, the default, takes the final views from the engineering-change stage
# (flow/eco.tcl) after extraction; ECO=0 from the routed database
ECO ?= 1
FINAL_FROM := $(if $(filter 1,$(ECO)),eco,routed)
# CLOSE=2, the default with ECO=1, runs the closing change (flow/eco_close.tcl)
# on the engineering-change stage's extracted database and then again on its
# own extracted database; CLOSE=1 runs it once, CLOSE=0 not at all. FINAL_DB
# names the database that the final views are taken from. DRIVERS=1, the
# default with CLOSE=2, runs the last change (flow/eco_drivers.tcl), which
# buffers weak drivers of long wires on the second closing change's database
# MARGIN=1, the default with DRIVERS=1, runs the margin change
# (flow/eco_margin.tcl) on the last change's database and its own extraction
CLOSE ?= 2
DRIVERS ?= 1
MARGIN ?= 1
FINAL_DB := $(if $(filter 1,$(ECO)),$(if $(filter 2,$(CLOSE)),$(if $(filter 1,$(DRIVERS)),$(if $(filter 1,$(MARGIN)),margin,drivers),closed2),$(if $(filter 1,$(CLOSE)),closed,eco)),routed)
export DESIGN TRACKER_ENTRIES THREADS FLOW_DIR RTL_FILES PLATFORM_DIR SRAM_DIR FINAL_FROM FINAL_DB

OPENROAD := openroad -no_init -no_splash -exit

# the terminal shows the flow's own lines and the warnings, the full log stays in FLOW_DIR
define openroad
$(OPENROAD) -log $(FLOW_DIR)/$(1).log flow/$(1).tcl > /dev/null || { tail -20 $(FLOW_DIR)/$(1).log; exit 1; }
grep -E '^\[(INFO FLW|WARNING|ERROR)' $(FLOW_DIR)/$(1).log | head -40 || true
endef
# a script run a second time under a log of its own: (script, log)
define openroad_as
$(OPENROAD) -log $(FLOW_DIR)/$(2).log flow/$(1).tcl > /dev/null || { tail -20 $(FLOW_DIR)/$(2).log; exit 1; }
grep -E '^\[(INFO FLW|WARNING|ERROR)' $(FLOW_DIR)/$(2).log | head -40 || true
endef

CONSTRAINTS := $(wildcard constraints/*.sdc)
COMMON := flow/common.tcl $(CONSTRAINTS)

# Each stage hangs on a digest of its own sources, which is rewritten only
# when their content changes. A fresh checkout then rebuilds nothing that a
# kept build folder already holds, and a changed script reruns its stage.
INPUTS_synth := $(RTL_FILES) flow/synth.tcl flow/abc_delay.script
INPUTS_floorplan := flow/floorplan.tcl flow/pins.tcl $(COMMON)
INPUTS_scan := flow/scan_replace.tcl $(COMMON)
INPUTS_pdn := flow/pdn.tcl $(COMMON)
INPUTS_global := flow/place_global.tcl flow/pins.tcl $(COMMON)
INPUTS_placed := flow/place_detail.tcl $(COMMON)
INPUTS_stitched := flow/scan_stitch.tcl $(COMMON)
INPUTS_cts := flow/cts.tcl flow/clock_report.tcl $(COMMON)
INPUTS_repaired := flow/repair.tcl flow/clock_report.tcl $(COMMON)
INPUTS_grouted := flow/global_route.tcl flow/macro_diodes.tcl flow/clock_report.tcl $(COMMON)
INPUTS_routed := flow/detail_route.tcl $(COMMON)
INPUTS_extract := flow/extract.tcl $(COMMON)
INPUTS_eco := flow/eco.tcl flow/macro_diodes.tcl flow/incremental_route.tcl flow/views.tcl $(COMMON)
INPUTS_ecospef := flow/extract_eco.tcl $(COMMON)
INPUTS_closed := flow/eco_close.tcl flow/macro_diodes.tcl flow/incremental_route.tcl flow/views.tcl $(COMMON)
INPUTS_closedspef := flow/extract_eco.tcl $(COMMON)
INPUTS_closed2 := flow/eco_close.tcl flow/macro_diodes.tcl flow/incremental_route.tcl flow/views.tcl $(COMMON)
INPUTS_closed2spef := flow/extract_eco.tcl $(COMMON)
INPUTS_drivers := flow/eco_drivers.tcl flow/macro_diodes.tcl flow/incremental_route.tcl flow/views.tcl $(COMMON)
INPUTS_driversspef := flow/extract_eco.tcl $(COMMON)
INPUTS_margin := flow/eco_margin.tcl flow/macro_diodes.tcl flow/incremental_route.tcl flow/views.tcl $(COMMON)
STAMP_routed := $(FINAL_FROM)
STAMP_final := $(FINAL_DB)
# the name of the pass that the views carry in their first lines
STAMP_handoff = $(HANDOFF_PASS)
INPUTS_final := flow/final.tcl flow/clock_report.tcl flow/views.tcl $(COMMON)
INPUTS_gds := flow/stream_gds.py
INPUTS_handoff = $(HANDOFF_PINS_INPUTS) $(COMMON)

.PHONY: all synth floorplan scan pdn place_global place_detail place stitch cts repair global_route detail_route eco close margin \
	close2 drivers final gds handoff views image routed_image check-floorplan check-floorplan-fails signoff clean-flow FORCE
.DELETE_ON_ERROR:

all: place check-floorplan

$(FLOW_DIR)/%.inputs.sha: FORCE
	@mkdir -p $(FLOW_DIR); new=$@.new.$$$$; \
	{ echo $(DESIGN) $(TRACKER_ENTRIES) $(STAMP_$*); sha256sum $(INPUTS_$*); } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
scan: $(FLOW_DIR)/scan.odb
pdn: $(FLOW_DIR)/pdn.odb
place_global: $(FLOW_DIR)/global.odb
place_detail place: $(FLOW_DIR)/placed.odb
stitch: $(FLOW_DIR)/stitched.odb
cts: $(FLOW_DIR)/cts.odb
repair: $(FLOW_DIR)/repaired.odb
global_route: $(FLOW_DIR)/grouted.odb
detail_route: $(FLOW_DIR)/routed.odb
eco: $(FLOW_DIR)/eco.odb
close: $(FLOW_DIR)/closed.odb
close2: $(FLOW_DIR)/closed2.odb
drivers: $(FLOW_DIR)/drivers.odb
margin: $(FLOW_DIR)/margin.odb
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds
handoff: $(FLOW_DIR)/handoff/manifest.sha256

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.inputs.sha
	mkdir -p $(FLOW_DIR)
	yosys -q -l $(FLOW_DIR)/synth.log -c flow/synth.tcl
	cat $(FLOW_DIR)/synth_cells.txt

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/synth.v $(FLOW_DIR)/floorplan.inputs.sha
	$(call openroad,floorplan)

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/scan.inputs.sha
	$(call openroad,scan_replace)

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/scan.odb $(FLOW_DIR)/pdn.inputs.sha
	$(call openroad,pdn)

$(FLOW_DIR)/global.odb: $(FLOW_DIR)/pdn.odb $(FLOW_DIR)/global.inputs.sha
	$(call openroad,place_global)

$(FLOW_DIR)/placed.odb: $(FLOW_DIR)/global.odb $(FLOW_DIR)/placed.inputs.sha
	$(call openroad,place_detail)
	cat $(FLOW_DIR)/placed_timing.txt

$(FLOW_DIR)/stitched.odb: $(FLOW_DIR)/placed.odb $(FLOW_DIR)/stitched.inputs.sha
	$(call openroad,scan_stitch)

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/stitched.odb $(FLOW_DIR)/cts.inputs.sha
	$(call openroad,cts)
	cat $(FLOW_DIR)/cts_clocks.txt

$(FLOW_DIR)/repaired.odb: $(FLOW_DIR)/cts.odb $(FLOW_DIR)/repaired.inputs.sha
	$(call openroad,repair)
	cat $(FLOW_DIR)/repaired_timing.txt

$(FLOW_DIR)/grouted.odb: $(FLOW_DIR)/repaired.odb $(FLOW_DIR)/grouted.inputs.sha
	$(call openroad,global_route)

$(FLOW_DIR)/routed.odb: $(FLOW_DIR)/grouted.odb $(FLOW_DIR)/routed.inputs.sha
	$(call openroad,detail_route)

$(FLOW_DIR)/routed.spef: $(FLOW_DIR)/routed.odb $(FLOW_DIR)/extract.inputs.sha
	$(call openroad,extract)

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/routed.odb $(FLOW_DIR)/routed.spef $(FLOW_DIR)/eco.inputs.sha
	$(call openroad,eco)
	cat $(FLOW_DIR)/eco_timing.txt

$(FLOW_DIR)/eco.spef: $(FLOW_DIR)/eco.odb $(FLOW_DIR)/ecospef.inputs.sha
	$(call openroad,extract_eco)

$(FLOW_DIR)/closed.odb: $(FLOW_DIR)/eco.odb $(FLOW_DIR)/eco.spef $(FLOW_DIR)/closed.inputs.sha
	$(call openroad,eco_close)
	grep -A4 -E '^(extracted|hold repaired)' $(FLOW_DIR)/closed_timing.txt

$(FLOW_DIR)/closed.spef: $(FLOW_DIR)/closed.odb $(FLOW_DIR)/closedspef.inputs.sha
	EXTRACT_FROM=closed $(call openroad_as,extract_eco,extract_closed)

$(FLOW_DIR)/closed2.odb: $(FLOW_DIR)/closed.odb $(FLOW_DIR)/closed.spef $(FLOW_DIR)/closed2.inputs.sha
	CLOSE_FROM=closed CLOSE_TO=closed2 $(call openroad_as,eco_close,eco_close2)
	grep -A4 -E '^(extracted|hold repaired)' $(FLOW_DIR)/closed2_timing.txt

$(FLOW_DIR)/closed2.spef: $(FLOW_DIR)/closed2.odb $(FLOW_DIR)/closed2spef.inputs.sha
	EXTRACT_FROM=closed2 $(call openroad_as,extract_eco,extract_closed2)

$(FLOW_DIR)/drivers.odb: $(FLOW_DIR)/closed2.odb $(FLOW_DIR)/closed2.spef $(FLOW_DIR)/drivers.inputs.sha
	$(call openroad,eco_drivers)

$(FLOW_DIR)/drivers.spef: $(FLOW_DIR)/drivers.odb $(FLOW_DIR)/driversspef.inputs.sha
	EXTRACT_FROM=drivers $(call openroad_as,extract_eco,extract_drivers)

$(FLOW_DIR)/margin.odb: $(FLOW_DIR)/drivers.odb $(FLOW_DIR)/drivers.spef $(FLOW_DIR)/margin.inputs.sha
	$(call openroad,eco_margin)
	grep -A4 -E '^(extracted|setup repaired|[0-9]+ (registers|cells))' $(FLOW_DIR)/margin_timing.txt

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/$(FINAL_DB).odb $(FLOW_DIR)/final.inputs.sha
	$(call openroad,final)
	cat $(FLOW_DIR)/final_timing.txt

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb $(FLOW_DIR)/gds.inputs.sha
	klayout -zz -r flow/stream_gds.py -rd def_file=$(FLOW_DIR)/final.def -rd gds=$@ \
	    -rd platform=$(PLATFORM_DIR) -rd sram=$(SRAM_DIR) > $(FLOW_DIR)/stream_gds.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/stream_gds.log; exit 1; }
	tail -3 $(FLOW_DIR)/stream_gds.log

# the views for chip integration: GDS, DEF, netlist, abstract LEF, and for
# each corner a Liberty timing model with the block's derates, timed from the
# clock pins as the chip drives them, the SPEF and the SDC of both modes, and
# the port timing data sheet from the timing models (mk/handoff_pins.mk)
HANDOFF_CORNERS := slow typical fast
HANDOFF_PASS ?= release 1.6 full run
export HANDOFF_PASS
$(FLOW_DIR)/handoff/manifest.sha256: $(FLOW_DIR)/final.gds $(FLOW_DIR)/handoff.inputs.sha
	$(MAKE) handoff-pins FLOW_DIR=$(FLOW_DIR)

# the committed hand-off views (views/): the abstract LEF, each corner's
# Liberty timing model and the port timing data sheet, copied from the
# hand-off folder; sign-off's rebuilt check compares them with a rebuild
VIEW_FILES := $(DESIGN).lef $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(corner).lib) $(DESIGN)_datasheet.txt
views: $(FLOW_DIR)/handoff/manifest.sha256
	mkdir -p views
	for file in $(VIEW_FILES); do cp $(FLOW_DIR)/handoff/$$file views/$$file; done

routed_image: runs/routed.png
runs/routed.png: $(FLOW_DIR)/final.gds flow/routed_image.py
	klayout -b -r flow/routed_image.py -rd gds=$(FLOW_DIR)/final.gds -rd lyp=$(PLATFORM_DIR)/sg13g2.lyp -rd png=$@

$(FLOW_DIR)/final.v $(FLOW_DIR)/final.def: $(FLOW_DIR)/final.odb ;

# both the sign-off run and the project's own checks run, whichever fails
SIGNOFF_CHECKS := check-hold-typical check-hold-area check-skew check-xprop check-scan-shift \
	check-handoff-readback-pins check-clock-gates check-powerup check-powerup-netlist check-register-crossing \
	check-macro-diodes check-antenna-gds

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures
SIGNOFF_FLAGS ?=
# sign-off's parallel jobs, set apart from the flow's pinned THREADS
SIGNOFF_JOBS ?= 8

.PHONY: signoff-release
signoff: signoff-release
# sign-off and the project's checks of one configuration side by side, the
# sign-off output kept in a file of its own and shown when both have ended
define signoff_and_checks
status=0; mkdir -p build/signoff; \
signoff run $(1) -j $(SIGNOFF_JOBS) --out build/signoff/$(2) $(SIGNOFF_FLAGS) > build/signoff/$(2).log 2>&1 & run=$$!; \
$(MAKE) -k -j1 $(3) || status=1; \
wait $$run || status=1; \
cat build/signoff/$(2).log; \
exit $$status
endef
signoff-release: $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.v $(FLOW_DIR)/handoff/manifest.sha256
	$(call signoff_and_checks,signoff/khovsgol_sf.toml,full,$(SIGNOFF_CHECKS))

image: runs/placed.png
runs/placed.png: $(FLOW_DIR)/placed.odb flow/layout_image.py
	klayout -b -r flow/layout_image.py -rd layout=$(FLOW_DIR)/placed.def -rd png=$@

check-floorplan: $(FLOW_DIR)/placed.odb
	python3 flow/check_floorplan.py --floorplan $(FLOW_DIR)/floorplan.def --placed $(FLOW_DIR)/placed.def

# the check must reject a floorplan with a turned macro, and one over the
# die area goal
check-floorplan-fails: $(FLOW_DIR)/placed.odb
	sed '/RM_IHPSG13_2P_512x16_c2_bm_bist + FIXED/s/) N ;$$/) E ;/' $(FLOW_DIR)/placed.def > $(FLOW_DIR)/turned.def
	if python3 flow/check_floorplan.py --floorplan $(FLOW_DIR)/floorplan.def --placed $(FLOW_DIR)/turned.def \
	    > $(FLOW_DIR)/turned.txt; then exit 1; fi
	grep 'FAIL .*orientation E' $(FLOW_DIR)/turned.txt
	# and a die wider than the goal allows
	sed -E '/^DIEAREA/s/\( ([0-9]+) ([0-9]+) \) ;$$/( 2300000 \2 ) ;/' $(FLOW_DIR)/floorplan.def > $(FLOW_DIR)/wide.def
	if python3 flow/check_floorplan.py --floorplan $(FLOW_DIR)/wide.def --placed $(FLOW_DIR)/placed.def \
	    > $(FLOW_DIR)/wide.txt; then exit 1; fi
	grep 'FAIL  die area' $(FLOW_DIR)/wide.txt

clean-flow:
	rm -rf $(FLOW_DIR)

-include mk/*.mk
