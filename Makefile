FLOW_HOME ?= /opt/orfs/flow
DESIGN_CONFIG ?= $(CURDIR)/flow/config.mk
WORK ?= $(CURDIR)/build/flow
RESULTS = $(WORK)/results/ihp-sg13g2/sagebrush_red/base

# twelve threads and a fixed seed, so that runs repeat
export NUM_CORES = 12
export OR_SEED = 1

ORFS = FLOW_SCAN_EN_FREE=1 $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(WORK)

.PHONY: all synth floorplan place cts grt route finish check-floorplan early design-check test model-test cases-check bench \
	xcheck formal gates fault fault-release20 function shift-hold layout-image eco eco-stage supply supply-stage \
	eco-supply-stage signoff release-leg record eco-synth eco-synth-stage signoff-release own-checks own-layout own-floorplan \
	own-clock own-ports own-tm2 own-scan own-xcheck own-boundary own-pins boundary-placed boundary-fault boundary-hold \
	own-spares spares-placed spares-fault scan-placed scan-fault mutant-skid ci clean

all: finish

synth floorplan place cts:
	$(ORFS) $@

grt: shift-hold
	$(ORFS) $@

route finish: grt
	$(ORFS) $@
	rm -f $(RESULTS)/5_1_shift.slack $(RESULTS)/5_1_func.slack
	SHIFT_HOLD_STEP=check SHIFT_HOLD_MODE=shift $(SHIFT_HOLD) RUN_LOG_NAME_STEM=5_1_shift_check
	SHIFT_HOLD_STEP=check SHIFT_HOLD_MODE=func $(SHIFT_HOLD) RUN_LOG_NAME_STEM=5_1_func_check
	test -f $(RESULTS)/5_1_shift.slack -a -f $(RESULTS)/5_1_func.slack

# shift-mode hold repair on the tree stage's database, once each time the tree stage runs
SHIFT_HOLD = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl
shift-hold: cts
	if [ ! -f $(RESULTS)/4_cts_func.odb ] || [ $(RESULTS)/4_cts_func.odb -ot $(RESULTS)/4_1_cts.odb ]; then \
		rm -f $(RESULTS)/4_cts_shift.odb && cp $(RESULTS)/4_cts.odb $(RESULTS)/4_cts_func.odb && \
		SHIFT_HOLD_STEP=repair SHIFT_HOLD_MODE=shift $(SHIFT_HOLD) RUN_LOG_NAME_STEM=4_2_shift_hold && \
		test -f $(RESULTS)/4_cts_shift.odb && cp $(RESULTS)/4_cts_shift.odb $(RESULTS)/4_cts.odb; fi
	test -f $(RESULTS)/4_cts_shift.odb

check-floorplan: place
	PLACED_ODB=$(RESULTS)/3_place.odb openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

early: place
	signoff run signoff/sagebrush_red_150.toml --early $(RESULTS)/3_place.odb --out build/signoff/sagebrush_red_150.early
	signoff run signoff/sagebrush_red.toml --early $(RESULTS)/3_place.odb --out build/signoff/sagebrush_red.early

# the two speed grades' design descriptions, equal but for clk_core's period and target
design-check:
	python3 scripts/design_check.py design.json design_150.json

# tests
test: design-check model-test cases-check bench gates xcheck formal fault

model-test:
	python3 model/test_model.py

cases-check:
	mkdir -p build/model
	python3 model/gen_cases.py build/model/cases > build/model/cases.log
	diff -r -x README.rst tests/cases build/model/cases

bench:
	$(MAKE) --no-print-directory -f tb/bench.mk bench

# the bench's runs again, with a monitor on every clock gate, which a sign-off bench may not bind
gates:
	$(MAKE) --no-print-directory -f tb/bench.mk gates

xcheck:
	scripts/reset_xcheck.sh

formal:
	cd formal && sby -f --prefix ../build/formal/red_sequencer red_sequencer.sby

