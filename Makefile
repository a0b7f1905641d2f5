FLOW_HOME ?= /opt/orfs/flow
DESIGN_CONFIG ?= $(CURDIR)/flow/config.mk
WORK ?= $(CURDIR)/build/flow
RESULTS = $(WORK)/results/ihp-sg13g2/sagebrush_red/base

# eight threads and a fixed seed, so that runs repeat
export NUM_CORES = 8
export OR_SEED = 1

ORFS = FLOW_SCAN_EN_FREE=1 $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(WORK)

.PHONY: all synth floorplan place cts grt route finish check-floorplan early test model-test cases-check bench \
	xcheck formal gates function shift-hold layout-image eco supply signoff own-checks own-floorplan own-clock own-ports \
	own-tm2 own-scan own-xcheck ci clean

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
	signoff run signoff/sagebrush_red.toml --early $(RESULTS)/3_place.odb

# tests
test: model-test cases-check bench gates xcheck formal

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

ci: test function check-floorplan early

# ECO stage, in a variant of its own: slew, capacitance and hold repaired and weak drivers on failing paths mended on
# sign-off's extraction of the routed block, the touched nets routed again, then fill, the final report and the GDS.
# It is not part of make signoff: on run N2 its route of the touched and clock nets detoured the file's select nets,
# and setup came out 1.26 ns worse (runs/eco.rst, trial X8).
ECO_RESULTS = $(WORK)/results/ihp-sg13g2/sagebrush_red/eco
ECO_PARASITICS = $(WORK)/eco_parasitics
eco: finish
	signoff run signoff/sagebrush_red.toml --only parasitics -D flow=$(RESULTS) --out $(ECO_PARASITICS)
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/5_route.sdc $(ECO_RESULTS)/
	ECO_IN=$(RESULTS)/6_final.odb ECO_SPEF_DIR=$(ECO_PARASITICS)/parasitics \
		$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco
	test -f $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds

# supply stage, in a variant of its own: the supply pins of dont_touch cells joined on the finished database, with
# the GDS and netlists of the finished run (the cells already sit on the rails, so the layout does not change)
SUPPLY_RESULTS = $(WORK)/results/ihp-sg13g2/sagebrush_red/supply
supply: finish
	rm -rf $(SUPPLY_RESULTS)
	mkdir -p $(SUPPLY_RESULTS)
	cp -a $(RESULTS)/1_2_yosys.v $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(RESULTS)/6_final.sdc $(SUPPLY_RESULTS)/
	JOIN_IN=$(RESULTS)/6_final.odb JOIN_OUT=$(SUPPLY_RESULTS)/6_final.odb JOIN_DEF=$(SUPPLY_RESULTS)/6_final.def \
		openroad -exit -no_init flow/join_supplies.tcl

# whole sign-off: the routed block after the supply stage, the sign-off command and the project's own scripts
SIGNOFF_OUT = build/signoff/sagebrush_red
signoff: supply
	signoff run signoff/sagebrush_red.toml -D flow=$(SUPPLY_RESULTS) --out $(SIGNOFF_OUT); status=$$?; \
		$(MAKE) --no-print-directory -k own-checks RESULTS=$(SUPPLY_RESULTS) && exit $$status

# each script is a target of its own, so that make -k runs them all
own-checks: own-floorplan own-clock own-ports own-tm2 own-scan own-xcheck

own-floorplan:
	PLACED_ODB=$(RESULTS)/6_final.odb openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

own-clock:
	CLOCK_ODB=$(RESULTS)/6_final.odb CLOCK_SPEF_DIR=$(SIGNOFF_OUT)/parasitics \
		openroad -exit -no_init -threads 4 scripts/clock_report.tcl

own-ports:
	PORT_ODB=$(RESULTS)/6_final.odb PORT_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
		openroad -exit -no_init -threads 4 scripts/port_report.tcl

own-tm2:
	$(or $(PYTHON_EXE),python3) scripts/check_tm2.py $(RESULTS)/6_final.gds

own-scan:
	python3 scripts/scan_shift.py $(RESULTS)/6_final.odb

own-xcheck:
	scripts/reset_xcheck.sh

clean:
	rm -rf $(WORK)

# hand-off views of the signed-off database (after the supply stage), and their read-back checks
HANDOFF_DIR ?= build/handoff
RUN_NAME ?= $(notdir $(WORK))
handoff handoff-paths handoff-check handoff-check-lef handoff-check-obstructions handoff-check-models \
	handoff-check-netlist handoff-check-top: RESULTS = $(SUPPLY_RESULTS)
include scripts/handoff/handoff.mk
