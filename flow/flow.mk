flow_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ORFS_HOME ?= $(if $(FLOW_HOME),$(FLOW_HOME),/opt/orfs/flow)

# The platform resets DONT_USE_CELLS, so it is given on make's command line. DFFHQx4 has no scan
# twin, and SDF and ICG cells are placed by the project's own scripts only.
orfs_dont_use := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The flow's own steps must run one after another, so its make gets -j1 whatever the caller's -j.
# A stage runs again when the hash of its inputs changes, whatever their dates. Arguments: hash
# file, result file, input files (a section of a configuration comes in by process substitution),
# extra text to hash, commands.
define hashed_stage
@mkdir -p $(dir $(1)); \
hash=$$( { cat $(3); printf '%s\n' '$(4)'; openroad -version; yosys -V; } | sha256sum | cut -c1-64 ); \
if [ -f $(2) ] && [ "$$hash" = "$$(cat $(1) 2>/dev/null)" ]; then \
  echo "$(notdir $(2)): inputs unchanged"; \
else \
  rm -f $(1) && $(5) && echo $$hash > $(1); \
fi
endef

# npm_slice

slice_work := $(flow_root)/build/npm_slice
slice_results := $(slice_work)/results/asap7/npm_slice/base
slice_config := $(flow_root)/flow/npm_slice/config.mk
slice_rtl = $(sort $(wildcard $(flow_root)/rtl/common/*.sv)) $(sort $(wildcard $(flow_root)/rtl/slice/*.sv))
slice_settings := NUM_CORES=8 DONT_USE_CELLS=$(orfs_dont_use)
# Each stage hashes its own section of the configuration, from its heading to the next one.
slice_section = sed -n '/^\# $(1)/,/^\# $(2)/p' $(slice_config)
slice_synth_config = sed '/^\# floorplan/,$$d' $(slice_config)
slice_orfs = $(MAKE) -j1 --no-print-directory -C $(ORFS_HOME) DESIGN_CONFIG=$(slice_config) \
  WORK_HOME=$(slice_work) NUM_CORES=8 DONT_USE_CELLS='$(orfs_dont_use)'

.PHONY: slice_synth slice_floorplan slice_place slice_cts slice_grt slice_route slice_eco slice_final slice_abstract slice_cts_abstract slice_place_abstract slice_check slice_report

# Synthesis hashes only the part of the configuration ahead of the floorplan settings.
slice_synth:
	$(call hashed_stage,$(slice_work)/synth.hash,$(slice_work)/synth.odb,\
	  $(slice_rtl) $(flow_root)/sdc/npm_slice.sdc <($(slice_synth_config)),$(slice_settings),\
	  $(slice_orfs) do-yosys-canonicalize do-yosys do-1_synth && \
	  cp $(slice_results)/1_synth.odb $(slice_work)/synth.odb && \
	  cp $(slice_results)/1_2_yosys.v $(slice_work)/synth.v)

slice_floorplan: slice_synth
	$(call hashed_stage,$(slice_work)/floorplan.hash,$(slice_work)/floorplan.odb,\
	  $(slice_work)/synth.hash $(addprefix $(flow_root)/flow/npm_slice/,macros.tcl pins.tcl pdn.tcl) \
	  $(flow_root)/flow/scan/scan_flops.tcl <($(call slice_section,floorplan,placement)),$(slice_settings),\
	  $(slice_orfs) do-floorplan && \
	  cp $(slice_results)/2_floorplan.odb $(slice_work)/floorplan.odb)

slice_place: slice_floorplan
	$(call hashed_stage,$(slice_work)/place.hash,$(slice_work)/placed.odb,\
	  $(slice_work)/floorplan.hash $(sort $(wildcard $(flow_root)/flow/scan/*.tcl)) \
	  $(addprefix $(flow_root)/flow/npm_slice/,post_place.tcl scan_enable_split.tcl rc.tcl) \
	  <($(call slice_section,placement,clock tree)),\
	  $(slice_settings),\
	  $(slice_orfs) do-place && \
	  cp $(slice_results)/3_place.odb $(slice_work)/placed.odb && \
	  cp $(slice_results)/3_place.sdc $(slice_work)/placed.sdc && \
	  cp $(slice_results)/npm_slice.chains $(slice_work)/npm_slice.chains)

slice_cts: slice_place
	$(call hashed_stage,$(slice_work)/cts.hash,$(slice_work)/cts.odb,\
	  $(slice_work)/place.hash $(addprefix $(flow_root)/flow/npm_slice/,pre_cts.tcl sram_tap.tcl post_cts.tcl port_clock_tap.tcl wire_split.tcl) $(addprefix $(flow_root)/flow/,mean_arrival.tcl clock_gate_split.tcl) \
	  <($(call slice_section,clock tree,routing)),$(slice_settings),\
	  $(slice_orfs) do-cts && \
	  cp $(slice_results)/4_cts.odb $(slice_work)/cts.odb)

# global routing with its repair, then detailed routing with fill cells
# Routing is most of the slice's run, so it gets more threads than the other stages. A run
# repeats exactly only at one thread count, which is therefore fixed here. The two are stages of
# their own, so that a stopped detailed route starts again from the global route.
slice_route_cores := NUM_CORES=13
slice_grt: slice_cts
	$(call hashed_stage,$(slice_work)/grt.hash,$(slice_work)/grt.odb,\
	  $(slice_work)/cts.hash $(addprefix $(flow_root)/flow/npm_slice/,edge_band.tcl pre_route.tcl) <($(call slice_section,routing,end)),$(slice_settings) $(slice_route_cores),\
	  $(slice_orfs) do-5_1_grt $(slice_route_cores) && \
	  cp $(slice_results)/5_1_grt.odb $(slice_work)/grt.odb)

slice_route: slice_grt
	$(call hashed_stage,$(slice_work)/route.hash,$(slice_work)/routed.odb,\
	  $(slice_work)/grt.hash <($(call slice_section,routing,end)),$(slice_settings) $(slice_route_cores),\
	  $(slice_orfs) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc $(slice_route_cores) && \
	  cp $(slice_results)/5_route.odb $(slice_work)/routed.odb)

# Fixes on the routed database: supply pins (eco.tcl), then threshold voltage swaps for hold in
# the functional and capture modes, for setup in the functional and shift modes and for slew, and
# a report of every mode (eco_vt.tcl, one session a step). Run slice-r17's shift mode missed setup by 9.7 ps
# on input paths from cmd_ready after the functional mode's swaps. It starts from the route
# stage's copy, so that it can run again, and leaves its result where the final stage reads it.
slice_eco_vt = NPM_ECO_STEP=$(1) NPM_ECO_MODE=$(2) $(slice_orfs) run \
  RUN_SCRIPT=$(flow_root)/flow/npm_slice/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_eco_vt_$(1)_$(2)
slice_eco: slice_route
	$(call hashed_stage,$(slice_work)/eco.hash,$(slice_work)/eco.odb,\
	  $(slice_work)/route.hash $(addprefix $(flow_root)/flow/npm_slice/,eco.tcl eco_vt.tcl),$(slice_settings),\
	  cp $(slice_work)/routed.odb $(slice_results)/5_route_routed.odb && \
	  $(slice_orfs) run RUN_SCRIPT=$(flow_root)/flow/npm_slice/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
	  $(call slice_eco_vt,extract,all) && \
	  $(call slice_eco_vt,hold,func) && $(call slice_eco_vt,hold,capture) && \
	  $(call slice_eco_vt,setup,func) && $(call slice_eco_vt,setup,shift) && \
	  $(call slice_eco_vt,slew,func) && \
	  $(foreach mode,func shift capture bist,$(call slice_eco_vt,check,$(mode)) && )\
	  cp $(slice_results)/5_route.odb $(slice_work)/eco.odb)

# metal fill, the final report with parasitics, and the GDS
slice_final: slice_eco
	$(call hashed_stage,$(slice_work)/final.hash,$(slice_work)/final.odb,\
	  $(slice_work)/eco.hash,$(slice_settings),\
	  $(slice_orfs) do-finish && $(slice_orfs) do-gds && \
	  cp $(slice_results)/6_final.odb $(slice_work)/final.odb && \
	  cp $(slice_results)/6_final.gds $(slice_work)/final.gds && \
	  cp $(slice_results)/6_final.v $(slice_work)/final.v && \
	  cp $(slice_results)/6_final.spef $(slice_work)/final.spef)

# The top's views of the slice, one corner to a session (views.tcl): from the routed slice for
# sign-off, from its clock tree for building the top ahead of the slice's routing, and from its
# placement, with an ideal clock, for the top's early check in CI.
slice_views = NPM_VIEW_CORNER=$(1) NPM_VIEW_SOURCE=$(2) NPM_VIEW_DIR=$(3) $(slice_orfs) run \
  RUN_SCRIPT=$(flow_root)/flow/npm_slice/views.tcl RUN_LOG_NAME_STEM=views_$(2)_$(1)

# The routed slice's abstract may hold nothing but pins in the edge band where the top routes. The
# exact abstract shows the slice's own metal there.
edge_band_check = BAND_LEF=$(1) BAND_UM=$$(sed -n 's/^export NPM_EDGE_BAND_UM = //p' $(slice_config)) \
  openroad -no_init -exit $(flow_root)/scripts/edge_band_check.tcl

slice_abstract: slice_final
	$(call hashed_stage,$(slice_work)/views/final.hash,$(slice_work)/views/final/npm_slice.lef,\
	  $(slice_work)/final.hash $(addprefix $(flow_root)/flow/npm_slice/,views.tcl port_clock_tap.tcl) $(flow_root)/flow/mean_arrival.tcl $(flow_root)/sdc/npm_slice.sdc,$(slice_settings),\
	  $(call slice_views,slow,6_final,$(slice_work)/views/final) && \
	  $(call slice_views,fast,6_final,$(slice_work)/views/final) && \
	  $(call slice_views,typical,6_final,$(slice_work)/views/final) && \
	  $(call edge_band_check,$(slice_work)/views/final/npm_slice_exact.lef) && \
	  $(call edge_band_check,$(slice_work)/views/final/npm_slice.lef))

slice_place_abstract: slice_place
	$(call hashed_stage,$(slice_work)/views/place.hash,$(slice_work)/views/place/npm_slice.lef,\
	  $(slice_work)/place.hash $(addprefix $(flow_root)/flow/npm_slice/,views.tcl port_clock_tap.tcl) $(flow_root)/flow/mean_arrival.tcl $(flow_root)/sdc/npm_slice.sdc,$(slice_settings),\
	  $(call slice_views,slow,3_place,$(slice_work)/views/place) && \
	  $(call slice_views,fast,3_place,$(slice_work)/views/place) && \
	  $(call slice_views,typical,3_place,$(slice_work)/views/place))

slice_cts_abstract: slice_cts
	$(call hashed_stage,$(slice_work)/views/cts.hash,$(slice_work)/views/cts/npm_slice.lef,\
	  $(slice_work)/cts.hash $(addprefix $(flow_root)/flow/npm_slice/,views.tcl port_clock_tap.tcl) $(flow_root)/flow/mean_arrival.tcl $(flow_root)/sdc/npm_slice.sdc,$(slice_settings),\
	  $(call slice_views,slow,4_cts,$(slice_work)/views/cts) && \
	  $(call slice_views,fast,4_cts,$(slice_work)/views/cts) && \
	  $(call slice_views,typical,4_cts,$(slice_work)/views/cts))

slice_check: slice_place
	CHECK_DB=$(slice_work)/placed.odb CHECK_CONFIG=$(slice_config) \
	  openroad -no_init -exit -threads 4 $(flow_root)/scripts/check_floorplan.tcl

# placed timing in the functional and memory test modes, with a picture
slice_report: slice_place
	SIGNOFF_MODE=func NPM_SLICE_IMAGE=$(slice_work)/placed.png $(slice_orfs) run \
	  RUN_SCRIPT=$(flow_root)/flow/npm_slice/report_place.tcl RUN_LOG_NAME_STEM=report_func
	SIGNOFF_MODE=bist $(slice_orfs) run \
	  RUN_SCRIPT=$(flow_root)/flow/npm_slice/report_place.tcl RUN_LOG_NAME_STEM=report_bist

# picture of the routed slice
.PHONY: slice_picture
slice_picture: slice_final
	QT_QPA_PLATFORM=offscreen NPM_PICTURE_DB=$(slice_work)/final.odb NPM_SLICE_IMAGE=$(flow_root)/doc/images/npm_slice_routed.png \
	  NPM_IMAGE_RESOLUTION=0.28 \
	  openroad -no_init -exit -threads 1 $(flow_root)/flow/npm_slice/picture.tcl