# the README's picture, from the newest database of the flow
LAYOUT_STAGE ?= 6_final
LAYOUT_VIEW ?= routing
LAYOUT_OUT ?= doc/images/sagebrush_red_layout.png
layout-image:
	LAYOUT_ODB=$(RESULTS)/$(LAYOUT_STAGE).odb LAYOUT_PNG=build/layout_full.png LAYOUT_VIEW=$(LAYOUT_VIEW) \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_image.tcl
	convert build/layout_full.png -colors 16 -strip $(LAYOUT_OUT)

function:
	signoff run signoff/sagebrush_red.toml --only lock,design,bench,coverage,mutants --out build/signoff_function

ci: test function check-floorplan boundary-placed boundary-fault spares-placed spares-fault scan-placed scan-fault early

# Sign-off's mutant 9 (the skid RESTART's take inverted in the tap port) survives sign-off's twelve bench runs, which
# send no RESTART behind a header. This applies it to a copy of the RTL and runs the bench with the directed runs,
# which must fail, restart_held among them. Run by hand, outside CI.
MUTANT_DIR = build/mutant_skid
mutant-skid:
	rm -rf $(MUTANT_DIR)
	mkdir -p $(MUTANT_DIR)
	cp -a rtl $(MUTANT_DIR)/rtl
	sed -i 's/skid_taken = take_cut | take_discard;/skid_taken = ~(take_cut | take_discard);/' $(MUTANT_DIR)/rtl/red_tap_port.sv
	@! cmp -s rtl/red_tap_port.sv $(MUTANT_DIR)/rtl/red_tap_port.sv || { echo "mutant-skid: the mutation did not apply"; exit 1; }
	python3 scripts/relocate_design.py design.json $(MUTANT_DIR)/design.json $(MUTANT_DIR)/ rtl/
	$(MAKE) --no-print-directory -f tb/bench.mk bench BENCH_DESIGN=$(MUTANT_DIR)/design.json \
		BENCH_BUILD=$(MUTANT_DIR)/tb > $(MUTANT_DIR)/bench.log 2>&1; status=$$?; cat $(MUTANT_DIR)/bench.log | grep -E '^(PASS|FAIL|bench:)'; \
	if [ $$status -eq 0 ]; then echo "mutant-skid: FAIL, the bench passed the mutant"; exit 1; fi; \
	grep -q '^FAIL test=restart_held' $(MUTANT_DIR)/bench.log || { echo "mutant-skid: FAIL, restart_held did not fail"; exit 1; }; \
	echo "mutant-skid: PASS, the directed runs catch the mutant"

# The verdict fault test flips each register that holds a copy of the verdict or a bin tag, one at a time, and no
# flagged window may read clean.
fault:
	FAULT_RELEASE=2.1 FAULT_DESIGN=design.json FAULT_CASES=tests/cases FAULT_BUILD=build/fault tests/verdict/run_fault.sh

# the same test on release 2.0's RTL and cases from its release commit, which must see flagged windows read clean
FAULT_OLD = build/fault_release20
fault-release20:
	rm -rf $(FAULT_OLD)
	mkdir -p $(FAULT_OLD)/design
	git archive 152ffc1 rtl design.json tests/cases tb/models | tar -x -C $(FAULT_OLD)/design
	python3 scripts/relocate_design.py $(FAULT_OLD)/design/design.json $(FAULT_OLD)/design/design.json \
		$(FAULT_OLD)/design/
	FAULT_RELEASE=2.0 FAULT_DESIGN=$(FAULT_OLD)/design/design.json FAULT_CASES=$(FAULT_OLD)/design/tests/cases \
		FAULT_BUILD=$(FAULT_OLD)/fault tests/verdict/run_fault.sh; status=$$?; \
	if [ $$status -ne 1 ]; then echo "fault-release20: expected misses on release 2.0, the test exited $$status"; exit 1; fi

