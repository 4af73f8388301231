SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

THREADS ?= 4
SIGNOFF := signoff
CI_OUT := build/ci

# The top is timed on the routed slice's views, except in CI's early check, which stops at the
# slice's placement and takes the views of that.
TOP_SLICE_VIEWS ?= $(if $(filter ci early_top,$(MAKECMDGOALS)),place,final)

.PHONY: all ci function function_slice function_top bist_unit early_slice early_top floorplan_check signoff clean

all: ci

include flow/flow.mk
include flow/npm.mk
include flow/scan.mk
-include model/model.mk

# bench, design description and mutants of each level
function: function_slice function_top

function_slice:
	$(SIGNOFF) run signoff/npm_slice.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/npm_slice.function -j $(THREADS)

function_top:
	$(SIGNOFF) run signoff/npm.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/npm.function -j $(THREADS)

# The BIST controller alone: the status word's done bit against its fields, and the start toggle
# reaching the controller up to three cycles before or four after its enable. Neither shows at the
# block's ports in a zero-delay simulation, where both synchronizers take the same cycle.
bist_unit:
	@mkdir -p build/bist_unit
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --Mdir build/bist_unit --top-module npm_bist_tb \
	  -o npm_bist_tb rtl/common/npm_sync.sv rtl/top/npm_bist.sv tb/npm_bist_tb.sv > build/bist_unit/build.log 2>&1
	build/bist_unit/npm_bist_tb | tee build/bist_unit/run.log
	grep -q "^UNIT PASS" build/bist_unit/run.log

# constraints and taps of the placed slice and of the synthesized top
early_slice: slice_place
	$(SIGNOFF) run signoff/npm_slice.toml --early build/npm_slice/placed.odb --out $(CI_OUT)/npm_slice.early -j $(THREADS)

early_top: top_synth
	$(SIGNOFF) run signoff/npm.toml --early build/npm/synth.v -D views=$(TOP_SLICE_VIEWS) --out $(CI_OUT)/npm.early -j $(THREADS)

floorplan_check: slice_check

ci: function bist_unit early_slice floorplan_check early_top

# Full sign-off: both levels from the RTL to GDS, the command on each, and the project's own
# checks of what it does not measure. Failures are listed in signoff/pending.
SIGNOFF_OUT := build/signoff
FLAT_MODES := func shift capture bist
FLAT_CORNERS := slow fast
flat_runs := $(foreach m,$(FLAT_MODES),$(foreach c,$(FLAT_CORNERS),$(m)_$(c)))

.PHONY: signoff_slice signoff_top flat_timing $(addprefix flat_,$(flat_runs)) handoff

signoff_slice: slice_abstract
	$(SIGNOFF) run signoff/npm_slice.toml --out $(SIGNOFF_OUT)/npm_slice -j $(THREADS)

signoff_top: top_final slice_abstract
	$(SIGNOFF) run signoff/npm.toml --out $(SIGNOFF_OUT)/npm -j $(THREADS)

# flat timing and clock insertion over both levels, one sta session for each mode and corner
$(addprefix flat_,$(flat_runs)):
	@mkdir -p build/flat
	FLAT_MODE=$(word 2,$(subst _, ,$@)) FLAT_CORNER=$(word 3,$(subst _, ,$@)) \
	  FLAT_TOP=$(SIGNOFF_OUT)/npm FLAT_SLICE=$(SIGNOFF_OUT)/npm_slice \
	  sta -no_splash -exit scripts/flat_timing.tcl > build/flat/$(@:flat_%=%).log 2>&1 || true
	@grep -h "^FLAT TIMING" build/flat/$(@:flat_%=%).log || echo "FLAT TIMING FAIL: $(@:flat_%=%) ended without a verdict"

flat_timing: $(addprefix flat_,$(flat_runs))
	@! grep -L "^FLAT TIMING PASS" $(addprefix build/flat/,$(addsuffix .log,$(flat_runs))) | grep .

signoff: signoff_slice
	$(MAKE) signoff_top
	$(MAKE) -k flat_timing scan four_state slvt_share

# SLVT share of the routed netlists of both levels, against the specification's 32%
.PHONY: slvt_share
slvt_share:
	python3 scripts/slvt_share.py build/npm_slice/final.v build/npm/final.v

clean:
	rm -rf build/*
