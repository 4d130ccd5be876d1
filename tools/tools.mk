# ---------------------------------------------------------------------------
# tools.mk: synthesis and layout commands of this team
# ---------------------------------------------------------------------------
TOOLS_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD   ?= $(TOOLS_ROOT)/build/flow
FLOW_HOME    ?= /opt/orfs/flow
ASAP7_LIBS   := $(FLOW_HOME)/platforms/asap7/lib/NLDM

GATESYN      ?= gatesyn
LAYPNR       ?= /usr/local/bin/laypnr
OPENROAD     ?= openroad
EQCHECK      ?= eqcheck

LANES          ?= 3
SYNTH_THREADS  ?= 8
SYNTH_EFFORT   ?= high
SYNTH_GATE_BITS ?= 32
SYNTH_VT       ?= L R
FLOW_CORES     ?= 8

SRAMS     := fakeram_256x64 fakeram7_256x32 fakeram7_256x34 fakeregfile_128x64 fakeregfile_64x64
SRAM_LIBS := $(foreach sram,$(SRAMS),$(ASAP7_LIBS)/$(sram).lib)
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(TOOLS_ROOT)/design.json'))['files']))")
RTL_PATHS := $(addprefix $(TOOLS_ROOT)/,$(RTL_FILES))

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# Both levels use the same script; the spine sees the tile as a black box. Each
# reads a copy of the RTL taken when it starts, which the equivalence reference
# reads again, so edits made meanwhile reach neither.
SYNTH_COMMON = SYNTH_LIB_DIR=$(ASAP7_LIBS) SYNTH_VT="$(SYNTH_VT)" SYNTH_THREADS=$(SYNTH_THREADS) \
               SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_GATE_BITS=$(SYNTH_GATE_BITS) SYNTH_MACRO_LIBS="$(SRAM_LIBS)"

# Stages are redone when the content of their inputs changes, not their dates:
# each stamp holds a hash of its inputs and is rewritten only when that changes.
define stamp
@mkdir -p $(dir $@); sum="$$(cat $(1) | sha256sum | cut -c1-64) $(2)"; \
if [ "$$(cat $@ 2>/dev/null)" != "$$sum" ]; then echo "$$sum" > $@; echo "inputs of $(notdir $@) changed"; fi
endef
.PHONY: FORCE
FORCE:

TILE_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(TOOLS_ROOT)/designs/ns_tile.json'))['files']))")

TILE_SYNTH := $(FLOW_BUILD)/ns_tile/synth
TILE_VIEWS := $(FLOW_BUILD)/ns_tile/results/asap7/ns_tile/base
TOP_SYNTH  := $(FLOW_BUILD)/maragheh_ns/synth

$(TILE_SYNTH)/inputs.sha: FORCE
	$(call stamp,$(addprefix $(TOOLS_ROOT)/,$(TILE_FILES)) $(TOOLS_ROOT)/constraints/ns_tile_1g_func.sdc $(TOOLS_ROOT)/tools/synth.tcl,LANES=$(LANES) VT=$(SYNTH_VT) EFFORT=$(SYNTH_EFFORT) GATE_BITS=$(SYNTH_GATE_BITS))
$(TOP_SYNTH)/inputs.sha: FORCE
	$(call stamp,$(RTL_PATHS) $(TOOLS_ROOT)/constraints/maragheh_ns_1g_func.sdc $(TOOLS_ROOT)/tools/synth.tcl $(wildcard $(TILE_VIEWS)/ns_tile_WC.lib),VT=$(SYNTH_VT) EFFORT=$(SYNTH_EFFORT) GATE_BITS=$(SYNTH_GATE_BITS))

$(TILE_SYNTH)/ns_tile.v: $(TILE_SYNTH)/inputs.sha
	rm -rf $(TILE_SYNTH)/rtl && mkdir -p $(TILE_SYNTH)
	cd $(TOOLS_ROOT) && cp --parents $(RTL_FILES) $(TILE_SYNTH)
	$(SYNTH_COMMON) SYNTH_FILES="$(addprefix $(TILE_SYNTH)/,$(RTL_FILES))" SYNTH_TOP=ns_tile SYNTH_OUT_DIR=$(TILE_SYNTH) SYNTH_PARAMS="LANES=$(LANES)" \
	SYNTH_BLACKBOXES="" SYNTH_RESETS=rst_n SYNTH_SDC=$(TOOLS_ROOT)/constraints/ns_tile_1g_func.sdc \
	$(GATESYN) $(TOOLS_ROOT)/tools/synth.tcl > $(TILE_SYNTH)/synth.log 2>&1

