# hand-off views of a finished run and their read-back checks
#   make handoff RESULTS=<flow results> SIGNOFF_OUT=<sign-off output> HANDOFF_DIR=<views> RUN_NAME=<run>
#   make -k handoff-check RESULTS=... HANDOFF_DIR=...

HANDOFF_SCRIPTS := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
HANDOFF_BLOCK = sagebrush_red
HANDOFF_VIEWS = HANDOFF_RESULTS=$(RESULTS) HANDOFF_SPEF_DIR=$(SIGNOFF_OUT)/parasitics HANDOFF_DIR=$(HANDOFF_DIR)
HANDOFF_OPENROAD = openroad -exit -no_init -threads 4

.PHONY: handoff handoff-paths handoff-check handoff-check-lef handoff-check-obstructions handoff-check-models \
	handoff-check-netlist handoff-check-top

handoff-paths:
	@test -n "$(RESULTS)" -a -n "$(HANDOFF_DIR)" || { echo "handoff: set RESULTS and HANDOFF_DIR"; exit 1; }
	@test -f $(RESULTS)/6_final.odb -a -f $(RESULTS)/6_final.gds || { echo "handoff: no 6_final.odb and .gds in $(RESULTS)"; exit 1; }

# The views are written afresh each time, so that no file of an earlier run stays among them. The read-port report
# fails while a port misses its loop, and is handed over with its verdict all the same.
handoff: handoff-paths
	@test -n "$(SIGNOFF_OUT)" -a -n "$(RUN_NAME)" || { echo "handoff: set SIGNOFF_OUT and RUN_NAME"; exit 1; }
	mkdir -p $(HANDOFF_DIR)
	rm -f $(HANDOFF_DIR)/$(HANDOFF_BLOCK).*
	cp $(RESULTS)/6_final.gds $(HANDOFF_DIR)/$(HANDOFF_BLOCK).gds
	cp $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef $(HANDOFF_DIR)/$(HANDOFF_BLOCK).slow.spef
	cp $(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef $(HANDOFF_DIR)/$(HANDOFF_BLOCK).typ.spef
	cp $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef $(HANDOFF_DIR)/$(HANDOFF_BLOCK).fast.spef
	$(HANDOFF_VIEWS) $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/write_views.tcl
	$(HANDOFF_VIEWS) HANDOFF_MODE=func $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/write_constraints.tcl
	$(HANDOFF_VIEWS) HANDOFF_MODE=func CORE_PERIOD_NS=7.518 HANDOFF_NAME=func_133mhz $(HANDOFF_OPENROAD) \
		$(HANDOFF_SCRIPTS)/write_constraints.tcl
	$(HANDOFF_VIEWS) HANDOFF_MODE=shift $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/write_constraints.tcl
	$(HANDOFF_VIEWS) HANDOFF_CORNER=slow $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/write_models.tcl
	$(HANDOFF_VIEWS) HANDOFF_CORNER=typ $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/write_models.tcl
	$(HANDOFF_VIEWS) HANDOFF_CORNER=fast $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/write_models.tcl
	PORT_ODB=$(RESULTS)/6_final.odb PORT_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
		$(HANDOFF_OPENROAD) scripts/port_report.tcl > $(HANDOFF_DIR)/$(HANDOFF_BLOCK).read_ports.rpt 2>&1; \
		grep -E '^port_report: (PASS|FAIL: [0-9]+ of [0-9]+ read ports)' $(HANDOFF_DIR)/$(HANDOFF_BLOCK).read_ports.rpt
	$(or $(PYTHON_EXE),python3) $(HANDOFF_SCRIPTS)/write_manifest.py $(HANDOFF_DIR) $(RESULTS) \
		$(SIGNOFF_OUT)/parasitics '$(RUN_NAME)'

handoff-check: handoff-check-lef handoff-check-obstructions handoff-check-models handoff-check-netlist handoff-check-top

handoff-check-lef: handoff-paths
	CHECK_DIR=$(HANDOFF_DIR) CHECK_RESULTS=$(RESULTS) openroad -python -no_init -exit $(HANDOFF_SCRIPTS)/check_lef.py

handoff-check-obstructions: handoff-paths
	CHECK_DIR=$(HANDOFF_DIR) $(or $(PYTHON_EXE),python3) $(HANDOFF_SCRIPTS)/check_obstructions.py

handoff-check-models: handoff-paths
	CHECK_DIR=$(HANDOFF_DIR) sta -no_init -exit $(HANDOFF_SCRIPTS)/check_models.tcl

handoff-check-netlist: handoff-paths
	CHECK_DIR=$(HANDOFF_DIR) sta -no_init -exit $(HANDOFF_SCRIPTS)/check_netlist.tcl

handoff-check-top: handoff-paths
	$(MAKE) --no-print-directory -f tests/handoff/top.mk HANDOFF_DIR=$(HANDOFF_DIR) TOP_WORK=$(HANDOFF_DIR).top
