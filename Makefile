FLOW_HOME ?= /opt/orfs/flow
DESIGN_CONFIG ?= $(CURDIR)/flow/config.mk
WORK ?= $(CURDIR)/build/flow
RESULTS = $(WORK)/results/ihp-sg13g2/sagebrush_red/base

# eight threads and a fixed seed, so that runs repeat
export NUM_CORES = 8
export OR_SEED = 1

ORFS = FLOW_SCAN_EN_FREE=1 $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(WORK)

.PHONY: all synth floorplan place cts grt route finish check-floorplan early test model-test cases-check bench \
	xcheck formal function shift-hold layout-image supply eco-route signoff own-checks own-floorplan own-clock own-ports \
	own-tm2 own-scan own-xcheck ci clean

all: finish

synth floorplan place cts grt:
	$(ORFS) $@

route finish: shift-hold
	$(ORFS) $@

# shift-mode hold repair on the globally routed database, whose function-mode slack is read before and after
SHIFT_HOLD = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl
shift-hold: grt
	if [ ! $(RESULTS)/5_1_shift_hold.done -nt $(RESULTS)/5_1_grt.odb ]; then \
		rm -f $(RESULTS)/5_1_shift_hold.done $(RESULTS)/5_1_grt_shift.odb && \
		cp $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt_func.odb && \
		SHIFT_HOLD_STEP=measure $(SHIFT_HOLD) RUN_LOG_NAME_STEM=5_1_shift_measure && \
		SHIFT_HOLD_STEP=repair $(SHIFT_HOLD) RUN_LOG_NAME_STEM=5_1_shift_repair && \
		SHIFT_HOLD_STEP=check $(SHIFT_HOLD) RUN_LOG_NAME_STEM=5_1_shift_check && \
		test -f $(RESULTS)/5_1_shift_hold.done && cp $(RESULTS)/5_1_grt_shift.odb $(RESULTS)/5_1_grt.odb && \
		touch $(RESULTS)/5_1_shift_hold.done; fi
	test -f $(RESULTS)/5_1_shift_hold.done

check-floorplan: place
	PLACED_ODB=$(RESULTS)/3_place.odb openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

early: place
	signoff run signoff/sagebrush_red.toml --early $(RESULTS)/3_place.odb

# tests
test: model-test cases-check bench xcheck formal

model-test:
	python3 model/test_model.py

cases-check:
	mkdir -p build/model
	python3 model/gen_cases.py build/model/cases > build/model/cases.log
	diff -r -x README.rst tests/cases build/model/cases

bench:
	$(MAKE) --no-print-directory -f tb/bench.mk bench

xcheck:
	scripts/reset_xcheck.sh

formal:
	cd formal && sby -f --prefix ../build/formal/red_sequencer red_sequencer.sby

# the README's picture, from the newest database of the flow
LAYOUT_STAGE ?= 6_final
LAYOUT_VIEW ?= routing
layout-image:
	LAYOUT_ODB=$(RESULTS)/$(LAYOUT_STAGE).odb LAYOUT_PNG=build/layout_full.png LAYOUT_VIEW=$(LAYOUT_VIEW) \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_image.tcl
	convert build/layout_full.png -colors 16 -strip doc/images/sagebrush_red_layout.png

function:
	signoff run signoff/sagebrush_red.toml --only lock,design,bench,coverage,mutants --out build/signoff_function

ci: test function check-floorplan early

# supply stage, in a variant of its own: the supply pins of dont_touch cells joined on the finished database, with
# the GDS and netlists of the finished run (the cells already sit on the rails, so the layout does not change)
SUPPLY_RESULTS = $(WORK)/results/ihp-sg13g2/sagebrush_red/supply
supply: finish
	rm -rf $(SUPPLY_RESULTS)
	mkdir -p $(SUPPLY_RESULTS)
	cp -a $(RESULTS)/1_2_yosys.v $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(RESULTS)/6_final.sdc $(SUPPLY_RESULTS)/
	JOIN_IN=$(RESULTS)/6_final.odb JOIN_OUT=$(SUPPLY_RESULTS)/6_final.odb JOIN_DEF=$(SUPPLY_RESULTS)/6_final.def \
		openroad -exit -no_init flow/join_supplies.tcl

# ECO route stage, in a variant of its own: slew, capacitance and hold repair on sign-off's parasitics of the routed
# block, cells spread where the detailed route's violations cluster, the route continued, then fill, reports and GDS.
# Not yet seen to finish: on run R3 its incremental global route ran over 40 minutes.
ECO_RESULTS = $(WORK)/results/ihp-sg13g2/sagebrush_red/eco
ECO_PARASITICS = build/signoff/base_parasitics/parasitics
eco-route: finish
	signoff run signoff/sagebrush_red.toml --only parasitics -D flow=$(RESULTS) --out build/signoff/base_parasitics
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp -a $(RESULTS)/. $(ECO_RESULTS)/
	rm -f $(ECO_RESULTS)/5_2_route.odb $(ECO_RESULTS)/5_3_* $(ECO_RESULTS)/5_route.* $(ECO_RESULTS)/6_*
	ECO_IN=$(RESULTS)/5_2_route.odb ECO_OUT=$(ECO_RESULTS)/5_2_route.odb \
		ECO_SPEF_SLOW=$(CURDIR)/$(ECO_PARASITICS)/slow_1p08V_125C.spef \
		ECO_SPEF_FAST=$(CURDIR)/$(ECO_PARASITICS)/fast_1p32V_m40C.spef \
		ECO_DRC_REPORT=$(WORK)/reports/ihp-sg13g2/sagebrush_red/base/5_route_drc.rpt ECO_ITERATIONS=20 \
		$(ORFS) FLOW_VARIANT=eco run \
		RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco
	$(ORFS) FLOW_VARIANT=eco finish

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