$(TOP_SYNTH)/maragheh_ns.v: $(TOP_SYNTH)/inputs.sha
	rm -rf $(TOP_SYNTH)/rtl && mkdir -p $(TOP_SYNTH)
	cd $(TOOLS_ROOT) && cp --parents $(RTL_FILES) $(TOP_SYNTH)
	$(SYNTH_COMMON) SYNTH_FILES="$(addprefix $(TOP_SYNTH)/,$(RTL_FILES))" SYNTH_TOP=maragheh_ns SYNTH_OUT_DIR=$(TOP_SYNTH) SYNTH_PARAMS="" \
	SYNTH_MACRO_LIBS="$(SRAM_LIBS) $(wildcard $(TILE_VIEWS)/ns_tile_WC.lib)" \
	SYNTH_BLACKBOXES=ns_tile SYNTH_RESETS="rst_n presetn" SYNTH_SDC=$(TOOLS_ROOT)/constraints/maragheh_ns_1g_func.sdc \
	$(GATESYN) $(TOOLS_ROOT)/tools/synth.tcl > $(TOP_SYNTH)/synth.log 2>&1

.PHONY: synth-tile synth-top
synth-tile: $(TILE_SYNTH)/ns_tile.v
synth-top: $(TOP_SYNTH)/maragheh_ns.v

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
# The stock flow runs on the router, which takes OpenROAD's commands. The netlist and
# SDC are copied into the results by hand and marked old, so the flow does not run
# its own synthesis step; a new netlist removes the first database instead, and make
# restarts from there. Otherwise each call restarts at the first stage that changed.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
            OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_CORES) PNR_TOOL=laypnr

TILE_RESULTS := $(FLOW_BUILD)/ns_tile/results/asap7/ns_tile/base
TOP_RESULTS  := $(FLOW_BUILD)/maragheh_ns/results/asap7/maragheh_ns/base