# ECO, the block's method for a late change to a released layout: a change script (ECO_CHANGES) edits the released
# routed database through flow/eco_place.tcl, which places the new cells on fill; the new and touched nets are routed
# in a scratch session that holds every other net as special wiring (flow/eco_*.tcl, flow/eco_nets.py) and spliced
# back. The router's access to an old pin can differ from the release's and then meet a held neighbour: such
# neighbours are released and routed again along their old wires, in at most two more rounds. The changed RTL, a
# patched copy of the design files with a design description of its own (ECO_DESIGN_JSON), is synthesised on its own
# for the change's modules and for sign-off's equivalence check. The change needs a sign-off configuration of its
# own with a [frozen] table against the released database.
ECO_DESIGN_JSON ?=
ECO_CHANGES ?=
ECO_DIR = $(WORK)/eco
ECO_RESULTS = $(WORK)/results/ihp-sg13g2/sagebrush_red/eco
ECO_SYNTH_RESULTS = $(WORK)/results/ihp-sg13g2/sagebrush_red/eco_synth
ECO_RUN = ECO_DIR=$(ECO_DIR) $(ORFS) FLOW_VARIANT=eco run
ECO_VERILOG = $(shell python3 -c 'import json, os, sys; \
	print(" ".join(os.path.abspath(name) for name in json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN_JSON) 2>/dev/null)

eco-synth:
	rm -rf $(ECO_SYNTH_RESULTS)
	$(MAKE) --no-print-directory eco-synth-stage

eco-synth-stage:
	@test -n "$(ECO_VERILOG)" || { echo "eco-synth: no files in ECO_DESIGN_JSON '$(ECO_DESIGN_JSON)'"; exit 1; }
	$(ORFS) FLOW_VARIANT=eco_synth VERILOG_FILES="$(ECO_VERILOG)" synth
	test -f $(ECO_SYNTH_RESULTS)/1_2_yosys.v

eco: finish eco-synth
	$(MAKE) --no-print-directory eco-stage

eco-stage:
	@test -f "$(ECO_CHANGES)" || { echo "eco: no change script $(ECO_CHANGES)"; exit 1; }
	@test -f $(ECO_SYNTH_RESULTS)/1_2_yosys.v || { echo "eco: run make eco-synth first"; exit 1; }
	rm -rf $(ECO_DIR) $(ECO_RESULTS)
	mkdir -p $(ECO_DIR) $(ECO_RESULTS)
	ECO_IN=$(RESULTS)/6_final.odb ECO_CHANGES=$(abspath $(ECO_CHANGES)) ECO_SYNTH=$(ECO_SYNTH_RESULTS)/1_2_yosys.v \
		ECO_MODULE=$(CURDIR)/flow/eco_module.py $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_place.tcl \
		RUN_LOG_NAME_STEM=6_eco_place
	test -f $(ECO_DIR)/placed.def
	$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_guides.tcl RUN_LOG_NAME_STEM=6_eco_guides
	test -f $(ECO_DIR)/all.guide
	: > $(ECO_DIR)/released.txt
	for round in 1 2 3; do \
		cat $(ECO_DIR)/changed_nets.txt $(ECO_DIR)/released.txt > $(ECO_DIR)/route_nets.txt; \
		python3 flow/eco_nets.py guides $(ECO_DIR)/all.guide $(ECO_DIR)/route_nets.txt $(ECO_DIR)/old_wires.txt \
			$(ECO_DIR)/placed.def $(ECO_DIR)/changed.guide || exit 1; \
		python3 flow/eco_nets.py hold $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(ECO_DIR)/placed.def \
			$(ECO_DIR)/changed_nets.txt $(ECO_DIR)/scratch.def $(ECO_DIR)/released.txt || exit 1; \
		rm -f $(ECO_DIR)/routed.def; \
		$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route_$$round && break; \
		test $$round -lt 3 || exit 1; \
		python3 flow/eco_nets.py release $(ECO_DIR)/route_drc.rpt $(ECO_DIR)/changed_nets.txt $(ECO_DIR)/released.txt \
			$(ECO_DIR)/placed.def $(ECO_DIR)/old_wires.txt || exit 1; \
	done
	test -f $(ECO_DIR)/routed.def
	python3 flow/eco_nets.py routes $(ECO_DIR)/routed.def $(ECO_DIR)/route_nets.txt $(ECO_DIR)/routes.txt
	printf '\nnets released for room: %s\n' "$$(wc -w < $(ECO_DIR)/released.txt)" >> $(ECO_DIR)/changes.rpt
	sed 's/^/  /' $(ECO_DIR)/released.txt >> $(ECO_DIR)/changes.rpt
	ECO_OUT=$(ECO_RESULTS)/6_1_fill.odb ECO_RELEASED=$(ECO_DIR)/released.txt $(ECO_RUN) \
		RUN_SCRIPT=$(CURDIR)/flow/eco_splice.tcl RUN_LOG_NAME_STEM=6_eco_splice
	test -f $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_SYNTH_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/
# one job at a time: beside the release leg, make's jobs reach this call, and the GDS step must wait for the final
# report's DEF
	$(ORFS) -j1 FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds

# supply stage, in a folder of its own for each leg: the supply pins of dont_touch cells joined on the finished
# database, with its GDS and netlists (the cells already sit on the rails, so the layout does not change)
SUPPLY_RESULTS = $(WORK)/results/ihp-sg13g2/sagebrush_red/supply
ECO_SUPPLY_RESULTS = $(WORK)/results/ihp-sg13g2/sagebrush_red/eco_supply
define supply_stage
	rm -rf $(2)
	mkdir -p $(2)
	cp -a $(1)/1_2_yosys.v $(1)/6_final.gds $(1)/6_final.v $(1)/6_final.sdc $(2)/
	JOIN_IN=$(1)/6_final.odb JOIN_OUT=$(2)/6_final.odb JOIN_DEF=$(2)/6_final.def \
		openroad -exit -no_init flow/join_supplies.tcl
endef
supply: finish
	$(MAKE) --no-print-directory supply-stage

supply-stage:
	$(call supply_stage,$(RESULTS),$(SUPPLY_RESULTS))

eco-supply-stage:
	$(call supply_stage,$(ECO_RESULTS),$(ECO_SUPPLY_RESULTS))

# whole sign-off: the routed block after the supply stage, with the release bars and every own check on it
SIGNOFF_OUT = build/signoff/sagebrush_red
SIGNOFF_OUT_150 = build/signoff/sagebrush_red_150
RELEASE_CHECKS = $(MAKE) --no-print-directory -k own-checks RESULTS=$(SUPPLY_RESULTS) SIGNOFF_OUT=$(SIGNOFF_OUT)
signoff: finish
	status=0; \
	$(MAKE) --no-print-directory release-leg || status=1; \
	$(RELEASE_CHECKS) || status=1; \
	exit $$status

# both speed grades on the one database, 150 MHz first; the second runs even when the first fails
release-leg: supply-stage
	status=0; \
	signoff run signoff/sagebrush_red_150.toml -D flow=$(SUPPLY_RESULTS) --out $(SIGNOFF_OUT_150) --release || status=1; \
	signoff run signoff/sagebrush_red.toml -D flow=$(SUPPLY_RESULTS) --out $(SIGNOFF_OUT) --release || status=1; \
	exit $$status

# the main figures of both grades into runs/signoff.csv, from the supply stage of a finished flow
record: supply-stage
	status=0; \
	signoff run signoff/sagebrush_red_150.toml -D flow=$(SUPPLY_RESULTS) --out $(SIGNOFF_OUT_150) --record || status=1; \
	signoff run signoff/sagebrush_red.toml -D flow=$(SUPPLY_RESULTS) --out $(SIGNOFF_OUT) --record || status=1; \
	exit $$status

# the release leg alone, from the flow's finished database
signoff-release: finish
	$(MAKE) --no-print-directory release-leg; status=$$?; $(RELEASE_CHECKS) && exit $$status

# each script is a target of its own, so that make -k runs them all; the reset check reads the RTL alone, so an ECO
# leg runs only the checks of a layout
own-checks: own-layout own-xcheck

own-layout: own-floorplan own-clock own-ports own-tm2 own-scan own-boundary own-pins own-spares

own-floorplan:
	PLACED_ODB=$(RESULTS)/6_final.odb openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

own-clock:
	CLOCK_ODB=$(RESULTS)/6_final.odb CLOCK_SPEF_DIR=$(SIGNOFF_OUT)/parasitics \
		openroad -exit -no_init -threads 4 scripts/clock_report.tcl

own-ports:
	PORT_ODB=$(RESULTS)/6_final.odb PORT_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
		openroad -exit -no_init -threads 4 scripts/port_report.tcl

# every pin and the outline as release 2.1's
own-pins:
	CHECK_ODB=$(RESULTS)/6_final.odb openroad -exit -no_init scripts/pin_check.tcl

own-tm2:
	$(or $(PYTHON_EXE),python3) scripts/check_tm2.py $(RESULTS)/6_final.gds

own-scan:
	python3 scripts/scan_shift.py $(RESULTS)/6_final.odb

# the chains as stitched in placement, traced without the shift simulation
scan-placed: place
	python3 scripts/scan_shift.py --trace-only --build build/scan_placed $(RESULTS)/3_place.odb

# the chain trace on a bad input: a reset synchronizer stage and a clk_fe flop put in chain 0, chain 3 cut and the
# scan ports of chain 8 taken away, which it must fail and name
scan-fault: place
	mkdir -p build/scan_fault
	SCAN_ODB=$(RESULTS)/3_place.odb SCAN_FAULT_DIR=build/scan_fault \
		openroad -exit -no_init -threads 4 tests/scan/chain_fault.tcl

own-xcheck:
	scripts/reset_xcheck.sh

# spare cells, listed by query, with their count, mix, places and ties
own-spares:
	SPARES_ODB=$(RESULTS)/6_final.odb openroad -exit -no_init -threads 4 scripts/list_spares.tcl

spares-placed: place
	SPARES_ODB=$(RESULTS)/3_place.odb openroad -exit -no_init -threads 4 scripts/list_spares.tcl

# the spare listing on a bad input: one spare gate's input taken off its tie cell, which it must fail and name
spares-fault: place
	mkdir -p build/spares_fault
	SPARES_ODB=$(RESULTS)/3_place.odb SPARES_FAULT_DIR=build/spares_fault \
		openroad -exit -no_init -threads 4 tests/spares/untie_fault.tcl

# the ports' boundary cells on the routed database, and on the placed one in the CI flow, where the rule is decided
own-boundary:
	BOUNDARY_ODB=$(RESULTS)/6_final.odb BOUNDARY_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
		openroad -exit -no_init -threads 4 scripts/check_boundary.tcl

boundary-placed: place
	BOUNDARY_ODB=$(RESULTS)/3_place.odb BOUNDARY_STAGE=placed openroad -exit -no_init -threads 4 scripts/check_boundary.tcl

# the boundary check on a bad input: one pin buffer moved to 35 um along each axis from its pin (49.5 um in a
# straight line, 70 um along the axes), which the check must fail and name
boundary-fault: place
	mkdir -p build/boundary_fault
	BOUNDARY_ODB=$(RESULTS)/3_place.odb BOUNDARY_FAULT_DIR=build/boundary_fault \
		openroad -exit -no_init -threads 4 tests/boundary/axis_fault.tcl

# the pin buffer hold of the route stages on bad inputs: two buffers unfixed, which it must fix again, one moved by a
# site and one swapped for another cell, which must stop it
boundary-hold: place
	BOUNDARY_ODB=$(RESULTS)/3_place.odb openroad -exit -no_init -threads 4 tests/boundary/hold_fault.tcl

clean:
	rm -rf $(WORK)

# hand-off views of the signed-off database (after the supply stage), and their read-back checks
HANDOFF_DIR ?= build/handoff
RUN_NAME ?= $(notdir $(WORK))
handoff handoff-paths handoff-check handoff-check-lef handoff-check-obstructions handoff-check-models \
	handoff-check-netlist handoff-check-top: RESULTS = $(SUPPLY_RESULTS)
include scripts/handoff/handoff.mk
