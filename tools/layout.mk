# Layout stages (laypnr, which runs OpenROAD's commands and Tcl), included by the top Makefile

PNR ?= laypnr
PNR_THREADS ?= $(LAYOUT_THREADS)
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null)

LAYOUT_COMMON = flow/setup.tcl flow/lib.tcl $(LAYOUT_SDC)

.PHONY: layout-always

# The settings that a stage reads, found by the prefixes of their names.
layout_settings = printf 'source flow/settings.tcl\nforeach prefix {design kit route $(1)} {foreach name [lsort [info vars $${prefix}_*]] {puts "$$name [set $$name]"}}\n' | tclsh

# Stamps hold the hashes of a stage's files and settings, and are rewritten
# only when these change, so that make redoes a stage on content, not dates.
define layout_stamp
	@mkdir -p $(@D)
	@{ echo "$(PNR_VERSION) threads $(PNR_THREADS)"; sha256sum $(1); $(call layout_settings,$(2)); } > $@.new.$$$$; \
		if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

define layout_run
	@mkdir -p $(LAYOUT_DIR)/logs
	rm -f $@ $(@:.odb=.def)
	LAYOUT_STAGE=$(1) $(PNR) -threads $(PNR_THREADS) -no_splash -exit $(2) > $(LAYOUT_DIR)/logs/$(1).log 2>&1 \
		|| { tail -n 30 $(LAYOUT_DIR)/logs/$(1).log; rm -f $@; exit 1; }
	@grep -E '^stage $(1): done' $(LAYOUT_DIR)/logs/$(1).log
endef

# A release may read settings of its own after flow/settings.tcl, copy the
# pins of another layout's DEF, and put stages of its own into the flow
# (below).
LAYOUT_SETTINGS ?=
FLOORPLAN_PINS ?=
ROUTE_FROM ?= 4_cts
RELEASE_STAGES ?=

export LAYOUT_DIR LAYOUT_NETLIST LAYOUT_SDC FLOW_HOME LAYOUT_SETTINGS FLOORPLAN_PINS ROUTE_FROM

$(LAYOUT_DIR)/2_floorplan.stamp: layout-always $(LAYOUT_NETLIST) $(LAYOUT_SDC)
	$(call layout_stamp,$(LAYOUT_NETLIST) $(LAYOUT_COMMON) flow/floorplan.tcl flow/power_grid.tcl flow/scan.tcl $(FLOORPLAN_PINS),floorplan grid tap scan)

$(LAYOUT_DIR)/2_floorplan.odb: $(LAYOUT_DIR)/2_floorplan.stamp
	$(call layout_run,2_floorplan,flow/floorplan.tcl)

$(LAYOUT_DIR)/3_1_global.stamp: layout-always $(LAYOUT_DIR)/2_floorplan.odb
	$(call layout_stamp,$(LAYOUT_DIR)/2_floorplan.odb $(LAYOUT_COMMON) flow/place.tcl,place)

$(LAYOUT_DIR)/3_1_global.odb: $(LAYOUT_DIR)/3_1_global.stamp
	$(call layout_run,3_1_global,flow/place.tcl)

$(LAYOUT_DIR)/3_2_scan.stamp: layout-always $(LAYOUT_DIR)/3_1_global.odb
	$(call layout_stamp,$(LAYOUT_DIR)/3_1_global.odb $(LAYOUT_COMMON) flow/scan.tcl,scan)

$(LAYOUT_DIR)/3_2_scan.odb: $(LAYOUT_DIR)/3_2_scan.stamp
	$(call layout_run,3_2_scan,flow/scan.tcl)

$(LAYOUT_DIR)/3_3_place.stamp: layout-always $(LAYOUT_DIR)/3_2_scan.odb
	$(call layout_stamp,$(LAYOUT_DIR)/3_2_scan.odb $(LAYOUT_COMMON) flow/place.tcl flow/spares.tcl,place floorplan)

$(LAYOUT_DIR)/3_3_place.odb: $(LAYOUT_DIR)/3_3_place.stamp
	$(call layout_run,3_3_place,flow/place.tcl)

$(LAYOUT_DIR)/%.def: $(LAYOUT_DIR)/%.odb
	@test -f $@

# clock tree, routing and the final views
$(LAYOUT_DIR)/4_cts.stamp: layout-always $(LAYOUT_DIR)/3_3_place.odb
	$(call layout_stamp,$(LAYOUT_DIR)/3_3_place.odb $(LAYOUT_COMMON) flow/clock.tcl,cts)

