# ---------------------------------------------------------------------------
# sta.mk: project timing checks on sign-off's final views
# ---------------------------------------------------------------------------
STA_ROOT         := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
STA_RUNS         ?= $(STA_ROOT)/build/sta
STA_TIMER        ?= sta
STA_THREADS      ?= 1

STA_MODES          := func shift bist
STA_CORNERS        := SS FF
STA_SRAM_MARGIN    ?= 55
# Every pin of both clock trees, at every corner and in every mode, is held to
# the clock slew limit (ps), at or under which both levels' trees are built
# (CLOCK_MAX_SLEW of each level).
STA_CLOCK_SLEW     ?= 55
STA_UNANNOTATED    ?= 5

# ---------------------------------------------------------------------------
# Speed grades
# ---------------------------------------------------------------------------
# Both grades sign off one layout per level, each from its own sign-off run.
# The 1 GHz grade reads the generated func and bist constraints; shift runs
# at 100 MHz in both grades and reads the shared file. The 900 MHz grade
# leaves the choice to sta_load.tcl, as before the grades.
STA_GRADES ?= 900m 1g

STA_TILE_SIGNOFF    ?= $(STA_ROOT)/build/signoff/ns_tile
STA_TOP_SIGNOFF     ?= $(STA_ROOT)/build/signoff/maragheh_ns
STA_TILE_SIGNOFF_1G ?= $(STA_ROOT)/build/signoff/ns_tile_1g
STA_TOP_SIGNOFF_1G  ?= $(STA_ROOT)/build/signoff/maragheh_ns_1g

STA_GRADE_900m = 900 MHz
STA_GRADE_1g   = 1 GHz
STA_TILE_DIR_900m = $(STA_TILE_SIGNOFF)
STA_TOP_DIR_900m  = $(STA_TOP_SIGNOFF)
STA_TILE_DIR_1g   = $(STA_TILE_SIGNOFF_1G)
STA_TOP_DIR_1g    = $(STA_TOP_SIGNOFF_1G)

STA_DESIGN_tile = ns_tile
STA_DESIGN_top  = maragheh_ns
STA_SDC_1g_func  = 1g_func
STA_SDC_1g_bist  = 1g_bist
STA_SDC_1g_shift = shift

# grade, level, mode
sta_sdc = $(if $(STA_SDC_$(1)_$(3)),STA_SDC=$(STA_ROOT)/constraints/$(STA_DESIGN_$(2))_$(STA_SDC_$(1)_$(3)).sdc)

# ---------------------------------------------------------------------------
# Timers
# ---------------------------------------------------------------------------
# Both read the same scripts. sta reproduces sign-off's slack to 1 ps, since the
# SDC helper takes the same branch there as in sign-off's own session. The
# router's timer is about twenty times faster (STA_TIMER=laypnr), but its copy
# of the helper picks another reference register and it times a reference-pin
# output delay against the early capture clock, so port paths come out up to
# 45 ps more pessimistic. Use it for a quick look at the flat top.
STA_SESSION_sta    = sta -no_splash -threads $(STA_THREADS) -exit
STA_SESSION_laypnr = $(or $(LAYPNR),laypnr) -no_splash -threads $(STA_THREADS) -exit

# grade, level
sta_level_tile = STA_TOP=ns_tile STA_TOP_DIR=$(STA_TILE_DIR_$(1)) STA_TILE_DIR=
sta_level_top  = STA_TOP=maragheh_ns STA_TOP_DIR=$(STA_TOP_DIR_$(1)) STA_TILE_DIR=$(STA_TILE_DIR_$(1))

STA_SETTINGS_flat_timing    =
STA_SETTINGS_sram_pin_slack = STA_SRAM_MARGIN=$(STA_SRAM_MARGIN)
STA_SETTINGS_clock_slew     = STA_CLOCK_SLEW=$(STA_CLOCK_SLEW)

