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
# each array becomes flops word by word, as written (synth_memories.tcl)
export SYNTH_CANONICALIZE_TCL = $(NPM_FLOW)/synth_memories.tcl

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
# strips (30 um each), rounded up to whole rows.
die_size := $(shell awk '$$1 == "SIZE" { h = 0.27 * int((72 + 2 * $$4) / 0.27 + 0.999); \
  printf "%.3f %.3f", 2 * h, h; exit }' $(SLICE_LEF) 2>/dev/null)
die_width = $(word 1,$(die_size))
die_height = $(word 2,$(die_size))
export DIE_AREA  = 0 0 $(die_width) $(die_height)
export CORE_AREA = 1.08 1.08 $(shell awk 'BEGIN { printf "%.3f %.3f", $(die_width) - 1.08, $(die_height) - 1.08 }')
export FOOTPRINT_TCL   = $(NPM_FLOW)/floorplan.tcl
# The place stage forgets FOOTPRINT_TCL and runs the pin placer, so the pin plan is applied again
# ahead of global placement.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO  = 1.08 1.08
export PDN_TCL         = $(NPM_FLOW)/pdn.tcl
# The flops become scan flops, and the flow leaves scan_en free.
export POST_FLOORPLAN_TCL    = $(NPM_ROOT)/flow/scan/scan_flops.tcl
export NPM_FREE_TEST_PINS    = 1

# placement
export PRE_GLOBAL_PLACE_TCL = $(NPM_FLOW)/pins.tcl
export PLACE_DENSITY       = 0.55
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1
export HOLD_SLACK_MARGIN   = 10
export SETUP_SLACK_MARGIN  = 0
export TNS_END_PERCENT     = 100
export POST_DETAIL_PLACE_TCL = $(NPM_FLOW)/repair_setup.tcl


# scan: 16 chains stitched by placement after global placement, through the slices' own chains
export POST_GLOBAL_PLACE_TCL = $(NPM_FLOW)/stitch_hook.tcl
export SCAN_CHAINS           = 16
export SCAN_CHAIN_FILE       = $(RESULTS_DIR)/npm.chains
export SCAN_PARTITION_CHAINS ?= $(NPM_ROOT)/build/npm_slice/npm_slice.chains
# The divider flop is clocked from the port ahead of the tree (pre_cts.tcl), and test_mode bypasses
# its output, so it and the phase flop beside it stay out of the chains.
export SCAN_EXCLUDE_MODULES  = npm_sync npm_reset_sync npm_tap npm_clock_divider

# clock tree and repair: port delays count from the built tree, so the constraints are read again
# before repair (post_cts.tcl)
export SKIP_CTS_REPAIR_TIMING = 1
# The tree builder's dummy loads land in the channels between slices where no row fits them. Its
# own buffer spacing put a buffer every 30 to 46 um along the trunk (17 buffers to the latest
# register in run top-r15); at 100 um the median register was clocked 656 ps after the pin
# instead of 741 and the latest 800 instead of 851 (scratch trees on run top-r15's placement).
# Two changes from the paths of run top-r18's tree. With the slices as obstructions the builder
# moved branch points off them and back, up to 386 um of detour to a leaf next to the clock pin;
# without, its buffers land on the slices and the tree stage's placement moves them into the
# channels (at most 58.8 um). And it grouped the 58 clock gates in fours over up to 313 um; they
# now group over 60 um at most. On run top-r18's placement the two together moved the registers'
# arrivals at SS after balancing from a mean of 760.5 ps (latest 864.1, 10% to 90% 729.9 to
# 798.6) to 723.1 ps (latest 794.9, 701.9 to 747.0).
# SLVT clock buffers, in the slices' branch too, and SLVT clock gates. With the slices' tree in
# SLVT as well, on run top-r19's placement (and their insertion taken as 265 ps), the
# slices' pins were clocked at 329.8 ps instead of 368.9 and the top's registers at 608.8 ps on
# average before balancing.
# The builder took the clock gates for macros with their subtrees' insertion delay, built them a
# tree of their own and delayed the register tree's root by five buffers (125 ps) to meet it. With
# -no_insertion_delay the gates and registers share one tree, and the registers were clocked at
# 557.0 ps on average before balancing instead of 628.3 (run top-r21 scratch trees).
export CTS_ARGS        = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -distance_between_buffers 100 \
  -no_obstruction_aware -macro_clustering_max_diameter 60 -macro_clustering_size 4 -no_insertion_delay \
  -buf_list {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
export PRE_CTS_TCL     = $(NPM_FLOW)/pre_cts.tcl
export POST_CTS_TCL    = $(NPM_FLOW)/post_cts.tcl
export NPM_SLICE_CLOCK_CELL = BUFx24_ASAP7_75t_SL
export NPM_PORT_CLOCK_CELL = BUFx16f_ASAP7_75t_SL
export NPM_CLOCK_REPEATER_CELL = BUFx12f_ASAP7_75t_SL
export NPM_GATE_CELL = ICGx8DC_ASAP7_75t_SL
export NPM_TOP_REPAIR  = 1
export LAYER_PARASITICS_FILE = $(NPM_FLOW)/rc.tcl
export NPM_TREE_DELAY_CELL = BUFx2_ASAP7_75t_L
# the slice's mean register clock arrival at the slow corner, written with its views
export NPM_SLICE_INSERTION_PS = $(shell cat $(SLICE_VIEWS)/npm_slice_insertion_slow.txt 2>/dev/null)
export SKIP_REPORT_METRICS = 1

# routing: signals on M2 to M7, the clock on M5 to M7 (slice_blockages.tcl); M8 and M9 carry supply
# only
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
# Global routing repairs slews and timing on its own parasitics: without that repair, run top-r21's
# sign-off found 1,330 pins over the 320 ps slew limit at SS, up to 1.27 ns on select nets of 177
# loads that placement had estimated within it.
export SKIP_INCREMENTAL_REPAIR = 0
# Resistance-aware global routing for the 30% of nets with the worst slack. The router otherwise
# assigns long nets to the lowest free layer, and in the strips that is M2 (46 ohm/um against
# 12 on M6): on run top-r26's tree, before any repair, setup was -784.4 ps with 1,201 failing
# endpoints and -113,564 ps in all, and with these two settings -67.6 ps, 143 endpoints and
# -2,607 ps (scratch global routes of the same database in sessions of their own).
export ENABLE_RESISTANCE_AWARE = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
  -critical_nets_percentage 30
export PRE_GLOBAL_ROUTE_TCL  = $(NPM_FLOW)/pre_global_route.tcl
# the port paths' hold margin for the repair after global routing (port_hold_margin.tcl)
export NPM_PORT_HOLD_MARGIN_PS = 20
# the depth of the slices' edge band, as in the slice's configuration
export NPM_EDGE_BAND_UM      = 0.4
export PRE_FINAL_REPORT_TCL  = $(NPM_FLOW)/layer_rc.tcl
# Detailed routing stops after 8 passes, and a second call at 4 threads repairs what is left
# (post_detail_route.tcl): run top-r30's ninth pass, over stubborn tiles, was killed out of memory.
export DETAILED_ROUTE_END_ITERATION = 8
export POST_DETAIL_ROUTE_TCL = $(NPM_FLOW)/post_detail_route.tcl
export NPM_DRT_REPAIR_THREADS = 4

# GDS: the slices' layout, with the memories' empty stubs inside it
export SLICE_GDS      ?= $(NPM_ROOT)/build/npm_slice/final.gds
export ADDITIONAL_GDS  = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fake.*
