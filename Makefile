DESIGN := khovsgol_sf
TRACKER_ENTRIES ?= 32
THREADS ?= 8
FLOW_DIR ?= build/flow
RTL_FILES ?= rtl/sf_pkg.sv $(filter-out rtl/sf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export DESIGN TRACKER_ENTRIES THREADS FLOW_DIR RTL_FILES PLATFORM_DIR SRAM_DIR

OPENROAD := openroad -no_init -no_splash -exit

# the terminal shows the flow's own lines and the warnings, the full log stays in FLOW_DIR
define openroad
$(OPENROAD) -log $(FLOW_DIR)/$(1).log flow/$(1).tcl > /dev/null || { tail -20 $(FLOW_DIR)/$(1).log; exit 1; }
grep -E '^\[(INFO FLW|WARNING|ERROR)' $(FLOW_DIR)/$(1).log | head -40 || true
endef

CONSTRAINTS := $(wildcard constraints/*.sdc)
COMMON := flow/common.tcl $(CONSTRAINTS)

.PHONY: all synth floorplan scan pdn place_global place_detail place image check-floorplan check-floorplan-fails clean-flow
.DELETE_ON_ERROR:

all: place check-floorplan

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
scan: $(FLOW_DIR)/scan.odb
pdn: $(FLOW_DIR)/pdn.odb
place_global: $(FLOW_DIR)/global.odb
place_detail place: $(FLOW_DIR)/placed.odb

$(FLOW_DIR)/synth.v: $(RTL_FILES) flow/synth.tcl flow/abc_delay.script
	mkdir -p $(FLOW_DIR)
	yosys -q -l $(FLOW_DIR)/synth.log -c flow/synth.tcl
	cat $(FLOW_DIR)/synth_cells.txt

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/synth.v flow/floorplan.tcl flow/pins.tcl $(COMMON)
	$(call openroad,floorplan)

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/floorplan.odb flow/scan_replace.tcl $(COMMON)
	$(call openroad,scan_replace)

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/scan.odb flow/pdn.tcl $(COMMON)
	$(call openroad,pdn)

$(FLOW_DIR)/global.odb: $(FLOW_DIR)/pdn.odb flow/place_global.tcl flow/pins.tcl $(COMMON)
	$(call openroad,place_global)

$(FLOW_DIR)/placed.odb: $(FLOW_DIR)/global.odb flow/place_detail.tcl $(COMMON)
	$(call openroad,place_detail)
	cat $(FLOW_DIR)/placed_timing.txt

image: runs/placed.png
runs/placed.png: $(FLOW_DIR)/placed.odb flow/layout_image.py
	klayout -b -r flow/layout_image.py -rd layout=$(FLOW_DIR)/placed.def -rd png=$@

check-floorplan: $(FLOW_DIR)/placed.odb
	python3 flow/check_floorplan.py --floorplan $(FLOW_DIR)/floorplan.def --placed $(FLOW_DIR)/placed.def

# the check must reject a floorplan with a turned macro
check-floorplan-fails: $(FLOW_DIR)/placed.odb
	sed '/RM_IHPSG13_2P_512x16_c2_bm_bist + FIXED/s/) N ;$$/) E ;/' $(FLOW_DIR)/placed.def > $(FLOW_DIR)/turned.def
	if python3 flow/check_floorplan.py --floorplan $(FLOW_DIR)/floorplan.def --placed $(FLOW_DIR)/turned.def \
	    > $(FLOW_DIR)/turned.txt; then exit 1; fi
	grep 'FAIL .*orientation E' $(FLOW_DIR)/turned.txt

clean-flow:
	rm -rf $(FLOW_DIR)

-include mk/*.mk