$(LAYOUT_DIR)/4_cts.odb: $(LAYOUT_DIR)/4_cts.stamp
	$(call layout_run,4_cts,flow/clock.tcl)

# A release's stages, each a script $(RELEASE_STAGES)/NAME.tcl: 4_1_NAME
# after the tree, which ROUTE_FROM then names, and 5_5_NAME on the repaired
# routed database, which FINISH_FROM then names.
$(LAYOUT_DIR)/4_1_%.stamp: layout-always $(LAYOUT_DIR)/4_cts.odb
	$(call layout_stamp,$(LAYOUT_DIR)/4_cts.odb $(LAYOUT_COMMON) $(RELEASE_STAGES)/$*.tcl,$*)

$(LAYOUT_DIR)/4_1_%.odb: $(LAYOUT_DIR)/4_1_%.stamp
	$(call layout_run,4_1_$*,$(RELEASE_STAGES)/$*.tcl)

$(LAYOUT_DIR)/5_5_%.stamp: layout-always $(LAYOUT_DIR)/5_3_eco.odb
	$(call layout_stamp,$(LAYOUT_DIR)/5_3_eco.odb $(LAYOUT_COMMON) $(RELEASE_STAGES)/$*.tcl,$*)

$(LAYOUT_DIR)/5_5_%.odb: $(LAYOUT_DIR)/5_5_%.stamp
	$(call layout_run,5_5_$*,$(RELEASE_STAGES)/$*.tcl)

.PRECIOUS: $(LAYOUT_DIR)/4_1_%.stamp $(LAYOUT_DIR)/4_1_%.odb $(LAYOUT_DIR)/5_5_%.stamp $(LAYOUT_DIR)/5_5_%.odb

$(LAYOUT_DIR)/5_1_groute.stamp: layout-always $(LAYOUT_DIR)/$(ROUTE_FROM).odb
	$(call layout_stamp,$(LAYOUT_DIR)/$(ROUTE_FROM).odb $(LAYOUT_COMMON) flow/route.tcl,groute)

$(LAYOUT_DIR)/5_1_groute.odb: $(LAYOUT_DIR)/5_1_groute.stamp
	$(call layout_run,5_1_groute,flow/route.tcl)

$(LAYOUT_DIR)/5_2_route.stamp: layout-always $(LAYOUT_DIR)/5_1_groute.odb
	$(call layout_stamp,$(LAYOUT_DIR)/5_1_groute.odb $(LAYOUT_COMMON) flow/route.tcl,droute)

$(LAYOUT_DIR)/5_2_route.odb: $(LAYOUT_DIR)/5_2_route.stamp
	$(call layout_run,5_2_route,flow/route.tcl)

$(LAYOUT_DIR)/5_3_eco.stamp: layout-always $(LAYOUT_DIR)/5_2_route.odb
	$(call layout_stamp,$(LAYOUT_DIR)/5_2_route.odb $(LAYOUT_COMMON) flow/eco.tcl,eco)

$(LAYOUT_DIR)/5_3_eco.odb: $(LAYOUT_DIR)/5_3_eco.stamp
	$(call layout_run,5_3_eco,flow/eco.tcl)

# ECO stages on a finished database, each a script eco/NAME.tcl whose stage
# is 5_4_NAME. ECO_START is the database and ECO_EDITS the edit list.
ECO_START ?=
ECO_EDITS ?=
export ECO_START ECO_EDITS

$(LAYOUT_DIR)/5_4_%.stamp: layout-always $(ECO_START) $(ECO_EDITS)
	$(call layout_stamp,$(ECO_START) $(ECO_EDITS) $(LAYOUT_COMMON) eco/$*.tcl eco/settings.tcl,eco)

$(LAYOUT_DIR)/5_4_%.odb: $(LAYOUT_DIR)/5_4_%.stamp
	$(call layout_run,5_4_$*,eco/$*.tcl)

# Pattern rules' stamps and databases would otherwise be removed as
# intermediate files, which redoes the stage on the next run.
.PRECIOUS: $(LAYOUT_DIR)/5_4_%.stamp $(LAYOUT_DIR)/5_4_%.odb

export FINISH_FROM

