SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

THREADS ?= 4
SIGNOFF := signoff
CI_OUT := build/ci

.PHONY: all ci function function_slice function_top early_slice early_top floorplan_check signoff clean

all: ci

include flow/flow.mk
include flow/npm.mk
include flow/scan.mk
-include model/model.mk

# bench, design description and mutants of each level
function: function_slice function_top

function_slice:
	$(SIGNOFF) run signoff/npm_slice.toml --only lock,design,bench,mutants --out $(CI_OUT)/npm_slice.function -j $(THREADS)

function_top:
	$(SIGNOFF) run signoff/npm.toml --only lock,design,bench,mutants --out $(CI_OUT)/npm.function -j $(THREADS)

# constraints and taps of the placed slice and of the synthesized top
early_slice: slice_place
	$(SIGNOFF) run signoff/npm_slice.toml --early build/npm_slice/placed.odb --out $(CI_OUT)/npm_slice.early -j $(THREADS)

early_top: top_synth
	$(SIGNOFF) run signoff/npm.toml --early build/npm/synth.v --out $(CI_OUT)/npm.early -j $(THREADS)

floorplan_check: slice_check

ci: function early_slice floorplan_check early_top

clean:
	rm -rf build/*
