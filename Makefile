# ---------------------------------------------------------------------------
# Makefile: build, check and sign-off targets of Maragheh-NS
# ---------------------------------------------------------------------------
SHELL := /bin/bash

include tools/tools.mk

LEVELS := ns_tile maragheh_ns

# Sign-off configurations of the release: both speed grades of each level,
# the tiles first, since each top's levels check reads its grade's tile run
GRADES          := ns_tile ns_tile_1g maragheh_ns maragheh_ns_1g
RELEASE_CONFIGS := $(GRADES)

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
.PHONY: lint bench coverage mutants
# The reset synchronizers instantiate kit cells, whose models are read as a
# library from the platform.
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module maragheh_ns \
	    $(RTL_FILES) rtl/macros/*.sv -v $(KIT_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	    -v $(KIT_MODELS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

# The 1 GHz grade's constraints are generated from the 900 MHz ones and may
# differ only in the clk period.
.PHONY: check-grades
check-grades:
	python3 scripts/grade_sdc.py check

# Each of these runs writes a folder of its own, so that they can run side
# by side, and each is given its cores, which would otherwise be all of the
# machine's.
BENCH_CORES  ?= 2
MUTANT_CORES ?= 8

BENCH_RUNS    := $(addprefix bench-,$(LEVELS))
COVERAGE_RUNS := $(addprefix coverage-,$(LEVELS))
.PHONY: $(BENCH_RUNS) $(COVERAGE_RUNS)
bench: $(BENCH_RUNS)
coverage: $(COVERAGE_RUNS)

$(BENCH_RUNS): bench-%:
	signoff run -j $(BENCH_CORES) signoff/$*.toml --only lock,design,bench --out build/signoff/$*.bench

$(COVERAGE_RUNS): coverage-%:
	signoff run -j $(BENCH_CORES) signoff/$*.toml --only coverage --out build/signoff/$*.coverage

mutants:
	signoff run -j $(MUTANT_CORES) signoff/maragheh_ns.toml --only mutants --out build/signoff/maragheh_ns.mutants

# ---------------------------------------------------------------------------
# Implementation
# ---------------------------------------------------------------------------
.PHONY: synth place equivalence check-floorplan
synth: synth-tile synth-top
place: tile-place tile-views top-place
equivalence: equivalence-tile

check-floorplan: $(TILE_RESULTS)/3_place.def $(TOP_RESULTS)/3_place.def
	python3 scripts/check_targets.py --tile-def $(TILE_RESULTS)/3_place.def --top-def $(TOP_RESULTS)/3_place.def

# The top's DRC markers of the SRAMs' abstract rules, which the sign-off
# command judges at the top alone (tb/pending)
SRAM_DRC_RUN ?= build/signoff/maragheh_ns/drc
.PHONY: check-sram-drc
check-sram-drc:
	python3 scripts/check_sram_drc.py --drc $(SRAM_DRC_RUN) --top-def $(TOP_RESULTS)/6_final.def

# Final layouts against the targets, once with each grade's sign-off runs.
# Both grades run before the target fails on either.
CHECK_TARGET_GRADES := 900 1g
.PHONY: check-targets
check-targets:
	failed=0; for grade in $(CHECK_TARGET_GRADES); do \
	    python3 scripts/check_targets.py --final --grade $$grade --top-def $(TOP_RESULTS)/6_final.def \
	        --top-lef $(TOP_RESULTS)/maragheh_ns.lef || failed=1; \
	done; exit $$failed
	python3 scripts/bist_map.py --top-netlist $(TOP_RESULTS)/6_final.v --out build/signoff/bist_map.txt

# DRC windows along the notch wall. The deck runs on a sample of the windows,
# so the top's drc runs again on other draws, and every window that holds
# a sample pin must have been checked by the sign-off run's draw or by one of
# these. Run it after make signoff.
# The draw follows the layout a little as well as the seed. With the default
# draw, seeds 2, 5 and 14 checked all six windows with sample pins on release
# 1.2's layout. If a later layout drops one, the check names it, and another
# seed must be added.
DRC_WALL_SEEDS ?= 2 5 14
.PHONY: drc-wall
# The draws run side by side, each with its log beside its folder.
drc-wall:
	status=0; pids=; \
	for seed in $(DRC_WALL_SEEDS); do \
	    signoff run signoff/maragheh_ns.toml --only drc --seed $$seed \
	        --out build/signoff/maragheh_ns.seed$$seed > build/signoff/maragheh_ns.seed$$seed.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for seed in $(DRC_WALL_SEEDS); do echo "seed $$seed: $$(tail -n 1 build/signoff/maragheh_ns.seed$$seed.log)"; done; \
	exit $$status
	python3 scripts/drc_windows.py --top-def $(TOP_RESULTS)/6_final.def \
	    --drc default=build/signoff/maragheh_ns/drc \
	    $(foreach seed,$(DRC_WALL_SEEDS),seed$(seed)=build/signoff/maragheh_ns.seed$(seed)/drc)

# ---------------------------------------------------------------------------
# Cells, power and clock arrival
# ---------------------------------------------------------------------------
# After make signoff: cells and area by class, power by group from the
# sign-off runs, and clock arrival by register group, flat, at SS and TT.
# Release 1.1's baseline (R016) was taken with MEASURE_ROOT on its build and
# MEASURE_TOP and MEASURE_TOP_RUN on its ECO.
# MEASURE_ROOT is a checkout with its build/, this one or a release's kept
# elsewhere. The reports go to MEASURE_OUT.
MEASURE_ROOT    ?= $(CURDIR)
MEASURE_OUT     ?= $(CURDIR)/build/measure
MEASURE_SCRIPTS := $(CURDIR)/scripts
MEASURE_FLOW    := $(MEASURE_ROOT)/build/flow
MEASURE_SIGNOFF := $(MEASURE_ROOT)/build/signoff
MEASURE_TILE    := $(MEASURE_FLOW)/ns_tile/results/asap7/ns_tile/base
MEASURE_TOP     ?= $(MEASURE_FLOW)/maragheh_ns/results/asap7/maragheh_ns/base
# The grade's sign-off runs give the power; the 1 GHz grade's by default, as
# release 1.3's cost targets are taken at 1 GHz. MEASURE_GRADE= reads the
# 900 MHz runs, as release 1.2's were.
MEASURE_GRADE   ?= _1g
MEASURE_TILE_RUN := $(MEASURE_SIGNOFF)/ns_tile$(MEASURE_GRADE)
MEASURE_TOP_RUN ?= $(MEASURE_SIGNOFF)/maragheh_ns$(MEASURE_GRADE)
MEASURE_CORNERS ?= SS TT
MEASURE_THREADS ?= 1

MEASURE_BLOCK := --lef $(MEASURE_TILE)/ns_tile.lef --lib $(MEASURE_TILE)/ns_tile_TC.lib
MEASURE_CLOCKS := $(foreach level,tile top,$(foreach corner,$(MEASURE_CORNERS),$(MEASURE_OUT)/clock_$(level)_$(corner).txt))

.PHONY: measure
measure: $(MEASURE_OUT)/cells.txt $(MEASURE_OUT)/power_tile.txt $(MEASURE_OUT)/power_top.txt $(MEASURE_CLOCKS)

$(MEASURE_OUT)/cells.txt: $(MEASURE_FLOW)/ns_tile/synth/ns_tile.v $(MEASURE_TILE)/6_final.def \
                          $(MEASURE_FLOW)/maragheh_ns/synth/maragheh_ns.v $(MEASURE_TOP)/6_final.def
	@mkdir -p $(dir $@)
	python3 $(MEASURE_SCRIPTS)/measure_cells.py $(MEASURE_BLOCK) --output $@ \
	    --level ns_tile=$(MEASURE_FLOW)/ns_tile/synth/ns_tile.v,$(MEASURE_TILE)/6_final.def \
	    --level maragheh_ns=$(MEASURE_FLOW)/maragheh_ns/synth/maragheh_ns.v,$(MEASURE_TOP)/6_final.def

$(MEASURE_OUT)/power_tile.txt: $(MEASURE_TILE_RUN)/power/instances.tsv
	@mkdir -p $(dir $@)
	python3 $(MEASURE_SCRIPTS)/measure_power.py $(MEASURE_TILE_RUN) --output $@ \
	    --limits $(MEASURE_ROOT)/signoff/ns_tile$(MEASURE_GRADE).limits.toml

$(MEASURE_OUT)/power_top.txt: $(MEASURE_TOP_RUN)/power/instances.tsv $(MEASURE_TILE_RUN)/report.json
	@mkdir -p $(dir $@)
	python3 $(MEASURE_SCRIPTS)/measure_power.py $(MEASURE_TOP_RUN) $(MEASURE_BLOCK) --output $@ \
	    --block-run $(MEASURE_TILE_RUN)

# One timer session a level and corner, func mode. The session's facts end in
# an end line only when every group was filled.
MEASURE_LEVEL_tile = STA_TOP=ns_tile STA_TOP_DIR=$(MEASURE_TILE_RUN) STA_TILE_DIR= \
                     STA_SDC=$(MEASURE_ROOT)/constraints/ns_tile$(MEASURE_GRADE)_func.sdc
MEASURE_LEVEL_top  = STA_TOP=maragheh_ns STA_TOP_DIR=$(MEASURE_TOP_RUN) STA_TILE_DIR=$(MEASURE_TILE_RUN) \
                     STA_SDC=$(MEASURE_ROOT)/constraints/maragheh_ns$(MEASURE_GRADE)_func.sdc
MEASURE_INPUTS_tile = $(MEASURE_TILE_RUN)/report.json
MEASURE_INPUTS_top  = $(MEASURE_TOP_RUN)/report.json $(MEASURE_TILE_RUN)/report.json

define measure_clock
$(MEASURE_OUT)/clock_$(1)_$(2).txt: $(MEASURE_INPUTS_$(1))
	@rm -rf $(MEASURE_OUT)/clock_$(1)_$(2) && mkdir -p $(MEASURE_OUT)/clock_$(1)_$(2)
	$(MEASURE_LEVEL_$(1)) STA_MODE=func STA_CORNER=$(2) STA_ROOT=$(MEASURE_ROOT) STA_OUT=$(MEASURE_OUT)/clock_$(1)_$(2) \
	    sta -no_splash -threads $(MEASURE_THREADS) -exit $(MEASURE_SCRIPTS)/clock_arrival.tcl \
	    > $(MEASURE_OUT)/clock_$(1)_$(2)/session.log 2>&1
	tail -n 1 $(MEASURE_OUT)/clock_$(1)_$(2)/facts.tsv | grep -qx end
	cp $(MEASURE_OUT)/clock_$(1)_$(2)/clock_arrival.txt $$@
endef
$(foreach level,tile top,$(foreach corner,$(MEASURE_CORNERS),$(eval $(call measure_clock,$(level),$(corner)))))

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# Each level's GDS, abstract, timing views per corner, final netlist,
# parasitics per corner from its sign-off run, stand-alone constraints per
# mode and scan chain definitions; the tile also gets its port budgets, the
# top the BIST instance map. The target fails if a view is missing or empty.
HANDOFF := build/handoff
MODES   := func shift bist

# ---------------------------------------------------------------------------
# Stand-alone constraints
# ---------------------------------------------------------------------------
# Each level's SDC per grade and mode, its port budgets' reference registers
# written out, from a session of that grade's sign-off run. Each is read again
# without the helper and held to sign-off's slack. The tile's timing views
# must be the ones the top's sign-off read. The 1 GHz grade's files carry
# _1g after the level's name; its shift constraints are the 900 MHz grade's.
HANDOFF_SDC_RUNS               ?= build/handoff-sdc
HANDOFF_SIGNOFF_ns_tile        ?= build/signoff/ns_tile
HANDOFF_SIGNOFF_maragheh_ns    ?= build/signoff/maragheh_ns
HANDOFF_SIGNOFF_ns_tile_1g     ?= build/signoff/ns_tile_1g
HANDOFF_SIGNOFF_maragheh_ns_1g ?= build/signoff/maragheh_ns_1g
HANDOFF_GRADES                 := _1g
HANDOFF_TILE_VIEWS          ?= $(TILE_RESULTS)
HANDOFF_STA                 := sta -no_splash -threads 1 -exit

HANDOFF_LEVEL_ns_tile     = STA_TOP=ns_tile STA_TILE_DIR= HANDOFF_TILE_VIEWS=
HANDOFF_LEVEL_maragheh_ns = STA_TOP=maragheh_ns STA_TILE_DIR= HANDOFF_TILE_VIEWS=$(HANDOFF_TILE_VIEWS)

# The constraints of level $(1), grade suffix $(2), mode $(3)
handoff_constraints = constraints/$(1)$(if $(filter shift,$(3)),,$(2))_$(3).sdc

# One level, mode and corner: the SDC, then its check at that corner. The
# reference register of each corner is the one that sign-off's session of
# that corner chose, so each corner has its own file.
HANDOFF_CORNERS := SS TT FF

# Arguments: level, mode, corner, grade suffix (empty at 900 MHz)
define handoff_sdc
$(HANDOFF_SDC_RUNS)/$(1)$(4)_$(2)_$(3).sdc: $(call handoff_constraints,$(1),$(4),$(2)) $(HANDOFF_SIGNOFF_$(1)$(4))/layout/final.v scripts/handoff_sdc.tcl
	@rm -rf $(HANDOFF_SDC_RUNS)/write/$(1)$(4)_$(2)_$(3) && mkdir -p $(HANDOFF_SDC_RUNS)/write/$(1)$(4)_$(2)_$(3)
	$(HANDOFF_LEVEL_$(1)) STA_TOP_DIR=$(HANDOFF_SIGNOFF_$(1)$(4)) STA_SDC=$(CURDIR)/$(call handoff_constraints,$(1),$(4),$(2)) \
	    STA_MODE=$(2) STA_CORNER=$(3) STA_ROOT=$(CURDIR) \
	    STA_OUT=$(HANDOFF_SDC_RUNS)/write/$(1)$(4)_$(2)_$(3) HANDOFF_SDC=$$@ \
	    $(HANDOFF_STA) scripts/handoff_sdc.tcl > $(HANDOFF_SDC_RUNS)/write/$(1)$(4)_$(2)_$(3)/session.log 2>&1 \
	    || { rm -f $$@; grep -h '^error' $(HANDOFF_SDC_RUNS)/write/$(1)$(4)_$(2)_$(3)/facts.tsv; exit 1; }
	test -s $$@

.PHONY: handoff-check-$(1)$(4)-$(2)-$(3)
handoff-check-$(1)$(4)-$(2)-$(3): $(HANDOFF_SDC_RUNS)/$(1)$(4)_$(2)_$(3).sdc
	@rm -rf $(HANDOFF_SDC_RUNS)/check/$(1)$(4)_$(2)_$(3) && mkdir -p $(HANDOFF_SDC_RUNS)/check/$(1)$(4)_$(2)_$(3)
	$(HANDOFF_LEVEL_$(1)) STA_TOP_DIR=$(HANDOFF_SIGNOFF_$(1)$(4)) STA_SDC=$(CURDIR)/$(call handoff_constraints,$(1),$(4),$(2)) \
	    STA_MODE=$(2) STA_CORNER=$(3) STA_ROOT=$(CURDIR) \
	    STA_OUT=$(HANDOFF_SDC_RUNS)/check/$(1)$(4)_$(2)_$(3) HANDOFF_SDC=$$< \
	    $(HANDOFF_STA) scripts/handoff_check.tcl > $(HANDOFF_SDC_RUNS)/check/$(1)$(4)_$(2)_$(3)/session.log 2>&1; \
	    status=$$$$?; grep -hP '^(warnings|worst|endpoints|failed|error|verdict)\t' \
	    $(HANDOFF_SDC_RUNS)/check/$(1)$(4)_$(2)_$(3)/facts.tsv | sed 's/^/$(1)$(4) $(2) $(3)  /'; exit $$$$status

HANDOFF_SDC_FILES  += $(HANDOFF_SDC_RUNS)/$(1)$(4)_$(2)_$(3).sdc
HANDOFF_SDC_CHECKS += handoff-check-$(1)$(4)-$(2)-$(3)
endef

$(foreach grade,$(HANDOFF_GRADES),$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_sdc,$(level),$(mode),$(corner),$(grade)))))))
$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_sdc,$(level),$(mode),$(corner),)))))

.PHONY: handoff-sdc handoff-sdc-check tile-budgets
handoff-sdc: $(HANDOFF_SDC_FILES)

# One session at a time, to bound memory: run this target without -j.
handoff-sdc-check: $(HANDOFF_SDC_FILES)
	failed=0; for check in $(HANDOFF_SDC_CHECKS); do \
	    $(MAKE) --no-print-directory -j1 $$check || failed=1; \
	done; exit $$failed

tile-budgets: $(HANDOFF_SDC_RUNS)/ns_tile_func_SS.sdc
	python3 scripts/tile_budgets.py --sdc constraints/ns_tile_func.sdc --config signoff/ns_tile.toml \
	    --signoff $(HANDOFF_SIGNOFF_ns_tile) \
	    --out $(HANDOFF_SDC_RUNS)/budgets

HANDOFF_VIEWS = $(1).gds $(1).v $(1).lef $(foreach corner,WC TC BC,$(1)_$(corner).lib) \
                $(foreach corner,SS TT FF,$(1)_$(corner).spef) \
                $(foreach grade,_ $(HANDOFF_GRADES:%=%_),$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)$(grade)$(mode)_$(corner).sdc))) \
                scan_chains.txt

# One level's views from its final layout
HANDOFF_VARIANT_ns_tile     ?= base
HANDOFF_VARIANT_maragheh_ns ?= base

define handoff_level
	rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)
	cp build/flow/$(1)/results/asap7/$(1)/$(HANDOFF_VARIANT_$(1))/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp build/flow/$(1)/results/asap7/$(1)/$(HANDOFF_VARIANT_$(1))/6_final.v $(HANDOFF)/$(1)/$(1).v
	cp build/flow/$(1)/results/asap7/$(1)/$(HANDOFF_VARIANT_$(1))/$(1).lef $(HANDOFF)/$(1)/$(1).lef
	cp $(foreach corner,WC TC BC,build/flow/$(1)/results/asap7/$(1)/$(HANDOFF_VARIANT_$(1))/$(1)_$(corner).lib) $(HANDOFF)/$(1)/
	$(foreach corner,SS TT FF,cp $(HANDOFF_SIGNOFF_$(1))/parasitics/$(corner).spef $(HANDOFF)/$(1)/$(1)_$(corner).spef;)
	cp $(HANDOFF_SDC_RUNS)/$(1)_*_*.sdc $(HANDOFF)/$(1)/
	cp build/gates/$(1)/scan_chains.txt $(HANDOFF)/$(1)/scan_chains.txt

endef

.PHONY: handoff
handoff: top-views gates-chains-tile gates-chains-top handoff-sdc-check tile-budgets
	$(foreach level,$(LEVELS),$(call handoff_level,$(level)))
	cp $(HANDOFF_SDC_RUNS)/budgets/tile_budgets.* $(HANDOFF)/ns_tile/
	python3 scripts/bist_map.py --top-netlist $(TOP_RESULTS)/6_final.v --out $(HANDOFF)/maragheh_ns/bist_map.txt
	$(MAKE) --no-print-directory handoff-verify

# Every view of both levels is there and not empty
.PHONY: handoff-verify
handoff-verify:
	missing=0; \
	for view in $(foreach level,$(LEVELS),$(addprefix $(HANDOFF)/$(level)/,$(call HANDOFF_VIEWS,$(level)))) \
	            $(HANDOFF)/ns_tile/tile_budgets.tsv $(HANDOFF)/maragheh_ns/bist_map.txt; do \
	    if [ ! -s $$view ]; then echo "handoff: missing or empty $$view"; missing=1; fi; \
	done; \
	ls -l $(HANDOFF)/*; exit $$missing

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
EARLY_RUNS := $(addprefix early-,$(GRADES))
.PHONY: early $(EARLY_RUNS) signoff
EARLY_CORES ?= 4
early: $(EARLY_RUNS)
early-ns_tile early-ns_tile_1g: early-%: $(TILE_RESULTS)/3_place.def
	signoff run -j $(EARLY_CORES) signoff/$*.toml --early $< --out build/signoff/$*.early
early-maragheh_ns early-maragheh_ns_1g: early-%: $(TOP_RESULTS)/3_place.def
	signoff run -j $(EARLY_CORES) signoff/$*.toml --early $< --out build/signoff/$*.early

# The whole sign-off: both levels rebuilt to GDS where their inputs changed,
# each configuration's run to its verdict, and every own check. The timing
# checks read the parasitics of the sign-off runs, which each run empties
# first, so they follow their level's runs. In four steps, with the parts of
# a step side by side:
#   1. the tile's layout;
#   2. the top's layout, the tiles' runs, the tile's netlist checks;
#   3. the tops' runs (whose levels check reads the tiles' runs), the tile's
#      timing checks, the top's netlist checks;
#   4. the top's timing checks and the checks that read the tops' runs.
# The runs of the configurations stay one at a time. Each step runs even when
# an earlier one failed, and keeps its log and time in build/signoff/logs; the
# target fails if any step did.
TILE_CONFIGS := $(filter ns_tile%,$(RELEASE_CONFIGS))
TOP_CONFIGS  := $(filter-out ns_tile%,$(RELEASE_CONFIGS))
OWN_TILE_NETLIST_CHECKS := gates-scan-tile gates-reset-tile
OWN_TILE_TIMING_CHECKS  := sta-tile-timing sta-sram-pins sta-tile-clocks
OWN_TOP_NETLIST_CHECKS  := gates-scan-top gates-reset-top gates-bist
OWN_TOP_RUN_CHECKS      := sta-top-timing sta-top-clocks check-targets check-sram-drc
OWN_CHECKS := $(OWN_TILE_NETLIST_CHECKS) $(OWN_TILE_TIMING_CHECKS) $(OWN_TOP_NETLIST_CHECKS) $(OWN_TOP_RUN_CHECKS)
SIGNOFF_SUMMARY := build/signoff/summary.txt
SIGNOFF_LOGS    := build/signoff/logs

# Sessions of one check side by side; a flat session of the top takes about
# 3 GB. The last step runs alone and takes more.
OWN_CHECK_JOBS      ?= 3
OWN_LAST_CHECK_JOBS ?= 6

signoff:
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); : > $(SIGNOFF_SUMMARY); \
	step() { name=$$1; shift; log=$(SIGNOFF_LOGS)/$${name// /_}.log; start=$$(date +%s); \
	    echo "=== $$name ($$(date +%T))"; \
	    if "$$@" > $$log 2>&1; then verdict=pass; else verdict=FAIL; fi; \
	    printf '%-6s%-28s%6s s\n' $$verdict "$$name" $$(( $$(date +%s) - start )) >> $(SIGNOFF_SUMMARY); \
	    echo "$$verdict $$name ($$(date +%T)): $$(tail -n 1 $$log)"; }; \
	runs() { for config in "$$@"; do step "sign-off $$config" signoff run signoff/$$config.toml --record; done; }; \
	checks() { jobs=$$1; shift; for check in "$$@"; do step $$check $(MAKE) --no-print-directory -j$$jobs $$check; done; }; \
	step layout-tile $(MAKE) --no-print-directory tile-final; \
	step layout-top $(MAKE) --no-print-directory top-final top-views & top=$$!; \
	runs $(TILE_CONFIGS) & tiles=$$!; \
	checks $(OWN_CHECK_JOBS) $(OWN_TILE_NETLIST_CHECKS) & tile_netlist=$$!; \
	wait $$top $$tiles $$tile_netlist; \
	runs $(TOP_CONFIGS) & tops=$$!; \
	checks $(OWN_CHECK_JOBS) $(OWN_TILE_TIMING_CHECKS) & tile_timing=$$!; \
	checks $(OWN_CHECK_JOBS) $(OWN_TOP_NETLIST_CHECKS) & top_netlist=$$!; \
	wait $$tops $$tile_timing $$top_netlist; \
	checks $(OWN_LAST_CHECK_JOBS) $(OWN_TOP_RUN_CHECKS); \
	echo "=== summary"; cat $(SIGNOFF_SUMMARY); ! grep -q '^FAIL' $(SIGNOFF_SUMMARY)

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
# Every part runs in a make of its own, CI_JOBS at a time, as soon as the
# parts it needs have passed. Each keeps its log in build/ci. A failed part
# fails CI, and the parts that do not need it still run.
CI_LOGS := build/ci
CI_JOBS ?= 3

CI_PARTS := ci-mutants ci-tile ci-top $(addprefix ci-,$(EARLY_RUNS)) ci-equivalence \
            ci-check-floorplan ci-check-grades $(addprefix ci-,$(BENCH_RUNS) $(COVERAGE_RUNS)) ci-lint

# A part runs the target of its name, but for the two layout parts
CI_GOALS = $(@:ci-%=%)
ci-tile: CI_GOALS = tile-place tile-views $(TILE_RESULTS)/3_place.def
ci-top:  CI_GOALS = top-place $(TOP_RESULTS)/3_place.def

# The top's synthesis reads the tile's timing view, and every part that reads
# a placed level waits until it has been written as DEF.
ci-top ci-equivalence ci-early-ns_tile ci-early-ns_tile_1g: ci-tile
ci-early-maragheh_ns ci-early-maragheh_ns_1g: ci-top
ci-check-floorplan: ci-tile ci-top

.PHONY: ci ci-parts $(CI_PARTS)
$(CI_PARTS):
	@mkdir -p $(CI_LOGS); start=$$(date +%s); \
	$(MAKE) --no-print-directory --no-keep-going -j1 $(CI_GOALS) > $(CI_LOGS)/$@.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	cat $(CI_LOGS)/$@.log; echo "=== $@: exit $$status after $$seconds s"; \
	if [ $$status -eq 0 ]; then verdict=pass; else verdict=FAIL; fi; \
	printf '%-9s%-26s%6s s\n' $$verdict $@ $$seconds >> $(CI_LOGS)/summary.txt; exit $$status

ci-parts: $(CI_PARTS)

ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS)
	@$(MAKE) --no-print-directory -k -j$(CI_JOBS) --output-sync=target ci-parts; status=$$?; \
	for part in $(CI_PARTS); do \
	    grep -q " $$part " $(CI_LOGS)/summary.txt 2>/dev/null || printf '%-9s%-26s\n' "not run" $$part >> $(CI_LOGS)/summary.txt; \
	done; \
	echo "=== summary"; cat $(CI_LOGS)/summary.txt; exit $$status