$(LAYOUT_DIR)/6_final.stamp: layout-always $(LAYOUT_DIR)/$(FINISH_FROM).odb
	$(call layout_stamp,$(LAYOUT_DIR)/$(FINISH_FROM).odb $(LAYOUT_COMMON) flow/finish.tcl,finish)

$(LAYOUT_DIR)/6_final.odb: $(LAYOUT_DIR)/6_final.stamp
	rm -f $(LAYOUT_DIR)/6_final.gds $(LAYOUT_DIR)/6_final.v
	$(call layout_run,6_final,flow/finish.tcl)
	@test -f $(LAYOUT_DIR)/6_final.gds && test -f $(LAYOUT_DIR)/6_final.v

# hand-off views
# The timing models are written from a copy of the constraints without
# set_driving_cell, which the model would otherwise add to every arc.
VIEW_DIR ?= build/views
VIEW_CORNERS ?= SS TT FF
VIEW_NAME = channel_tracker
VIEW_SDC_DIR ?= constraints
VIEW_MODES ?= func shift
# the constraints that the timing models start from
VIEW_MODEL_SDC ?= $(LAYOUT_SDC)
export VIEW_DIR

.PHONY: views
views: $(VIEW_DIR)/$(VIEW_NAME).lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(VIEW_NAME)_$(corner).lib) \
		$(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(mode).sdc)
	cp $(LAYOUT_DIR)/6_final.gds $(VIEW_DIR)/$(VIEW_NAME).gds
	@echo "views: $(VIEW_DIR)"

$(VIEW_DIR)/model.sdc: $(VIEW_MODEL_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEW_DIR)/$(VIEW_NAME).lef: $(LAYOUT_DIR)/6_final.odb flow/views.tcl
	@mkdir -p $(VIEW_DIR)/logs
	VIEW_CORNER= $(PNR) -threads $(PNR_THREADS) -no_splash -exit flow/views.tcl > $(VIEW_DIR)/logs/abstract.log 2>&1 \
		|| { tail -n 30 $(VIEW_DIR)/logs/abstract.log; rm -f $@; exit 1; }
	sed -i '1s|^# generated-by: .*|# Generated by make views (flow/views.tcl) from the routed layout|' $@

$(VIEW_DIR)/$(VIEW_NAME)_%.lib: $(VIEW_DIR)/$(VIEW_NAME).lef $(VIEW_DIR)/model.sdc
	VIEW_CORNER=$* VIEW_SDC=$(VIEW_DIR)/model.sdc $(PNR) -threads $(PNR_THREADS) -no_splash -exit flow/views.tcl \
		> $(VIEW_DIR)/logs/model_$*.log 2>&1 || { tail -n 30 $(VIEW_DIR)/logs/model_$*.log; rm -f $@; exit 1; }
	sed -i '1s|^/\* generated-by: .*|/* Generated by make views (flow/views.tcl) from the routed layout */|' $@

# SDC views
# The port budgets of the constraints count from the mean clock arrival at
# the registers, which only the sign-off procedures can find. The views get
# plain delays instead, -max ones from the arrival at SS and -min ones from
# the arrival at FF. The tree is the same in both modes, so the arrivals are
# measured once per corner with the layout's own constraints.
VIEW_ARRIVAL_MAX = $(VIEW_DIR)/clock_arrival_SS.txt
VIEW_ARRIVAL_MIN = $(VIEW_DIR)/clock_arrival_FF.txt

$(VIEW_DIR)/clock_arrival_%.txt: $(VIEW_DIR)/$(VIEW_NAME).lef $(LAYOUT_SDC) flow/view_arrival.tcl
	VIEW_CORNER=$* VIEW_SDC=$(LAYOUT_SDC) $(PNR) -threads $(PNR_THREADS) -no_splash -exit flow/view_arrival.tcl \
		> $(VIEW_DIR)/logs/arrival_$*.log 2>&1 || { tail -n 30 $(VIEW_DIR)/logs/arrival_$*.log; rm -f $@; exit 1; }
	@grep '^views: ' $(VIEW_DIR)/logs/arrival_$*.log

$(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(mode).sdc): $(VIEW_DIR)/%.sdc: $(VIEW_SDC_DIR)/%.sdc \
		$(VIEW_ARRIVAL_MAX) $(VIEW_ARRIVAL_MIN) scripts/view_sdc.py
	$(PYTHON) scripts/view_sdc.py $< $@ --max-arrivals $(VIEW_ARRIVAL_MAX) --min-arrivals $(VIEW_ARRIVAL_MIN)
