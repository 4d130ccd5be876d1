# ---------------------------------------------------------------------------
# Makefile: build, check and sign-off targets of Maragheh-NS
# ---------------------------------------------------------------------------
SHELL := /bin/bash

include tools/tools.mk

LEVELS := ns_tile maragheh_ns

# ---------------------------------------------------------------------------
# Model and directed cases
# ---------------------------------------------------------------------------
.PHONY: model cases throughput
model:
	python3 model/sampler.py

cases:
	python3 model/make_cases.py

throughput:
	cd model && python3 throughput.py --lanes $(LANES) --contexts 3 --hop1-queue 64 --end-on-pick --cache-pending 32 --active-fifo 128 --beat-queue 8

# ---------------------------------------------------------------------------
# Function
# ---------------------------------------------------------------------------
.PHONY: lint bench mutants
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module maragheh_ns $(RTL_FILES) rtl/macros/*.sv

bench:
	for level in $(LEVELS); do \
	    signoff run signoff/$$level.toml --only lock,design,bench || exit 1; \
	done

mutants:
	signoff run signoff/maragheh_ns.toml --only mutants

# ---------------------------------------------------------------------------
# Implementation
# ---------------------------------------------------------------------------
.PHONY: synth place equivalence check-floorplan
synth: synth-tile synth-top
place: tile-place tile-views top-place
equivalence: equivalence-tile

check-floorplan: $(TILE_RESULTS)/3_place.def $(TOP_RESULTS)/3_place.def
	python3 scripts/check_targets.py --tile-def $(TILE_RESULTS)/3_place.def --top-def $(TOP_RESULTS)/3_place.def

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
.PHONY: early signoff
early: $(TILE_RESULTS)/3_place.def $(TOP_RESULTS)/3_place.def
	signoff run -j $(FLOW_CORES) signoff/ns_tile.toml --early $(TILE_RESULTS)/3_place.def
	signoff run -j $(FLOW_CORES) signoff/maragheh_ns.toml --early $(TOP_RESULTS)/3_place.def

signoff:
	for level in $(LEVELS); do \
	    signoff run signoff/$$level.toml || exit 1; \
	done

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
.PHONY: ci
ci: bench mutants place
	$(MAKE) -k equivalence check-floorplan early
