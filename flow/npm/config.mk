NPM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
NPM_FLOW := $(NPM_ROOT)/flow/npm

export DESIGN_NAME     = npm
export DESIGN_NICKNAME = npm
export PLATFORM        = asap7
export NUM_CORES      ?= 4

# slice views, written by the slice's flow
export SLICE_VIEWS    ?= $(NPM_ROOT)/build/npm_slice
export SLICE_LEF      ?= $(SLICE_VIEWS)/npm_slice.lef
export SLICE_LIB_SLOW ?= $(SLICE_VIEWS)/npm_slice_slow.lib
export SLICE_LIB_FAST ?= $(SLICE_VIEWS)/npm_slice_fast.lib

# synthesis
export TOP_VERILOG    ?= $(NPM_ROOT)/rtl/npm.sv $(sort $(wildcard $(NPM_ROOT)/rtl/top/*.sv))
# The slices are instances of the cell in their Liberty view, so their RTL is not read.
export VERILOG_FILES   = $(sort $(wildcard $(NPM_ROOT)/rtl/common/*.sv)) $(TOP_VERILOG)
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ASAP7_USE_VT            = LVT RVT SLVT
export ADDER_MAP_FILE          =
export CORNER                  = WC
export ABC_CLOCK_PERIOD_IN_PS  = 941
# the payload buffer (16 flits of 256 bits) and the command table are flops
export SYNTH_MEMORY_MAX_BITS   = 16384

export SDC_FILE        = $(NPM_ROOT)/sdc/npm.sdc
export NPM_SDC         = $(SDC_FILE)

export ADDITIONAL_LEFS = $(SLICE_LEF)
export ADDITIONAL_LIBS = $(SLICE_LIB_SLOW)

# both corners in repair, as sign-off times them
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SLICE_LIB_SLOW)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SLICE_LIB_FAST)

# floorplan
# The die is 2:1, as tall as the two slice rows, the central channel and the north and south
# strips (16 and 20 um), rounded up to whole rows.
die_size := $(shell awk '$$1 == "SIZE" { h = 0.27 * int((48 + 2 * $$4) / 0.27 + 0.999); \
  printf "%.3f %.3f", 2 * h, h; exit }' $(SLICE_LEF) 2>/dev/null)
die_width = $(word 1,$(die_size))
die_height = $(word 2,$(die_size))
export DIE_AREA  = 0 0 $(die_width) $(die_height)
export CORE_AREA = 1.08 1.08 $(shell awk 'BEGIN { printf "%.3f %.3f", $(die_width) - 1.08, $(die_height) - 1.08 }')
export FOOTPRINT_TCL   = $(NPM_FLOW)/floorplan.tcl
# The place stage forgets FOOTPRINT_TCL and runs the pin placer, so the pin plan is applied again
# ahead of global placement.
export PRE_GLOBAL_PLACE_TCL = $(NPM_FLOW)/pins.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO  = 1.08 1.08
export PDN_TCL         = $(NPM_FLOW)/pdn.tcl

# placement
export PLACE_DENSITY       = 0.55
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1
export HOLD_SLACK_MARGIN   = 10
export SETUP_SLACK_MARGIN  = 0
export TNS_END_PERCENT     = 100
export POST_DETAIL_PLACE_TCL = $(NPM_FLOW)/repair_setup.tcl

# routing: M8 and M9 carry supply only
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export PRE_FINAL_REPORT_TCL  = $(NPM_FLOW)/layer_rc.tcl
