SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

THREADS ?= 4
export THREADS

SIGNOFF := signoff
CI_OUT := build/ci

.PHONY: all ci check-bench check-early check-floorplan model signoff clean

all: ci

-include flow/flow.mk
-include flow/npm.mk
-include model/model.mk

# function checks at both levels
check-bench:
	$(SIGNOFF) run signoff/npm_slice.toml --only lock,design,bench,mutants --out $(CI_OUT)/npm_slice.function -j $(THREADS)
	$(SIGNOFF) run signoff/npm.toml --only lock,design,bench,mutants --out $(CI_OUT)/npm.function -j $(THREADS)

ci: check-bench check-early check-floorplan

clean:
	rm -rf build/*
