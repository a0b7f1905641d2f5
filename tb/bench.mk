# testbench build and runs: make -f tb/bench.mk bench, or gates for the same runs with the clock gate checks (from
# the repository root)

BENCH_DESIGN ?= design.json
BENCH_BUILD ?= build/tb
BENCH_PERIOD_NS ?= 7.518
BENCH_JOBS ?= 4

# Sign-off's bench takes at most twelve runs, all in the design description. The directed runs at RESTART and abort
# are the project's own and run here after them.
DIRECTED_RUNS ?= tb/directed_runs.txt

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

GATE_CHECKS = tests/gates/sagebrush_red_gate_checks.sv
GATES_BUILD ?= build/gates

# build in $(1) with the extra sources $(2), then every run of design.json
define bench_runs
	@test -f "$(BENCH_DESIGN)" || { echo "bench: $(BENCH_DESIGN) is missing"; exit 1; }
	@test -d "$(SRAM_VERILOG)" || { echo "bench: SRAM models not found under PDK_ROOT"; exit 1; }
	@mkdir -p $(1)
	verilator $(BENCH_FLAGS) --top-module $(BENCH_TOP) --Mdir $(1)/obj -o $(BENCH_TOP) \
		$(BENCH_MACROS) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) $(2) > $(1)/build.log 2>&1 \
		|| { tail -30 $(1)/build.log; exit 1; }
	@python3 -c 'import json; [print(a) for a in json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]]' \
		> $(1)/runs.txt
	@test -f $(DIRECTED_RUNS) || { echo "bench: $(DIRECTED_RUNS) is missing"; exit 1; }
	@cat $(DIRECTED_RUNS) >> $(1)/runs.txt
	@passed=0; failed=0; \
	while read -r args; do \
		name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
		log="$(1)/$$name.log"; \
		start=$$(date +%s%N); \
		$(1)/obj/$(BENCH_TOP) $$args +period_ns=$(BENCH_PERIOD_NS) > "$$log" 2>&1 < /dev/null; \
		wall=$$((($$(date +%s%N) - start) / 1000000)); \
		last=$$(grep -v '^- ' "$$log" | tail -1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$$log"; then \
			passed=$$((passed + 1)); verdict=PASS; \
		else \
			failed=$$((failed + 1)); verdict=FAIL; \
		fi; \
		printf '%s %-60s %6d ms  %s\n' "$$verdict" "$$name" "$$wall" "$$(grep -o '[0-9.]* us simulated' "$$log")"; \
	done < $(1)/runs.txt; \
	echo "$(3): $$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

.PHONY: bench gates

bench:
	$(call bench_runs,$(BENCH_BUILD),,bench)

# the bench's runs again with a monitor on every kit clock gate, which a sign-off bench may not bind
gates:
	$(call bench_runs,$(GATES_BUILD),$(GATE_CHECKS),gates)
