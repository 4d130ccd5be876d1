# ---------------------------------------------------------------------------
# sta.mk: project timing checks on sign-off's final views
# ---------------------------------------------------------------------------
STA_ROOT         := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
STA_RUNS         ?= $(STA_ROOT)/build/sta
STA_TILE_SIGNOFF ?= $(STA_ROOT)/build/signoff/ns_tile
STA_TOP_SIGNOFF  ?= $(STA_ROOT)/build/signoff/maragheh_ns
STA_TIMER        ?= sta
STA_THREADS      ?= 1

STA_MODES          := func shift bist
STA_CORNERS        := SS FF
STA_SRAM_MARGIN    ?= 55
STA_CLOCK_PIN_SLEW ?= 60
STA_UNANNOTATED    ?= 5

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

STA_LEVEL_tile = STA_TOP=ns_tile STA_TOP_DIR=$(STA_TILE_SIGNOFF) STA_TILE_DIR=
STA_LEVEL_top  = STA_TOP=maragheh_ns STA_TOP_DIR=$(STA_TOP_SIGNOFF) STA_TILE_DIR=$(STA_TILE_SIGNOFF)

STA_SETTINGS_flat_timing    =
STA_SETTINGS_sram_pin_slack = STA_SRAM_MARGIN=$(STA_SRAM_MARGIN)
STA_SETTINGS_clock_slew_SS  = STA_CLOCK_PIN_SLEW=0
STA_SETTINGS_clock_slew_FF  = STA_CLOCK_PIN_SLEW=0
STA_SETTINGS_clock_slew_TT  = STA_CLOCK_PIN_SLEW=$(STA_CLOCK_PIN_SLEW)

# One session: level, script, mode, corner. A failed session leaves facts
# without an end line, which the summary counts as a miss.
define sta_run
$(STA_RUNS)/$(1)/$(2)/$(3)_$(4)/facts.tsv:
	@rm -rf $$(dir $$@) && mkdir -p $$(dir $$@)
	-cd $(STA_ROOT) && $(STA_LEVEL_$(1)) STA_MODE=$(3) STA_CORNER=$(4) STA_ROOT=$(STA_ROOT) STA_OUT=$$(dir $$@) \
	    $(STA_SETTINGS_$(2)) $(STA_SETTINGS_$(2)_$(4)) \
	    $(STA_SESSION_$(STA_TIMER)) scripts/$(2).tcl > $$(dir $$@)session.log 2>&1
STA_ALL_RUNS += $(STA_RUNS)/$(1)/$(2)/$(3)_$(4)/facts.tsv
endef

runs = $(foreach mode,$(3),$(foreach corner,$(4),$(STA_RUNS)/$(1)/$(2)/$(mode)_$(corner)/facts.tsv))

STA_TILE_TIMING := $(call runs,tile,flat_timing,$(STA_MODES),$(STA_CORNERS))
STA_TOP_TIMING  := $(call runs,top,flat_timing,$(STA_MODES),$(STA_CORNERS))
STA_SRAM_PINS   := $(call runs,tile,sram_pin_slack,func,SS)
STA_TILE_CLOCKS := $(call runs,tile,clock_slew,$(STA_MODES),SS TT FF)
STA_TOP_CLOCKS  := $(call runs,top,clock_slew,$(STA_MODES),SS TT FF)

$(foreach level,tile top,$(foreach mode,$(STA_MODES),$(foreach corner,$(STA_CORNERS),\
    $(eval $(call sta_run,$(level),flat_timing,$(mode),$(corner))))))
$(eval $(call sta_run,tile,sram_pin_slack,func,SS))
$(foreach level,tile top,$(foreach mode,$(STA_MODES),$(foreach corner,SS TT FF,\
    $(eval $(call sta_run,$(level),clock_slew,$(mode),$(corner))))))

.PHONY: $(STA_ALL_RUNS)

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
STA_SUMMARY = python3 $(STA_ROOT)/scripts/sta_summary.py --unannotated $(STA_UNANNOTATED)

.PHONY: sta-tile-timing sta-top-timing sta-sram-pins sta-tile-clocks sta-top-clocks sta-tile sta-top
sta-tile-timing: $(STA_TILE_TIMING)
	$(STA_SUMMARY) flat $(dir $^) --report $(STA_RUNS)/tile/flat_timing.rpt \
	    --title "ns_tile alone, $(STA_TILE_SIGNOFF), $(STA_TIMER)"

sta-top-timing: $(STA_TOP_TIMING)
	$(STA_SUMMARY) flat $(dir $^) --report $(STA_RUNS)/top/flat_timing.rpt \
	    --title "maragheh_ns flat, $(STA_TOP_SIGNOFF) with $(STA_TILE_SIGNOFF), $(STA_TIMER)"

sta-sram-pins: $(STA_SRAM_PINS)
	$(STA_SUMMARY) sram $(dir $^) --report $(STA_RUNS)/tile/sram_pin_slack.rpt \
	    --title "SRAM pin setup slack, ns_tile func SS, $(STA_TILE_SIGNOFF), $(STA_TIMER)"

sta-tile-clocks: $(STA_TILE_CLOCKS)
	$(STA_SUMMARY) clock $(dir $^) --report $(STA_RUNS)/tile/clock_slew.rpt \
	    --title "Clock slew, ns_tile, $(STA_TILE_SIGNOFF), $(STA_TIMER)"

sta-top-clocks: $(STA_TOP_CLOCKS)
	$(STA_SUMMARY) clock $(dir $^) --report $(STA_RUNS)/top/clock_slew.rpt \
	    --title "Clock slew, maragheh_ns flat, $(STA_TOP_SIGNOFF) with $(STA_TILE_SIGNOFF), $(STA_TIMER)"

sta-tile: sta-tile-timing sta-sram-pins sta-tile-clocks
sta-top: sta-top-timing sta-top-clocks
