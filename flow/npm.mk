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
top_hooks = $(sort $(wildcard $(flow_root)/flow/npm/*.tcl))
top_slice_views = $(slice_work)/npm_slice.lef $(slice_work)/npm_slice_slow.lib $(slice_work)/npm_slice_fast.lib
top_settings := NUM_CORES=4 DONT_USE_CELLS=$(orfs_dont_use) SLICE_VIEWS=$(slice_work)
top_orfs = $(MAKE) -j1 --no-print-directory -C $(ORFS_HOME) DESIGN_CONFIG=$(top_config) \
  WORK_HOME=$(top_work) NUM_CORES=4 DONT_USE_CELLS='$(orfs_dont_use)' SLICE_VIEWS=$(slice_work)

.PHONY: top_synth top_floorplan top_place top_report top_early

# the slices are black boxes, timed by their abstract
top_synth: slice_abstract
	$(call hashed_stage,$(top_work)/synth.hash,$(top_work)/synth.odb,\
	  $(top_rtl) $(flow_root)/sdc/npm.sdc $(top_config) $(top_slice_views),$(top_settings),\
	  $(top_orfs) do-yosys-canonicalize do-yosys do-1_synth && \
	  cp $(top_results)/1_synth.odb $(top_work)/synth.odb && \
	  cp $(top_results)/1_2_yosys.v $(top_work)/synth.v)

top_floorplan: top_synth
	$(call hashed_stage,$(top_work)/floorplan.hash,$(top_work)/floorplan.odb,\
	  $(top_work)/synth.hash $(top_hooks) $(top_config),$(top_settings),\
	  $(top_orfs) do-floorplan && \
	  cp $(top_results)/2_floorplan.odb $(top_work)/floorplan.odb)

top_place: top_floorplan
	$(call hashed_stage,$(top_work)/place.hash,$(top_work)/placed.odb,\
	  $(top_work)/floorplan.hash,$(top_settings),\
	  $(top_orfs) do-place && \
	  cp $(top_results)/3_place.odb $(top_work)/placed.odb && \
	  cp $(top_results)/3_place.sdc $(top_work)/placed.sdc)

# placed timing in the two functional modes, channel tracks and a picture
top_report: top_place
	SIGNOFF_MODE=func $(top_orfs) RUN_SCRIPT=$(flow_root)/flow/npm/placed_timing.tcl run
	SIGNOFF_MODE=bist $(top_orfs) RUN_SCRIPT=$(flow_root)/flow/npm/placed_timing.tcl run
	$(top_orfs) RUN_SCRIPT=$(flow_root)/flow/npm/channels.tcl run
	QT_QPA_PLATFORM=offscreen NPM_PICTURE=$(top_work)/placed.png \
	  $(top_orfs) RUN_SCRIPT=$(flow_root)/flow/npm/picture.tcl run

top_early: top_synth
	signoff run $(flow_root)/signoff/npm.toml --early $(top_work)/synth.v
