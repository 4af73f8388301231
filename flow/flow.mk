flow_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ORFS_HOME ?= $(if $(FLOW_HOME),$(FLOW_HOME),/opt/orfs/flow)

# The platform resets DONT_USE_CELLS, so it is given on make's command line. DFFHQx4 has no scan
# twin, and SDF and ICG cells are placed by the project's own scripts only.
orfs_dont_use := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The flow's own steps must run one after another, so its make gets -j1 whatever the caller's -j.
# A stage runs again when the hash of its inputs changes, whatever their dates. Arguments: hash
# file, result file, input files, extra text to hash, commands.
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
slice_hooks = $(sort $(wildcard $(flow_root)/flow/npm_slice/*.tcl))
slice_settings := NUM_CORES=4 DONT_USE_CELLS=$(orfs_dont_use)
slice_synth_config = $(shell sed '/^# floorplan/,$$d' $(slice_config))
slice_orfs = $(MAKE) -j1 --no-print-directory -C $(ORFS_HOME) DESIGN_CONFIG=$(slice_config) \
  WORK_HOME=$(slice_work) NUM_CORES=4 DONT_USE_CELLS='$(orfs_dont_use)'

.PHONY: slice_synth slice_floorplan slice_place slice_cts slice_abstract slice_check slice_report

# Synthesis hashes only the part of the configuration ahead of the floorplan settings.
slice_synth:
	$(call hashed_stage,$(slice_work)/synth.hash,$(slice_work)/synth.odb,\
	  $(slice_rtl) $(flow_root)/sdc/npm_slice.sdc,$(slice_settings) $(slice_synth_config),\
	  $(slice_orfs) do-yosys-canonicalize do-yosys do-1_synth && \
	  cp $(slice_results)/1_synth.odb $(slice_work)/synth.odb && \
	  cp $(slice_results)/1_2_yosys.v $(slice_work)/synth.v)

slice_floorplan: slice_synth
	$(call hashed_stage,$(slice_work)/floorplan.hash,$(slice_work)/floorplan.odb,\
	  $(slice_work)/synth.hash $(slice_hooks) $(slice_config),$(slice_settings),\
	  $(slice_orfs) do-floorplan && \
	  cp $(slice_results)/2_floorplan.odb $(slice_work)/floorplan.odb)

slice_place: slice_floorplan
	$(call hashed_stage,$(slice_work)/place.hash,$(slice_work)/placed.odb,\
	  $(slice_work)/floorplan.hash $(sort $(wildcard $(flow_root)/flow/scan/*.tcl)),$(slice_settings),\
	  $(slice_orfs) do-place && \
	  cp $(slice_results)/3_place.odb $(slice_work)/placed.odb && \
	  cp $(slice_results)/3_place.sdc $(slice_work)/placed.sdc)

slice_cts: slice_place
	$(call hashed_stage,$(slice_work)/cts.hash,$(slice_work)/cts.odb,\
	  $(slice_work)/place.hash,$(slice_settings),\
	  $(slice_orfs) do-cts && \
	  cp $(slice_results)/4_cts.odb $(slice_work)/cts.odb)

# The views come from the built tree: a placed slice's clock net is one unbuffered net, whose
# delay the timing model counts into every arc. Each corner's view is written in a session of its
# own, because with both corners loaded the fast view gets the slow clock-to-output.
slice_abstract: slice_cts
	$(call hashed_stage,$(slice_work)/abstract.hash,$(slice_work)/npm_slice.lef,\
	  $(slice_work)/cts.hash,$(slice_settings),\
	  $(slice_orfs) do-generate_abstract ABSTRACT_SOURCE=4_cts CORNERS=slow && \
	  $(slice_orfs) do-generate_abstract ABSTRACT_SOURCE=4_cts CORNERS=fast && \
	  cp $(slice_results)/npm_slice.lef $(slice_results)/npm_slice_slow.lib \
	     $(slice_results)/npm_slice_fast.lib $(slice_work)/)

slice_check: slice_place
	CHECK_DB=$(slice_work)/placed.odb CHECK_CONFIG=$(slice_config) \
	  openroad -no_init -exit -threads 4 $(flow_root)/scripts/check_floorplan.tcl

# placed timing in the functional and memory test modes, with a picture
slice_report: slice_place
	SIGNOFF_MODE=func NPM_SLICE_IMAGE=$(slice_work)/placed.png $(slice_orfs) run \
	  RUN_SCRIPT=$(flow_root)/flow/npm_slice/report_place.tcl RUN_LOG_NAME_STEM=report_func
	SIGNOFF_MODE=bist $(slice_orfs) run \
	  RUN_SCRIPT=$(flow_root)/flow/npm_slice/report_place.tcl RUN_LOG_NAME_STEM=report_bist
