ifndef hashed_stage
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif

# npm

top_work := $(flow_root)/build/npm
top_results := $(top_work)/results/asap7/npm/base
top_reports := $(top_work)/reports/asap7/npm/base
top_config := $(flow_root)/flow/npm/config.mk
top_rtl = $(sort $(wildcard $(flow_root)/rtl/common/*.sv)) $(flow_root)/rtl/npm.sv \
  $(sort $(wildcard $(flow_root)/rtl/top/*.sv))
# Each stage hashes its own section of the configuration, from its heading to the next one.
top_section = sed -n '/^\# $(1)/,/^\# $(2)/p' $(top_config)
top_slice_views = $(addprefix $(top_slice_dir)/,npm_slice.lef npm_slice_slow.lib npm_slice_fast.lib \
  npm_slice_insertion_slow.txt)
# The top is built on the routed slice's views (TOP_SLICE_VIEWS final), or on those of its clock
# tree (cts) or placement (place, CI's early check).
TOP_SLICE_VIEWS ?= final
top_slice_dir = $(slice_work)/views/$(TOP_SLICE_VIEWS)
top_settings := NUM_CORES=6 DONT_USE_CELLS=$(orfs_dont_use)
top_orfs = $(MAKE) -j1 --no-print-directory -C $(ORFS_HOME) DESIGN_CONFIG=$(top_config) \
  WORK_HOME=$(top_work) NUM_CORES=6 DONT_USE_CELLS='$(orfs_dont_use)' SLICE_VIEWS=$(top_slice_dir)

.PHONY: top_synth top_floorplan top_place top_cts top_grt top_route top_final top_report top_early

# the slices are black boxes, timed by their abstract
top_synth: $(if $(filter final,$(TOP_SLICE_VIEWS)),slice_abstract,slice_$(TOP_SLICE_VIEWS)_abstract)
	$(call hashed_stage,$(top_work)/synth.hash,$(top_work)/synth.odb,\
	  $(top_rtl) $(flow_root)/sdc/npm.sdc $(flow_root)/flow/npm/synth_memories.tcl $(top_slice_views) <(sed '/^# floorplan/,$$d' $(top_config)),$(top_settings),\
	  $(top_orfs) do-yosys-canonicalize do-yosys do-1_synth && \
	  cp $(top_results)/1_synth.odb $(top_work)/synth.odb && \
	  cp $(top_results)/1_2_yosys.v $(top_work)/synth.v)

top_floorplan: top_synth
	$(call hashed_stage,$(top_work)/floorplan.hash,$(top_work)/floorplan.odb,\
	  $(top_work)/synth.hash $(addprefix $(flow_root)/flow/npm/,floorplan.tcl pins.tcl pdn.tcl) \
	  $(flow_root)/flow/scan/scan_flops.tcl <($(call top_section,floorplan,placement)),$(top_settings),\
	  $(top_orfs) do-floorplan && \
	  cp $(top_results)/2_floorplan.odb $(top_work)/floorplan.odb)

# The top's chains run through the slices' chains, as the slice's placement describes them.
top_place: top_floorplan
	$(call hashed_stage,$(top_work)/place.hash,$(top_work)/placed.odb,\
	  $(top_work)/floorplan.hash $(slice_work)/npm_slice.chains \
	  $(addprefix $(flow_root)/flow/npm/,repair_setup.tcl pins.tcl rc.tcl layer_rc.tcl stitch_hook.tcl scan_in_gates.tcl) $(flow_root)/flow/npm_slice/scan_enable_split.tcl \
	  $(sort $(wildcard $(flow_root)/flow/scan/*.tcl)) <($(call top_section,placement,clock tree)),$(top_settings),\
	  $(top_orfs) do-place && \
	  cp $(top_results)/3_place.odb $(top_work)/placed.odb && \
	  cp $(top_results)/3_place.sdc $(top_work)/placed.sdc && \
	  cp $(top_results)/npm.chains $(top_work)/npm.chains)

top_cts: top_place
	$(call hashed_stage,$(top_work)/cts.hash,$(top_work)/cts.odb,\
	  $(top_work)/place.hash $(addprefix $(flow_root)/flow/npm/,pre_cts.tcl post_cts.tcl clock_corridors.tcl clock_arrivals.tcl slice_clock.tcl clock_gate_span.tcl port_clock_tap.tcl rc.tcl) $(addprefix $(flow_root)/flow/,mean_arrival.tcl clock_gate_split.tcl npm_slice/port_clock_tap.tcl) \
	  <($(call top_section,clock tree,routing)),$(top_settings),\
	  $(top_orfs) do-cts && \
	  cp $(top_results)/4_cts.odb $(top_work)/cts.odb)

# global routing with its repair, then detailed routing with fill cells
top_grt: top_cts
	$(call hashed_stage,$(top_work)/grt.hash,$(top_work)/grt.odb,\
	  $(top_work)/cts.hash $(addprefix $(flow_root)/flow/npm/,pre_global_route.tcl slice_blockages.tcl port_hold_margin.tcl) <($(call top_section,routing,GDS)),\
	  $(top_settings),\
	  $(top_orfs) do-5_1_grt && \
	  cp $(top_results)/5_1_grt.odb $(top_work)/grt.odb)

# Detailed routing took 2 h 45 min at 6 threads in run top-r21, so it gets the slice's 13 threads,
# fixed here since a run repeats exactly only at one thread count.
top_route_cores := NUM_CORES=13
top_route: top_grt
	$(call hashed_stage,$(top_work)/route.hash,$(top_work)/routed.odb,\
	  $(top_work)/grt.hash $(flow_root)/flow/npm/post_detail_route.tcl <($(call top_section,routing,GDS)),$(top_settings) $(top_route_cores),\
	  $(top_orfs) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc $(top_route_cores) && \
	  cp $(top_results)/5_route.odb $(top_work)/routed.odb)

# The GDS takes in the slice's.
top_final: top_route slice_final
	$(call hashed_stage,$(top_work)/final.hash,$(top_work)/final.odb,\
	  $(top_work)/route.hash $(slice_work)/final.hash $(flow_root)/flow/npm/layer_rc.tcl \
	  <($(call top_section,GDS,end)),$(top_settings),\
	  $(top_orfs) do-finish && $(top_orfs) do-gds && \
	  cp $(top_results)/6_final.odb $(top_work)/final.odb && \
	  cp $(top_results)/6_final.gds $(top_work)/final.gds && \
	  cp $(top_results)/6_final.v $(top_work)/final.v && \
	  cp $(top_results)/6_final.spef $(top_work)/final.spef)

# placed timing in the two functional modes, channel tracks and a picture
top_report: top_place
	SIGNOFF_MODE=func $(top_orfs) RUN_SCRIPT=$(flow_root)/flow/npm/placed_timing.tcl run
	SIGNOFF_MODE=bist $(top_orfs) RUN_SCRIPT=$(flow_root)/flow/npm/placed_timing.tcl run
	$(top_orfs) RUN_SCRIPT=$(flow_root)/flow/npm/channels.tcl run
	QT_QPA_PLATFORM=offscreen NPM_PICTURE=$(top_work)/placed.png \
	  $(top_orfs) RUN_SCRIPT=$(flow_root)/flow/npm/picture.tcl run

# picture of the top after its clock tree, for the documents
.PHONY: top_picture
top_picture: top_cts
	QT_QPA_PLATFORM=offscreen NPM_STAGE=4_cts.odb NPM_IMAGE_RESOLUTION=0.8 \
	  NPM_PICTURE=$(flow_root)/doc/images/npm_top_tree.png \
	  $(top_orfs) RUN_SCRIPT=$(flow_root)/flow/npm/picture.tcl run

top_early: top_synth
	signoff run $(flow_root)/signoff/npm.toml --early $(top_work)/synth.v

# The top's supply feed points for sign-off (signoff/npm_bumps.toml, committed), from the power
# grid of the floorplan.
.PHONY: bump_sources
bump_sources: top_floorplan
	BUMP_DB=$(top_work)/floorplan.odb BUMP_OUT=$(flow_root)/signoff/npm_bumps.toml \
	  openroad -no_init -exit -threads 1 $(flow_root)/scripts/bump_sources.tcl
