# Layout flow settings for wrp (ASAP7), read by the OpenROAD flow scripts

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export PLATFORM = asap7
export DESIGN_NAME = wrp
export DESIGN_NICKNAME = wrp

# netlist and constraints from synthesis
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/wrp.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/wrp_func.sdc

# same threshold flavours as synthesis
export ASAP7_USE_VT ?= RVT LVT SLVT

# Corners: slow for setup, fast for hold, the SRAMs' typical view in both.
# Steps that read one corner take the slow one.
SRAM_NAMES = fakeram_256x128 fakeram_256x64
SRAM_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS += $(SRAM_LEFS)
export ADDITIONAL_LIBS += $(SRAM_LIBS)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# The first outline is the trial square. floorplan.tcl replaces it with the L,
# whose core side was sized from the netlist for 54% and is fixed since RTL
# freeze.
export DIE_AREA = 0 0 234.32 234.32
export CORE_AREA = 2.16 2.16 232.16 232.16
export CORE_SIDE = 252.72

# floorplan
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/floorplan.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl

# pins: M4 on the left edge and the notch's vertical edge, M5 on the bottom
# edge and the notch's lower edge
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Routing: M2 to M7 for signals, M8 and M9 for the power mesh only. M1 is
# left to the cells' own pins, where its few tracks overflowed first.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/global_place_skip_io.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_enable.tcl

# run
export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1

# clock tree, routing and finish
include $(FLOW_DIR)/cts.mk $(FLOW_DIR)/route.mk $(FLOW_DIR)/finish.mk

# A stage whose settings or hook changed is run again, and the stages after it
# follow. The clock tree step is the project's own (Makefile).
STAGE_DIR = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(or $(FLOW_VARIANT),base)
$(STAGE_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/config.mk $(FLOW_DIR)/scripts/floorplan.tcl \
  $(FLOW_DIR)/scripts/scan_replace.tcl
$(STAGE_DIR)/3_1_place_gp_skip_io.odb: $(FLOW_DIR)/scripts/global_place_skip_io.tcl \
  $(FLOW_DIR)/scripts/spare_cells.tcl $(FLOW_DIR)/scripts/scan_stitch.tcl
$(STAGE_DIR)/3_3_place_gp.odb: $(FLOW_DIR)/scripts/scan_enable.tcl
$(STAGE_DIR)/5_1_grt.odb: $(FLOW_DIR)/route.mk
$(STAGE_DIR)/6_1_fill.odb: $(FLOW_DIR)/finish.mk $(FLOW_DIR)/scripts/final_rc.tcl
