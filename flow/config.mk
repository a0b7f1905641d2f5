export DESIGN_NAME = sagebrush_red
export DESIGN_NICKNAME = sagebrush_red
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# sources
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell $(or $(PYTHON_EXE),python3) -c \
	'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/sagebrush_red_func.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# corners
STDCELL_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
# Sign-off times hold at the typical corner too, so repair sees all three.
export CORNERS = slow fast typ
export SLOW_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# synthesis
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 6666
export REMOVE_ABC_BUFFERS = 1
export CLOCK_GATE_MIN_FLOPS = 8

# Repair builds fan-out trees from buf_2 and up: chains of sg13g2_buf_1 cost 0.4 to 0.7 ns a level on the select and
# control nets. The platform's own list is appended to this one.
export DONT_USE_CELLS = sg13g2_buf_1

# floorplan
# The outline was set at RTL freeze from a 3:2 rectangle at 54% starting utilization, and is kept whatever the
# netlist, so that pins and supply feed points stay where the integration notes put them.
export DIE_AREA = 0 0 1751.49 1174.385
export CORE_AREA = 10.08 11.34 1741.44 1164.24
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/remove_buffers.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 4 4
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
# With the larger cluster region the overflow of the sparse sample-channel region wavered near 0.2 while the cluster
# spread, and the placer took that for divergence (GPL-0307). Smaller steps, as its message advises.
export MAX_PLACE_STEP_COEF = 1.03
# The routability rounds stop once the placer's weighted congestion reaches 1.16. Release 2.0's rounds stagnated at
# 1.152 after five and its layout routed clean (run H2). On release 2.1's merged RTL they went on for 15 to 21 rounds
# toward 1.13 (runs base0 to base2), the sample store's channel region stayed at an overflow of 0.36 to 0.44 all that
# time, and it then settled at 0.10 to 0.16, above the stop, until its density penalty diverged (GPL-0305). With the
# target the rounds end after eight and every region converges (trial x4: the channel region at iteration 2,246).
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 1.16
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PLACE_PINS_ARGS = -min_distance 2 -corner_avoidance 0
# A buffer of its own, fixed, at each stream and reset pin, before the flow's own port buffering (the test ports').
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/port_buffers.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_detail_place.tcl

# Repair keeps slews under 0.75 ns, well inside the kit's 2.5 ns, so fan-out trees are not built of weak buffers.
export SLEW_MARGIN = 70
export CAP_MARGIN = 20

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# Left to itself the tree builder takes sg13g2_buf_16 for every buffer, which added 100,000 um2 and overflowed global
# routing in the file and lane cluster.
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8
# clk_core is built by the hook below, which leaves only clk_fe to the tree builder.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
# Repair must not copy the clock-gate copies that the hook balanced.
export SKIP_GATE_CLONING = 1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export FLOW_SDC = $(SDC_FILE)
# Margins from run R5's correlation of global-route estimates with sign-off's extraction (runs/correlation.rst).
# With each corner's capacitance scaled as sign-off scales it, the 200 worst setup endpoints at the slow corner still
# lost a median 0.59 ns to extraction (detours in the file), 0.96 ns at the 90th percentile, and hold endpoints at the
# fast corner up to 0.10 ns. Run N2 repaired to the median (0.6 ns), and its read loop lost at least 0.47 ns (lane 7)
# to 1.17 ns (lane 5) to the extraction, so repair aimed at the 90th percentile, 0.96 ns. Release 2.0's trial T5 then
# read port 2's loop at +0.990 ns on global-route parasitics, just past that margin, so repair left it, and it lost
# 1.113 ns to sign-off's extraction (-0.123 ns): its select register drove 146 fF of detoured wire and the file's last
# multiplexer, an mux2_1, 134 fF. The eight read ports lost 0.60 to 1.11 ns on T5 and 0.75 to 1.08 ns on run F2, so
# repair now aims at 1.2 ns, past the largest measured loss.
export SETUP_SLACK_MARGIN = 1.2
export HOLD_SLACK_MARGIN = 0.1

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_adjust.tcl
# The antenna repair of both route stages resets fixed cells next to its diodes to placed; the pin buffers are checked
# against their sites and fixed again after each (run H1 left two placed).
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/hold_pin_buffers.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/hold_pin_buffers.tcl
# Timing is repaired again on global-route parasitics. Run R3 left this out (534 buffers had gone into the file and
# lane cluster of an older floorplan, whose incremental route then stopped on congestion, GRT-0232), and its routed
# block missed setup by 1.852 ns through a sequencer net with 1.5 ns of slew and missed capacitance on 30 pins. With
# the larger cluster region the repair inserts 80 buffers for slew and capacitance and takes setup from -0.424 ns
# to +0.016 ns on global-route parasitics.
export SKIP_INCREMENTAL_REPAIR = 0
# Each antenna round calls the detailed route again from its first iteration, so a cap of eight iterations a call
# ended run R3's route at 499 violations after it had reached 257. The route now runs to at most 24 iterations a call.
export DETAILED_ROUTE_END_ITERATION = 24

# The ECO stage repairs hold on sign-off's own extraction, so it aims only a little past zero.
export ECO_HOLD_MARGIN = 0.05

# Decap cells beside routed wires break Metal1 spacing (M1.b), so the rows are filled with plain fill cells only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
