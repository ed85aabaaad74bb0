FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export DESIGN_NAME = hualien_lex
export PLATFORM = asap7
export FLOW_SCRIPTS = $(FLOW_DIR)/scripts

# design
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/lex_pkg.sv \
  $(filter-out %/lex_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(FLOW_DIR)/constraints/hualien_lex_func.sdc
export HUALIEN_SDC = $(SDC_FILE)

# macros
MACRO_NAMES = fakeram7_256x32 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT = LVT RVT SLVT
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/parasitics.tcl

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ADDER_MAP_FILE :=

# floorplan
# outline frozen with the RTL: the die exactly twice as wide as tall at 52% of the synthesized cell and macro area
# over the core. The core is the die less its margins (38 sites west, 8 rows south), snapped inwards to whole
# sites (5,790) and rows (570)
export DIE_AREA = 0 0 316.8 158.4
export CORE_AREA = 2.052 2.160 314.712 156.060
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
# the constraints already hold 10 ps of hold uncertainty, so the margin only covers the step to extracted wires
export HOLD_SLACK_MARGIN = 3
export SETUP_SLACK_MARGIN = 0

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_pre.tcl
