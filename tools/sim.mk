# ---------------------------------------------------------------------------
# sim.mk: gate-level scan shift and reset simulations
# ---------------------------------------------------------------------------
POPPY              ?= poppy
GATES_BUILD        ?= $(TOOLS_ROOT)/build/gates
GATES_SEED         ?= 1
GATES_THREADS      ?= 2
GATES_TILE_NETLIST ?= $(TILE_RESULTS)/6_final.v
GATES_TOP_NETLIST  ?= $(TOP_RESULTS)/6_final.v
GATES_TILE_CHAINS  ?= $(GATES_BUILD)/ns_tile/scan_chains.txt
GATES_TOP_CHAINS   ?= $(GATES_BUILD)/maragheh_ns/scan_chains.txt

GATES_TILE  := $(GATES_BUILD)/ns_tile
GATES_TOP   := $(GATES_BUILD)/maragheh_ns
GATES_SRAMS := $(foreach sram,$(SRAMS),$(TOOLS_ROOT)/rtl/macros/$(sram).sv)
GATES_TB    := $(TOOLS_ROOT)/tb/gates

# ---------------------------------------------------------------------------
# Netlists from the router's databases
# ---------------------------------------------------------------------------
# Only the final stage has a netlist of its own. An earlier stage is written
# out here when named, for example GATES_TOP_NETLIST=build/gates/netlists/maragheh_ns_3_place.v.
$(GATES_BUILD)/netlists/maragheh_ns_%.v: $(TOP_RESULTS)/%.odb
	mkdir -p $(dir $@)
	echo "read_db $<; write_verilog $@" > $@.tcl
	$(LAYPNR) -exit $@.tcl > $@.log 2>&1

$(GATES_BUILD)/netlists/ns_tile_%.v: $(TILE_RESULTS)/%.odb
	mkdir -p $(dir $@)
	echo "read_db $<; write_verilog $@" > $@.tcl
	$(LAYPNR) -exit $@.tcl > $@.log 2>&1

# ---------------------------------------------------------------------------
# Cell models and scan chain files
# ---------------------------------------------------------------------------
# Both are written again at every call, because the netlist variables may
# point at another stage than the last call did.
.PHONY: gates-models-tile gates-models-top gates-chains-tile gates-chains-top
gates-models-tile: $(abspath $(GATES_TILE_NETLIST))
	python3 $(TOOLS_ROOT)/scripts/cell_models.py --out $(GATES_TILE)/cells.v --netlist $(GATES_TILE_NETLIST) \
	    $(addprefix --extern ,$(SRAMS))

gates-models-top: $(abspath $(GATES_TILE_NETLIST) $(GATES_TOP_NETLIST))
	python3 $(TOOLS_ROOT)/scripts/cell_models.py --out $(GATES_TOP)/cells.v --netlist $(GATES_TOP_NETLIST) \
	    --netlist $(GATES_TILE_NETLIST) $(addprefix --extern ,$(SRAMS) ns_tile)

gates-chains-tile: $(abspath $(GATES_TILE_NETLIST))
	python3 $(TOOLS_ROOT)/scripts/scan_chains.py $(GATES_TILE_NETLIST) --out $(GATES_TILE)/scan_chains.txt

gates-chains-top: gates-chains-tile $(abspath $(GATES_TOP_NETLIST))
	python3 $(TOOLS_ROOT)/scripts/scan_chains.py $(GATES_TOP_NETLIST) --block ns_tile=$(GATES_TILE)/scan_chains.txt \
	    --out $(GATES_TOP)/scan_chains.txt

# A chain file given on the command line, for example one kept from an
# earlier netlist, is simulated as it is, and none is traced.
gates_tracing = $(if $(filter $(abspath $(GATES_BUILD)/$(1)/scan_chains.txt),$(abspath $(2))),gates-chains-$(3))

# ---------------------------------------------------------------------------
# Simulations
# ---------------------------------------------------------------------------
# gates_sim: folder, run name, top module, sources, plusargs
define gates_sim
	printf '%s\n' $(4) > $(1)/$(2).f
	cd $(1) && $(POPPY) sim -f $(2).f --top $(3) --seed $(GATES_SEED) -nospecify \
	    --threads $(GATES_THREADS) --build-threads $(GATES_THREADS) $(5) 2>&1 | tee $(2).log; \
	exit $${PIPESTATUS[0]}
endef

GATES_TILE_SOURCES = $(GATES_TILE)/cells.v $(GATES_SRAMS) $(abspath $(GATES_TILE_NETLIST))
GATES_TOP_SOURCES  = $(GATES_TOP)/cells.v $(GATES_SRAMS) $(abspath $(GATES_TILE_NETLIST) $(GATES_TOP_NETLIST))
GATES_SCAN_TILE    = $(GATES_TILE_SOURCES) $(GATES_TB)/scan_shift_check.sv $(GATES_TB)/ns_tile_scan_tb.sv
GATES_SCAN_TOP     = $(GATES_TOP_SOURCES) $(GATES_TB)/scan_shift_check.sv $(GATES_TB)/maragheh_ns_scan_tb.sv
GATES_RESET_TILE   = $(GATES_TILE_SOURCES) $(GATES_TB)/ns_tile_reset_tb.sv
GATES_RESET_TOP    = $(GATES_TOP_SOURCES) $(GATES_TB)/maragheh_ns_reset_tb.sv