# ORFS does not follow its settings or hooks, so a change to either restarts
# the level from its first stage.
TILE_SETTINGS := $(wildcard $(TOOLS_ROOT)/flow/scan_*.tcl $(TOOLS_ROOT)/flow/check_*.tcl $(TOOLS_ROOT)/flow/ns_tile/*)
TOP_SETTINGS  := $(filter-out %/cts_prepare.tcl %/cts_finish.tcl,$(wildcard $(TOOLS_ROOT)/flow/scan_*.tcl $(TOOLS_ROOT)/flow/check_*.tcl $(TOOLS_ROOT)/flow/maragheh_ns/*))

$(TILE_RESULTS)/settings.sha: FORCE
	$(call stamp,$(TOOLS_ROOT)/constraints/ns_tile_1g_func.sdc $(TILE_SETTINGS),)
$(TOP_RESULTS)/settings.sha: FORCE
	$(call stamp,$(TOOLS_ROOT)/constraints/maragheh_ns_1g_func.sdc $(TOP_SETTINGS),)

$(TILE_RESULTS)/1_2_yosys.v: $(TILE_SYNTH)/ns_tile.v $(TILE_RESULTS)/settings.sha
	mkdir -p $(TILE_RESULTS)
	cp $(TOOLS_ROOT)/constraints/ns_tile_1g_func.sdc $(TILE_RESULTS)/1_2_yosys.sdc
	cp $(TILE_SYNTH)/ns_tile.v $@
	rm -f $(TILE_RESULTS)/1_synth.odb

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_SYNTH)/maragheh_ns.v $(TOP_RESULTS)/settings.sha
	mkdir -p $(TOP_RESULTS)
	cp $(TOOLS_ROOT)/constraints/maragheh_ns_1g_func.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	cp $(TOP_SYNTH)/maragheh_ns.v $@
	rm -f $(TOP_RESULTS)/1_synth.odb

TILE_FLOW = $(FLOW_MAKE) DESIGN_CONFIG=$(TOOLS_ROOT)/flow/ns_tile/config.mk \
            -o $(TILE_RESULTS)/1_2_yosys.v -o $(TILE_RESULTS)/1_2_yosys.sdc CTS_ARGS="$(TILE_CTS_ARGS)" \
            POST_DETAIL_ROUTE_TCL=$(TOOLS_ROOT)/tools/route_repair.tcl
TOP_FLOW  = $(FLOW_MAKE) DESIGN_CONFIG=$(TOOLS_ROOT)/flow/maragheh_ns/config.mk \
            -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc \
            POST_DETAIL_ROUTE_TCL=$(TOOLS_ROOT)/tools/route_repair.tcl

.PHONY: tile-floorplan tile-place top-floorplan top-place
tile-floorplan: $(TILE_RESULTS)/1_2_yosys.v
	$(TILE_FLOW) floorplan
tile-place: $(TILE_RESULTS)/1_2_yosys.v
	$(TILE_FLOW) place

# Stages after placement. A stage whose hooks changed in content since its
# database was built is built again, and ORFS then rebuilds every stage after it.
TILE_CTS_HOOKS   := $(TOOLS_ROOT)/flow/cts_prepare.tcl $(TOOLS_ROOT)/flow/cts_finish.tcl
TILE_GRT_HOOKS   := $(wildcard $(TOOLS_ROOT)/flow/grt_*.tcl)
# Both levels are repaired on their extracted wires after detailed routing
# (route_repair.tcl): at the tile, scan_en branches left by the earlier repairs
# read up to 426 ps of slew at SS against the SDC's 320 ps once extracted.
TILE_ROUTE_HOOKS := $(wildcard $(TOOLS_ROOT)/flow/route_*.tcl) $(TOOLS_ROOT)/tools/route_repair.tcl

# The tree aims at the slew limit set by the hooks, with its skew bounded so
# that the registers at the ports stay near the mean arrival (ps). Its buffers
# are LVT: left to itself, the tree builder takes the flops' Vt, the first of
# ASAP7_USE_VT, and its insertion delay was a quarter longer.
TILE_CLOCK_BUFFERS := $(foreach size,2 3 4f 6f 8 10 12f 16f 24,BUFx$(size)_ASAP7_75t_L)
TILE_CTS_ARGS ?= -sink_clustering_enable -repair_clock_nets -max_skew 30 -buf_list {$(TILE_CLOCK_BUFFERS)}

define restart_stage
	sum="$$(cat /dev/null $(3) | sha256sum | cut -c1-64) $(4)"; \
	if [ -f $(1)/$(2).odb ] && [ "$$(cat $(1)/$(2).sha 2>/dev/null)" != "$$sum" ]; then \
	    echo "hooks of $(2) changed: it is built again"; rm -f $(1)/$(2).odb; \
	fi; \
	mkdir -p $(1); echo "$$sum" > $(1)/$(2).sha
endef

.PHONY: tile-cts tile-grt tile-route tile-final
tile-cts: $(TILE_RESULTS)/1_2_yosys.v
	$(call restart_stage,$(TILE_RESULTS),4_1_cts,$(TILE_CTS_HOOKS),$(TILE_CTS_ARGS))
	$(TILE_FLOW) cts
tile-grt: tile-cts
	$(call restart_stage,$(TILE_RESULTS),5_1_grt,$(TILE_GRT_HOOKS))
	$(TILE_FLOW) grt
tile-route: tile-grt
	$(call restart_stage,$(TILE_RESULTS),5_2_route,$(TILE_ROUTE_HOOKS))
	$(TILE_FLOW) route
tile-final: tile-route
	$(TILE_FLOW) finish
	$(MAKE) --no-print-directory tile-views TILE_VIEW_STAGE=6_final

top-floorplan: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_FLOW) floorplan
top-place: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_FLOW) place

TOP_CTS_HOOKS   = $(TOOLS_ROOT)/flow/maragheh_ns/cts_prepare.tcl $(TOOLS_ROOT)/flow/maragheh_ns/cts_finish.tcl $(TOOLS_ROOT)/flow/cts_finish.tcl \
                  $(wildcard $(TILE_VIEWS)/ns_tile_WC.clock)
TOP_CTS_ARGS    ?= -sink_clustering_enable -repair_clock_nets -max_skew 30 -buf_list {$(TILE_CLOCK_BUFFERS)}

# The top's routed layout is repaired on its extracted wires as a stage of
# its own, after detailed routing (route_repair.tcl).
TOP_ROUTE_HOOKS := $(TOOLS_ROOT)/tools/route_repair.tcl

.PHONY: top-cts top-grt top-route top-final
top-cts: $(TOP_RESULTS)/1_2_yosys.v
	$(call restart_stage,$(TOP_RESULTS),4_1_cts,$(TOP_CTS_HOOKS),$(TOP_CTS_ARGS))
	$(TOP_FLOW) CTS_ARGS="$(TOP_CTS_ARGS)" cts
top-grt: top-cts
	$(call restart_stage,$(TOP_RESULTS),5_1_grt,$(TILE_GRT_HOOKS))
	$(TOP_FLOW) CTS_ARGS="$(TOP_CTS_ARGS)" grt
top-route: top-grt
	$(call restart_stage,$(TOP_RESULTS),5_2_route,$(TOP_ROUTE_HOOKS))
	$(TOP_FLOW) CTS_ARGS="$(TOP_CTS_ARGS)" route
top-final: top-route
	$(TOP_FLOW) CTS_ARGS="$(TOP_CTS_ARGS)" finish

# Tile views for the top: abstract and one timing view per corner, each written
# in a session that holds that corner alone. They come from the routed tile
# once it is newer than the placement, else from the placement.
TILE_VIEW_STAGE ?=
TILE_CORNERS    ?= WC TC BC

.PHONY: tile-views
tile-views:
	stage=$(TILE_VIEW_STAGE); \
	if [ -z "$$stage" ]; then \
	    stage=3_place; \
	    if [ $(TILE_RESULTS)/6_final.odb -nt $(TILE_RESULTS)/3_place.odb ]; then stage=6_final; fi; \
	fi; \
	lef=1; \
	for corner in $(TILE_CORNERS); do \
	    $(TILE_FLOW) RUN_SCRIPT=$(TOOLS_ROOT)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	        VIEW_CORNER=$$corner VIEW_STAGE=$$stage VIEW_SDC=$(TOOLS_ROOT)/constraints/ns_tile_1g_func.sdc VIEW_LEF=$$lef run || exit 1; \
	    lef=0; \
	done

# ---------------------------------------------------------------------------
# Top views
# ---------------------------------------------------------------------------
# The top's own views for the hand-off, written the same way from its final
# layout.
TOP_CORNERS      ?= WC TC BC
TOP_VIEW_VARIANT ?= base

.PHONY: top-views
top-views:
	lef=1; \
	for corner in $(TOP_CORNERS); do \
	    $(TOP_FLOW) FLOW_VARIANT=$(TOP_VIEW_VARIANT) RUN_SCRIPT=$(TOOLS_ROOT)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	        VIEW_CORNER=$$corner VIEW_STAGE=6_final VIEW_SDC=$(TOOLS_ROOT)/constraints/maragheh_ns_1g_func.sdc VIEW_LEF=$$lef run || exit 1; \
	    lef=0; \
	done

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------
# The placed tile, with its scan flops and chains, is proved against the RTL
# that synthesis read, with scan_en held low and scan_out taken off both sides.
# eqcheck refuses paths through a symbolic link and inputs in the folder it
# runs in, so it runs in the real build folder with its inputs one below.
EQ_BUDGET_S  ?= 1800
EQ_THREADS   ?= 8
EQ_LIBS      := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 \
                AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120 SEQ_$(vt)_SS_nldm_220123,asap7sc7p5t_$(group).lib))
TILE_EQ_ROOT  = $(realpath $(FLOW_BUILD)/ns_tile)
TILE_EQ      := $(FLOW_BUILD)/ns_tile/eqcheck
TILE_RTL     := $(addprefix $(TILE_SYNTH)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(TOOLS_ROOT)/designs/ns_tile.json'))['files']))"))

.PHONY: equivalence-tile
equivalence-tile: tile-place
	rm -rf $(TILE_EQ) && mkdir -p $(TILE_EQ)/lib
	for lib in $(EQ_LIBS); do \
	    if [ -f $(ASAP7_LIBS)/$$lib ]; then cp $(ASAP7_LIBS)/$$lib $(TILE_EQ)/lib/; else gzip -dc $(ASAP7_LIBS)/$$lib.gz > $(TILE_EQ)/lib/$$lib; fi; \
	done
	cp $(SRAM_LIBS) $(TILE_EQ)/lib/
	EQ_MACRO_LIBS="$(SRAM_LIBS)" EQ_TOP=ns_tile EQ_PARAMS="LANES=$(LANES)" EQ_FILES="$(TILE_RTL)" \
	EQ_REMOVE_PORTS=scan_out EQ_DIR=$(TILE_EQ) $(GATESYN) $(TOOLS_ROOT)/tools/eqcheck_ref.tcl > $(TILE_EQ)/ref.log 2>&1
	echo "read_db $(TILE_RESULTS)/3_place.odb; write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $(TILE_EQ)/placed.v" > $(TILE_EQ)/netlist.tcl
	$(LAYPNR) -exit $(TILE_EQ)/netlist.tcl > $(TILE_EQ)/netlist.log 2>&1
	sed -e '/^module /,/);/{/^ *scan_out,$$/d}' -e 's/^ output \(\[[0-9:]*\]\) scan_out;/ wire \1 scan_out;/' \
	    $(TILE_EQ)/placed.v > $(TILE_EQ)/ns_tile.v
	golden_x=free; \
	if grep -Eq '^(x|undriven|full_case|parallel_case)\b' $(TILE_EQ)/findings.txt; then golden_x=dont_care; fi; \
	libs=$$(cd $(TILE_EQ_ROOT) && ls eqcheck/lib/*.lib | sed "s/.*/'&'/" | paste -sd, - | sed 's/,/, /g'); \
	sed -e 's/@TOP@/ns_tile/g' -e "s|@LIBS@|$$libs|" -e "s/@GOLDEN_X@/$$golden_x/" -e "s/@CLOCKS@/'clk'/" \
	    -e 's/@CONTROL_RULE@/on/' -e 's/@BUDGET@/$(EQ_BUDGET_S)/' -e 's/@THREADS@/$(EQ_THREADS)/' \
	    $(TOOLS_ROOT)/tools/eqcheck_job.yaml > $(TILE_EQ)/job.yaml
	cd $(TILE_EQ_ROOT) && $(EQCHECK) --config eqcheck/job.yaml > eqcheck/run.log 2>&1; \
	status=$$?; tail -3 eqcheck/run.log; exit $$status

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------
# The router's databases are read by OpenROAD only as DEF.
%.def: %.odb
	echo "read_db $<; write_def $@" > $@.tcl
	$(LAYPNR) -exit $@.tcl > $@.log 2>&1

# The picture is drawn at a width where cells still show, then scaled down.
SRAM_LEFS   := $(foreach sram,$(SRAMS),$(FLOW_HOME)/platforms/asap7/lef/$(sram).lef)
IMAGE_STAGE ?= 3_place
IMAGE_TAG   ?= place
IMAGE_WIDTH ?= 800
IMAGE_DRAW  ?= 2400

.PHONY: tile-image top-image
tile-image: $(TILE_RESULTS)/$(IMAGE_STAGE).def
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) IMAGE_LEFS="$(SRAM_LEFS)" IMAGE_DEF=$< \
	IMAGE_PNG=$(TILE_RESULTS)/image.png IMAGE_WIDTH=$(IMAGE_DRAW) \
	$(OPENROAD) -exit $(TOOLS_ROOT)/flow/image.tcl > $(TILE_RESULTS)/image.log 2>&1
	magick $(TILE_RESULTS)/image.png -resize $(IMAGE_WIDTH)x -colors 16 -strip $(TOOLS_ROOT)/doc/images/ns_tile_$(IMAGE_TAG).png
top-image: $(TOP_RESULTS)/$(IMAGE_STAGE).def
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) IMAGE_LEFS="$(TILE_VIEWS)/ns_tile.lef" IMAGE_DEF=$< \
	IMAGE_PNG=$(TOP_RESULTS)/image.png IMAGE_WIDTH=$(IMAGE_DRAW) \
	$(OPENROAD) -exit $(TOOLS_ROOT)/flow/image.tcl > $(TOP_RESULTS)/image.log 2>&1
	magick $(TOP_RESULTS)/image.png -resize $(IMAGE_WIDTH)x -colors 16 -strip $(TOOLS_ROOT)/doc/images/maragheh_ns_$(IMAGE_TAG).png

# ---------------------------------------------------------------------------
# Checks of the project that run the simulator and the timer
# ---------------------------------------------------------------------------
include $(TOOLS_ROOT)/tools/sim.mk
include $(TOOLS_ROOT)/tools/sta.mk
include $(TOOLS_ROOT)/tools/prove_mutants.mk
