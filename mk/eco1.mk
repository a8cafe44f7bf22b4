ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_COPIED := rtl tb model tests design.json

.PHONY: eco1-src eco1-vectors eco1-bench eco1-test-model

# Release 1.1 is release 1.0 with the patches of eco/ applied to a copy of its
# sources. The copy's design.json names the copy's files, so that the ECO's
# sign-off configuration reads the patched RTL and bench; the specification
# (doc/interface.rst) is shared, since it gives both releases.
eco1-src: $(ECO1_SRC)/sources.sha

$(ECO1_SRC)/sources.sha: $(ECO1_PATCHES) $(shell find $(ECO1_COPIED) -type f) mk/eco1.mk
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