.PHONY: gates-scan-tile gates-scan-top gates-reset-tile gates-reset-top gates
gates-scan-tile: gates-models-tile $(call gates_tracing,ns_tile,$(GATES_TILE_CHAINS),tile)
	$(call gates_sim,$(GATES_TILE),scan,ns_tile_scan_tb,$(GATES_SCAN_TILE),+chains=$(abspath $(GATES_TILE_CHAINS)))

gates-scan-top: gates-models-top $(call gates_tracing,maragheh_ns,$(GATES_TOP_CHAINS),top)
	$(call gates_sim,$(GATES_TOP),scan,maragheh_ns_scan_tb,$(GATES_SCAN_TOP),+chains=$(abspath $(GATES_TOP_CHAINS)))

gates-reset-tile: gates-models-tile
	$(call gates_sim,$(GATES_TILE),reset,ns_tile_reset_tb,$(GATES_RESET_TILE),)

gates-reset-top: gates-models-top
	$(call gates_sim,$(GATES_TOP),reset,maragheh_ns_reset_tb,$(GATES_RESET_TOP),)

gates: gates-scan-tile gates-scan-top gates-reset-tile gates-reset-top gates-bist

# ---------------------------------------------------------------------------
# BIST and workload on the final netlists
# ---------------------------------------------------------------------------
# The top's bench runs on the top's final netlist with the tiles' final
# netlist: the BIST of all 40 SRAMs, one BIST run for each SRAM made faulty
# (its pass bit from the BIST map), and the workload, each workload run
# beside the RTL's with the same seed. The first two runs fill the two build
# caches one at a time; the rest share them, GATES_BIST_JOBS at a time. Every run leaves its
# log and exit code; scripts/gates_bist.py judges them all.
GATES_BIST       := $(GATES_BUILD)/bist
GATES_BIST_JOBS  ?= 3
GATES_BIST_SEEDS ?= 1 2 3
GATES_BENCH       = $(addprefix $(TOOLS_ROOT)/tb/,ns_tb_pkg.sv ns_tb_memory.sv ns_tb_checker.sv maragheh_ns_tb.sv)
GATES_RTL_MODELS  = -v $(KIT_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v -v $(KIT_MODELS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

# The bench's clock period, as the sign-off command gives it
GATES_PERIOD := $(shell python3 -c "import json; print(json.load(open('$(TOOLS_ROOT)/design.json'))['clocks'][0]['period_ns'])")

# gates_bist_runs: runs at a time; reads lines of "name seed list cache
# arguments..." and runs each with the bench's seed and clock period
gates_bist_runs = xargs -P $(1) -L 1 sh -c 'name=$$0 seed=$$1 list=$$2 cache=$$3; shift 3; \
    cd $(GATES_BIST)/runs && $(POPPY) sim -f $$list --top maragheh_ns_tb --seed $$seed -nospecify \
    --threads $(GATES_THREADS) --build-threads $(GATES_THREADS) --cache $$cache "$$@" +seed=$$seed \
    +period_ns=$(GATES_PERIOD) > $$name.log 2>&1; echo $$? > $$name.rc'

.PHONY: gates-bist
gates-bist: gates-models-top
	rm -rf $(GATES_BIST)/runs; mkdir -p $(GATES_BIST)/runs
	python3 $(TOOLS_ROOT)/scripts/bist_map.py --top-netlist $(GATES_TOP_NETLIST) --tile-netlist $(GATES_TILE_NETLIST) \
	    --out $(GATES_BIST)/bist_map.txt
	printf '%s\n' $(GATES_TOP_SOURCES) $(GATES_BENCH) > $(GATES_BIST)/gates.f
	printf '%s\n' $(RTL_PATHS) $(GATES_SRAMS) $(GATES_BENCH) > $(GATES_BIST)/rtl.f
	awk '$$1 ~ /^[0-9]+$$/ { split($$7, name, "/"); sub(/\.u_macro$$/, "", name[2]); \
	        print "gates.fault" $$1 ".1 1 ../gates.f ../cache +test=bist_fault +sram_fault=" name[1] "." name[2] " +fault_instance=" $$1 }' \
	    $(GATES_BIST)/bist_map.txt > $(GATES_BIST)/runs.txt
	for seed in $(GATES_BIST_SEEDS); do \
	    echo "gates.bist.$$seed $$seed ../gates.f ../cache +test=bist"; \
	    echo "rtl.workload.$$seed $$seed ../rtl.f ../cache-rtl $(GATES_RTL_MODELS) +test=workload"; \
	    echo "gates.workload.$$seed $$seed ../gates.f ../cache +test=workload"; \
	done > $(GATES_BIST)/runs.txt.seeds
	cat $(GATES_BIST)/runs.txt >> $(GATES_BIST)/runs.txt.seeds; mv $(GATES_BIST)/runs.txt.seeds $(GATES_BIST)/runs.txt
	head -n 2 $(GATES_BIST)/runs.txt | $(call gates_bist_runs,1)
	tail -n +3 $(GATES_BIST)/runs.txt | $(call gates_bist_runs,$(GATES_BIST_JOBS))
	python3 $(TOOLS_ROOT)/scripts/gates_bist.py --map $(GATES_BIST)/bist_map.txt --runs $(GATES_BIST)/runs \
	    --seeds $(GATES_BIST_SEEDS) --out $(GATES_BIST)/summary.txt
