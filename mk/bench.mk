BENCH_BUILD := build/tb
BENCH_BINARY := $(BENCH_BUILD)/obj/Vkhovsgol_sf_tb
BENCH_TESTS := latency workload collisions victims completions ecc trackerfull resets registers bist cases random
BENCH_PERIOD := 8.47

KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS := \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
	$(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
BENCH_RTL := rtl/sf_pkg.sv $(filter-out rtl/sf_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: vectors bench

# the bench reads tb/vectors; a fresh set can be written elsewhere first and compared
VECTORS_DIR := tb/vectors

vectors: tb/gen_vectors.py model/khovsgol_sf_model.py $(wildcard tests/cases/*.case)
	python3 tb/gen_vectors.py --out $(VECTORS_DIR)

$(BENCH_BINARY): $(BENCH_RTL) tb/khovsgol_sf_tb.sv
	mkdir -p $(BENCH_BUILD)/obj
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
		--top-module khovsgol_sf_tb --Mdir $(BENCH_BUILD)/obj -o Vkhovsgol_sf_tb \
		$(BENCH_MODELS) $(BENCH_RTL) tb/khovsgol_sf_tb.sv

# every run from the project root, as sign-off runs them
bench: $(BENCH_BINARY)
	@status=0; \
	for test in $(BENCH_TESTS); do \
		$(BENCH_BINARY) +test=$$test +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/$$test.log 2>&1; \
		last=$$(grep -v '^- ' $(BENCH_BUILD)/$$test.log | tail -n 1); \
		printf '%-12s %s %s\n' $$test "$$last" "$$(grep '^FIGURE' $(BENCH_BUILD)/$$test.log | tr '\n' ' ')"; \
		[ "$$last" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status