# One session: grade, level, script, mode, corner. A failed session leaves
# facts without an end line, which the summary counts as a miss.
define sta_run
$(STA_RUNS)/$(1)/$(2)/$(3)/$(4)_$(5)/facts.tsv:
	@rm -rf $$(dir $$@) && mkdir -p $$(dir $$@)
	-cd $(STA_ROOT) && $(call sta_level_$(2),$(1)) STA_MODE=$(4) STA_CORNER=$(5) $(call sta_sdc,$(1),$(2),$(4)) \
	    STA_ROOT=$(STA_ROOT) STA_OUT=$$(dir $$@) $(STA_SETTINGS_$(3)) \
	    $(STA_SESSION_$(STA_TIMER)) scripts/$(3).tcl > $$(dir $$@)session.log 2>&1
STA_ALL_RUNS += $(STA_RUNS)/$(1)/$(2)/$(3)/$(4)_$(5)/facts.tsv
endef

# grade, level, script, modes, corners
sta_runs = $(foreach mode,$(4),$(foreach corner,$(5),$(STA_RUNS)/$(1)/$(2)/$(3)/$(mode)_$(corner)/facts.tsv))

$(foreach grade,$(STA_GRADES),$(foreach level,tile top,$(foreach mode,$(STA_MODES),\
    $(foreach corner,$(STA_CORNERS),$(eval $(call sta_run,$(grade),$(level),flat_timing,$(mode),$(corner)))) \
    $(foreach corner,SS TT FF,$(eval $(call sta_run,$(grade),$(level),clock_slew,$(mode),$(corner)))))) \
    $(eval $(call sta_run,$(grade),tile,sram_pin_slack,func,SS)))

.PHONY: $(STA_ALL_RUNS)

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# Each check takes every grade's sessions, and writes and judges each grade's
# summary on its own; it fails if any grade does.
comma := ,
STA_SUMMARY = python3 $(STA_ROOT)/scripts/sta_summary.py --unannotated $(STA_UNANNOTATED)

STA_TITLE_tile = $(STA_TILE_DIR_$(1))
STA_TITLE_top  = $(STA_TOP_DIR_$(1)) with $(STA_TILE_DIR_$(1))

# target, summary kind, level, script, modes, corners, title
define sta_check
$(1): $(foreach grade,$(STA_GRADES),$(call sta_runs,$(grade),$(3),$(4),$(5),$(6)))
	status=0; $(foreach grade,$(STA_GRADES),\
	$(STA_SUMMARY) $(2) $(dir $(call sta_runs,$(grade),$(3),$(4),$(5),$(6))) \
	    --report $(STA_RUNS)/$(grade)/$(3)/$(4).rpt \
	    --title "$(7), $(STA_GRADE_$(grade)), $(call STA_TITLE_$(3),$(grade)), $(STA_TIMER)" || status=1;) \
	exit $$$$status
endef

.PHONY: sta-tile-timing sta-top-timing sta-sram-pins sta-tile-clocks sta-top-clocks sta-tile sta-top
$(eval $(call sta_check,sta-tile-timing,flat,tile,flat_timing,$(STA_MODES),$(STA_CORNERS),ns_tile alone))
$(eval $(call sta_check,sta-top-timing,flat,top,flat_timing,$(STA_MODES),$(STA_CORNERS),maragheh_ns flat))
$(eval $(call sta_check,sta-sram-pins,sram,tile,sram_pin_slack,func,SS,SRAM pin setup slack$(comma) ns_tile func SS))
$(eval $(call sta_check,sta-tile-clocks,clock,tile,clock_slew,$(STA_MODES),SS TT FF,Clock slew$(comma) ns_tile))
$(eval $(call sta_check,sta-top-clocks,clock,top,clock_slew,$(STA_MODES),SS TT FF,Clock slew$(comma) maragheh_ns flat))

sta-tile: sta-tile-timing sta-sram-pins sta-tile-clocks
sta-top: sta-top-timing sta-top-clocks
