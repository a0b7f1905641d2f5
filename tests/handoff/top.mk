# make -f tests/handoff/top.mk HANDOFF_DIR=<hand-off views> TOP_WORK=<build folder>

TOP_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
TOP_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_OPENROAD = openroad -exit -no_init -threads 4

.PHONY: top
top:
	@test -n "$(HANDOFF_DIR)" -a -n "$(TOP_WORK)" || { echo "top: set HANDOFF_DIR and TOP_WORK"; exit 1; }
	mkdir -p $(TOP_WORK)
	rm -f $(TOP_WORK)/ranging_top.v $(TOP_WORK)/placed.odb
	yosys -q -l $(TOP_WORK)/netlist.log -p "read_liberty -lib $(TOP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib; \
		read_liberty -lib $(HANDOFF_DIR)/sagebrush_red.slow.lib; read_verilog -sv $(TOP_DIR)/ranging_top.sv; \
		hierarchy -check -top ranging_top; proc; opt_clean; write_verilog -noattr -noexpr $(TOP_WORK)/ranging_top.v"
	TOP_NETLIST=$(TOP_WORK)/ranging_top.v TOP_VIEWS=$(HANDOFF_DIR) TOP_ODB=$(TOP_WORK)/placed.odb \
		$(TOP_OPENROAD) $(TOP_DIR)/place.tcl > $(TOP_WORK)/place.log 2>&1 || { tail -20 $(TOP_WORK)/place.log; exit 1; }
	TOP_ODB=$(TOP_WORK)/placed.odb TOP_VIEWS=$(HANDOFF_DIR) TOP_CORNER=slow $(TOP_OPENROAD) $(TOP_DIR)/time.tcl
	TOP_ODB=$(TOP_WORK)/placed.odb TOP_VIEWS=$(HANDOFF_DIR) TOP_CORNER=fast $(TOP_OPENROAD) $(TOP_DIR)/time.tcl
