# testbench build and runs: make -f tb/bench.mk bench (from the repository root)

BENCH_DESIGN ?= design.json
BENCH_BUILD ?= build/tb
BENCH_PERIOD_NS ?= 7.518
BENCH_JOBS ?= 4

json_list = $(shell python3 -c 'import json, sys; d = json.load(open("$(BENCH_DESIGN)")); print(" ".join($(1)))')

BENCH_RTL = $(call json_list,d["files"])
BENCH_TB = $(call json_list,d["bench"]["files"])
BENCH_TOP = $(shell python3 -c 'import json; print(json.load(open("$(BENCH_DESIGN)"))["bench"]["top"])')

SRAM_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MACROS = \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_256x16_c2_bm_bist.v
BENCH_MODELS = tb/models/sg13g2_slgcp_1.v

BENCH_FLAGS = --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(BENCH_JOBS) +define+FUNCTIONAL

.PHONY: bench

bench:
	@test -f "$(BENCH_DESIGN)" || { echo "bench: $(BENCH_DESIGN) is missing"; exit 1; }
	@test -d "$(SRAM_VERILOG)" || { echo "bench: SRAM models not found under PDK_ROOT"; exit 1; }
	@mkdir -p $(BENCH_BUILD)
	verilator $(BENCH_FLAGS) --top-module $(BENCH_TOP) --Mdir $(BENCH_BUILD)/obj -o $(BENCH_TOP) \
		$(BENCH_MACROS) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) > $(BENCH_BUILD)/build.log 2>&1 \
		|| { tail -30 $(BENCH_BUILD)/build.log; exit 1; }
	@python3 -c 'import json; [print(a) for a in json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]]' \
		> $(BENCH_BUILD)/runs.txt
	@passed=0; failed=0; \
	while read -r args; do \
		name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
		log="$(BENCH_BUILD)/$$name.log"; \
		start=$$(date +%s%N); \
		$(BENCH_BUILD)/obj/$(BENCH_TOP) $$args +period_ns=$(BENCH_PERIOD_NS) > "$$log" 2>&1 < /dev/null; \
		wall=$$((($$(date +%s%N) - start) / 1000000)); \
		last=$$(grep -v '^- ' "$$log" | tail -1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$$log"; then \
			passed=$$((passed + 1)); verdict=PASS; \
		else \
			failed=$$((failed + 1)); verdict=FAIL; \
		fi; \
		printf '%s %-60s %6d ms  %s\n' "$$verdict" "$$name" "$$wall" "$$(grep -o '[0-9.]* us simulated' "$$log")"; \
	done < $(BENCH_BUILD)/runs.txt; \
	echo "bench: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
