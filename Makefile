# channel_tracker build

SHELL := /bin/bash
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad

LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= build/synth/channel_tracker.v
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_THREADS ?= 8
# The final views start from the routed database, or from the ECO stage's
# when that is in use.
FINISH_FROM ?= 5_3_eco

include $(sort $(wildcard tools/*.mk))

.PHONY: floorplan global_place place cts groute route eco finish check-floorplan picture

floorplan: $(LAYOUT_DIR)/2_floorplan.odb

global_place: $(LAYOUT_DIR)/3_1_global.odb

place: $(LAYOUT_DIR)/3_3_place.odb

cts: $(LAYOUT_DIR)/4_cts.odb

groute: $(LAYOUT_DIR)/5_1_groute.odb

route: $(LAYOUT_DIR)/5_2_route.odb

eco: $(LAYOUT_DIR)/5_3_eco.odb

finish: $(LAYOUT_DIR)/6_final.odb

# The scan stage's DEF holds the chains and no placement repair yet, so its
# utilization is the floorplan's.
CHECK_DEF ?= $(LAYOUT_DIR)/3_2_scan.def

check-floorplan: $(CHECK_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(CHECK_DEF) --settings flow/settings.tcl \
		--report $(LAYOUT_DIR)/reports/check_floorplan.rpt

PICTURE_DEF ?= $(LAYOUT_DIR)/3_3_place.def
PICTURE ?= $(PICTURE_DEF:.def=.png)

picture: $(PICTURE)

# The picture in runs/ is the final layout's, scaled down for the README.
.PHONY: runs-picture
runs-picture:
	$(MAKE) picture PICTURE_DEF=$(LAYOUT_DIR)/6_final.def
	convert $(LAYOUT_DIR)/6_final.png -resize 900x -colors 256 runs/layout.png

$(PICTURE): $(PICTURE_DEF) scripts/draw_layout.tcl
	DRAW_DEF=$(PICTURE_DEF) DRAW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_splash -exit scripts/draw_layout.tcl > $(@:.png=.draw.log) 2>&1 \
		|| { tail -n 20 $(@:.png=.draw.log); exit 1; }
	@echo "picture: $@"

# release 1.1: per-point process noise, as an ECO on release 1.0's final layout
# The patch in eco/ is applied to a copy of the RTL and testbench, whose
# synthesis gives the cones that eco/noise.tcl builds into a copy of the
# final database. The copy is made anew whenever the content of the tree's
# RTL, testbench or the patch changes.
NOISE_DIR ?= build/noise
NOISE_SOURCE = $(NOISE_DIR)/source
NOISE_SYNTH = $(NOISE_DIR)/synth
NOISE_NETLIST = $(NOISE_SYNTH)/channel_tracker.v
NOISE_LAYOUT = $(NOISE_DIR)/layout
NOISE_VIEWS = $(NOISE_DIR)/views
NOISE_START = $(LAYOUT_DIR)/6_final
NOISE_EDITS = $(NOISE_LAYOUT)/eco_edits.tcl

.PHONY: noise-always noise-source noise-synth noise-layout noise-views

noise-source: $(NOISE_DIR)/design.json

$(NOISE_DIR)/source.stamp: noise-always
	@mkdir -p $(@D)
	@sha256sum eco/noise.patch design.json $$(find rtl tb sim model tools -type f -not -name "*.pyc" | sort) > $@.new.$$$$; \
		if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(NOISE_DIR)/design.json: $(NOISE_DIR)/source.stamp scripts/eco_design.py
	rm -rf $(NOISE_SOURCE)
	mkdir -p $(NOISE_SOURCE)
	cp -r rtl tb sim model tools design.json $(NOISE_SOURCE)/
	patch -d $(NOISE_SOURCE) -p1 -s --no-backup-if-mismatch < eco/noise.patch
	$(PYTHON) scripts/eco_design.py --copy $(NOISE_SOURCE) --out $@

noise-synth: $(NOISE_DIR)/design.json
	$(MAKE) synth SYNTH_DIR=$(NOISE_SYNTH) SYNTH_RTL="$$(ls $(NOISE_SOURCE)/rtl/*.sv | tr '\n' ' ')"

$(NOISE_EDITS): noise-synth $(NOISE_START).odb scripts/eco_cones.py eco/settings.tcl
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_cones.py --netlist $(NOISE_NETLIST) --start $(NOISE_START).v \
		--lef "$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef" "$(FLOW_HOME)/platforms/asap7/lef/fakeram_*.lef" \
		--changed $$(printf 'source eco/settings.tcl\nputs [join $$noise_changed_registers]\n' | tclsh) \
		--prefix $$(printf 'source eco/settings.tcl\nputs $$noise_prefix\n' | tclsh) --out $@.new.$$$$ && \
		if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

# The layout stages run with the ECO's folder, start and edits, and the final
# stage starts from the ECO stage.
NOISE_MAKE = $(MAKE) LAYOUT_DIR=$(NOISE_LAYOUT) NOISE_START=$(NOISE_START) ECO_START=$(NOISE_START).odb \
	ECO_EDITS=$(NOISE_EDITS) FINISH_FROM=5_4_noise

noise-layout: $(NOISE_EDITS)
	$(NOISE_MAKE) finish

# The [frozen] exceptions of the ECO's sign-off follow from its reports.
.PHONY: noise-frozen
noise-frozen: noise-layout
	$(PYTHON) scripts/frozen_except.py --swept $(NOISE_LAYOUT)/reports/5_4_noise.swept.rpt --edits $(NOISE_EDITS) \
		--start $(NOISE_START).def --out signoff/channel_tracker_noise.frozen.toml

noise-views: noise-layout
	$(NOISE_MAKE) VIEW_DIR=$(NOISE_VIEWS) views

# release 1.2: power and area recovery, a re-implementation of release 1.1
# Release 1.1's function, from the same patched copy, synthesized with
# inferred clock gates and laid out anew with release 1.1's pins, its own
# settings (recovery/settings.tcl) and two stages of its own: the chains
# reordered by clock leaf after the tree (recovery/chains.tcl) and the Vt and
# size recovery on the routed database (recovery/recover.tcl).
RECOVERY_DIR ?= build/recovery
RECOVERY_SYNTH = $(RECOVERY_DIR)/synth
RECOVERY_NETLIST = $(RECOVERY_SYNTH)/channel_tracker.v
RECOVERY_LAYOUT = $(RECOVERY_DIR)/layout
RECOVERY_VIEWS = $(RECOVERY_DIR)/views
RECOVERY_UNGATED = $(RECOVERY_DIR)/ungated_registers.txt
RECOVERY_GATE_CELL ?= ICGx1_ASAP7_75t_R
RECOVERY_GATE_MIN_BITS ?= 8
# the synthesis cell bars of release 1.0, but for the clock gates
RECOVERY_DONT_USE = DFFHQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF*
RECOVERY_PINS = $(NOISE_LAYOUT)/6_final.def

.PHONY: recovery-synth recovery-layout recovery-views recovery-scan recovery-frozen

# The registers at the data ports and those of clk_cfg stay ungated, beside
# the committed list; they are found in release 1.1's synthesis. The rule runs
# at every call, in several makes at once in CI, so each call writes files of
# its own and moves them into place whole.
$(RECOVERY_UNGATED): noise-synth recovery/ungated.txt scripts/ungated_registers.tcl
	@mkdir -p $(@D)
	@tmp=$@.$$$$; \
		echo "finding ungated registers in $(NOISE_NETLIST), log $@.log"; \
		NETLIST=$(NOISE_NETLIST) CLOCKS=clk_cfg OUT=$$tmp.ports $(OPENROAD) -no_init -no_splash -exit \
			scripts/ungated_registers.tcl > $$tmp.log 2>&1 || { tail -n 5 $$tmp.log; mv -f $$tmp.log $@.log; rm -f $$tmp.ports; exit 1; }; \
		grep '^ungated_registers: ' $$tmp.log || { mv -f $$tmp.log $@.log; rm -f $$tmp.ports; exit 1; }; \
		mv -f $$tmp.log $@.log; \
		cat recovery/ungated.txt $$tmp.ports > $$tmp.new && rm -f $$tmp.ports || { rm -f $$tmp.ports $$tmp.new; exit 1; }; \
		if cmp -s $$tmp.new $@; then rm $$tmp.new; else mv $$tmp.new $@; fi

# Every call that reaches release 1.2's synthesis names all of its settings,
# or the synthesis would be redone without the gates.
RECOVERY_SYNTH_VARS = SYNTH_DIR=$(RECOVERY_SYNTH) SYNTH_RTL="$$(ls $(NOISE_SOURCE)/rtl/*.sv | tr '\n' ' ')" \
	SYNTH_DONT_USE='$(RECOVERY_DONT_USE)' SYNTH_GATE_CELL=$(RECOVERY_GATE_CELL) \
	SYNTH_GATE_MIN_BITS=$(RECOVERY_GATE_MIN_BITS) SYNTH_GATE_EXCEPT=$(RECOVERY_UNGATED)

recovery-synth: $(RECOVERY_UNGATED)
	$(MAKE) synth $(RECOVERY_SYNTH_VARS)

# equivalence of a netlist of release 1.2 (NETLIST) with the patched RTL, by the gating hints
.PHONY: recovery-equivalence
recovery-equivalence: recovery-synth
	$(MAKE) equivalence $(RECOVERY_SYNTH_VARS) NETLIST=$(NETLIST)

RECOVERY_MAKE = $(MAKE) LAYOUT_DIR=$(RECOVERY_LAYOUT) LAYOUT_NETLIST=$(RECOVERY_NETLIST) \
	LAYOUT_SETTINGS=recovery/settings.tcl FLOORPLAN_PINS=$(RECOVERY_PINS) RELEASE_STAGES=recovery \
	ROUTE_FROM=4_1_chains FINISH_FROM=5_5_recover

# CI's part: the flow through the chains stitched after global placement
recovery-scan: recovery-synth noise-layout
	$(RECOVERY_MAKE) $(RECOVERY_LAYOUT)/3_2_scan.odb $(RECOVERY_LAYOUT)/3_2_scan.def

# CI's check of the shared stages: the flow through the scan stage and the tree
.PHONY: recovery-tree
recovery-tree: recovery-synth noise-layout
	$(RECOVERY_MAKE) $(RECOVERY_LAYOUT)/3_2_scan.def $(RECOVERY_LAYOUT)/4_cts.def

recovery-layout: recovery-synth noise-layout
	$(RECOVERY_MAKE) finish

recovery-views: recovery-layout
	$(RECOVERY_MAKE) VIEW_DIR=$(RECOVERY_VIEWS) views

# release 1.3: SRAM clock gating, a re-implementation of release 1.2
# Release 1.2 with each SRAM clocked through a clock gate that its chip
# enable opens (eco/sram_gating.patch, applied after eco/noise.patch to a
# copy of its own), synthesized and laid out with release 1.2's settings
# and stages, and release 1.3's own (sram_gating/settings.tcl). Synthesis
# and the stages before the tree read constraints/sram_gating.sdc, which
# adds the gates' clock latency to the functional constraints.
GATING_DIR ?= build/sram_gating
GATING_SOURCE = $(GATING_DIR)/source
GATING_SYNTH = $(GATING_DIR)/synth
GATING_NETLIST = $(GATING_SYNTH)/channel_tracker.v
GATING_LAYOUT = $(GATING_DIR)/layout
GATING_VIEWS = $(GATING_DIR)/views
GATING_SDC = constraints/sram_gating.sdc

.PHONY: gating-source gating-synth gating-equivalence gating-place gating-layout gating-views

gating-source: $(GATING_DIR)/design.json

$(GATING_DIR)/source.stamp: noise-always
	@mkdir -p $(@D)
	@sha256sum eco/noise.patch eco/sram_gating.patch design.json $$(find rtl tb sim model tools -type f -not -name "*.pyc" | sort) > $@.new.$$$$; \
		if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(GATING_DIR)/design.json: $(GATING_DIR)/source.stamp scripts/eco_design.py
	rm -rf $(GATING_SOURCE)
	mkdir -p $(GATING_SOURCE)
	cp -r rtl tb sim model tools design.json $(GATING_SOURCE)/
	patch -d $(GATING_SOURCE) -p1 -s --no-backup-if-mismatch < eco/noise.patch
	patch -d $(GATING_SOURCE) -p1 -s --no-backup-if-mismatch < eco/sram_gating.patch
	$(PYTHON) scripts/eco_design.py --copy $(GATING_SOURCE) --out $@

# Release 1.2's synthesis settings and ungated registers, with the copy's RTL
# and the gates' latency. Every call that reaches this synthesis names them.
GATING_SYNTH_VARS = SYNTH_DIR=$(GATING_SYNTH) SYNTH_RTL="$$(ls $(GATING_SOURCE)/rtl/*.sv | tr '\n' ' ')" \
	SYNTH_SDC=$(GATING_SDC) SYNTH_DONT_USE='$(RECOVERY_DONT_USE)' SYNTH_GATE_CELL=$(RECOVERY_GATE_CELL) \
	SYNTH_GATE_MIN_BITS=$(RECOVERY_GATE_MIN_BITS) SYNTH_GATE_EXCEPT=$(RECOVERY_UNGATED)

gating-synth: $(GATING_DIR)/design.json $(RECOVERY_UNGATED)
	$(MAKE) synth $(GATING_SYNTH_VARS)

# equivalence of a netlist of release 1.3 (NETLIST) with the doubly patched RTL, by the gating hints
gating-equivalence: gating-synth
	$(MAKE) equivalence $(GATING_SYNTH_VARS) NETLIST=$(NETLIST)

GATING_MAKE = $(MAKE) LAYOUT_DIR=$(GATING_LAYOUT) LAYOUT_NETLIST=$(GATING_NETLIST) LAYOUT_SDC=$(GATING_SDC) \
	LAYOUT_SETTINGS=sram_gating/settings.tcl FLOORPLAN_PINS=$(RECOVERY_PINS) RELEASE_STAGES=recovery \
	ROUTE_FROM=4_1_chains FINISH_FROM=5_5_recover

# CI's guard of the shared stages: the flow through the placement stage
gating-place: gating-synth noise-layout
	$(GATING_MAKE) $(GATING_LAYOUT)/3_3_place.odb $(GATING_LAYOUT)/3_3_place.def

gating-layout: gating-synth noise-layout
	$(GATING_MAKE) finish

# The timing models are written from the functional constraints, whose
# latency of the gates no longer applies once the tree is built.
gating-views: gating-layout
	$(GATING_MAKE) VIEW_DIR=$(GATING_VIEWS) VIEW_MODEL_SDC=constraints/func.sdc views

# release 1.4: spare cells for metal-only changes, a re-implementation of release 1.3
# Release 1.3's synthesis and flow, with clusters of spare cells added in the
# placement stage (spares/settings.tcl).
SPARES_DIR ?= build/spares
SPARES_LAYOUT = $(SPARES_DIR)/layout
SPARES_VIEWS = $(SPARES_DIR)/views

.PHONY: spares-place spares-layout spares-views

SPARES_MAKE = $(MAKE) LAYOUT_DIR=$(SPARES_LAYOUT) LAYOUT_NETLIST=$(GATING_NETLIST) LAYOUT_SDC=$(GATING_SDC) \
	LAYOUT_SETTINGS=spares/settings.tcl FLOORPLAN_PINS=$(RECOVERY_PINS) RELEASE_STAGES=recovery \
	ROUTE_FROM=4_1_chains FINISH_FROM=5_5_recover

# CI's part: the flow through the placement stage, which adds the spares
spares-place: gating-synth noise-layout
	$(SPARES_MAKE) $(SPARES_LAYOUT)/3_2_scan.odb $(SPARES_LAYOUT)/3_2_scan.def \
		$(SPARES_LAYOUT)/3_3_place.odb $(SPARES_LAYOUT)/3_3_place.def

spares-layout: gating-synth noise-layout
	$(SPARES_MAKE) finish

spares-views: spares-layout
	$(SPARES_MAKE) VIEW_DIR=$(SPARES_VIEWS) VIEW_MODEL_SDC=constraints/func.sdc views

# release 1.6: pilot, commit and reset repairs, a re-implementation of release 1.4
# eco/repairs.patch, applied after the patches of releases 1.1, 1.3 and 1.5
# to a copy of its own with the cases, is synthesized with release 1.3's
# settings and laid out with release 1.4's, spares included, and release
# 1.1's pins.
REPAIRS_DIR ?= build/repairs
REPAIRS_SOURCE = $(REPAIRS_DIR)/source
REPAIRS_SYNTH = $(REPAIRS_DIR)/synth
REPAIRS_NETLIST = $(REPAIRS_SYNTH)/channel_tracker.v
REPAIRS_LAYOUT = $(REPAIRS_DIR)/layout
REPAIRS_VIEWS = $(REPAIRS_DIR)/views
REPAIRS_PATCHES = eco/noise.patch eco/sram_gating.patch eco/status.patch eco/repairs.patch

.PHONY: repairs-source repairs-synth repairs-equivalence repairs-place repairs-layout repairs-views

repairs-source: $(REPAIRS_DIR)/design.json

$(REPAIRS_DIR)/source.stamp: noise-always
	@mkdir -p $(@D)
	@sha256sum $(REPAIRS_PATCHES) design.json \
		$$(find rtl tb sim model tools tests/cases -type f -not -name "*.pyc" | sort) > $@.new.$$$$; \
		if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(REPAIRS_DIR)/design.json: $(REPAIRS_DIR)/source.stamp scripts/eco_design.py
	rm -rf $(REPAIRS_SOURCE)
	mkdir -p $(REPAIRS_SOURCE)/tests
	cp -r rtl tb sim model tools design.json $(REPAIRS_SOURCE)/
	cp -r tests/cases $(REPAIRS_SOURCE)/tests/
	for patch in $(REPAIRS_PATCHES); do \
		patch -d $(REPAIRS_SOURCE) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(PYTHON) scripts/eco_design.py --copy $(REPAIRS_SOURCE) --out $@

# Release 1.2's ungated registers, with the port registers that release 1.6
# renames
REPAIRS_UNGATED = $(REPAIRS_DIR)/ungated_registers.txt

$(REPAIRS_UNGATED): $(RECOVERY_UNGATED) repairs/ungated.txt
	@mkdir -p $(@D)
	cat $(RECOVERY_UNGATED) repairs/ungated.txt > $@.new.$$$$; \
		if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

# Release 1.3's synthesis settings with the copy's RTL. Every call that
# reaches this synthesis names them.
REPAIRS_SYNTH_VARS = SYNTH_DIR=$(REPAIRS_SYNTH) SYNTH_RTL="$$(ls $(REPAIRS_SOURCE)/rtl/*.sv | tr '\n' ' ')" \
	SYNTH_SDC=$(GATING_SDC) SYNTH_DONT_USE='$(RECOVERY_DONT_USE)' SYNTH_GATE_CELL=$(RECOVERY_GATE_CELL) \
	SYNTH_GATE_MIN_BITS=$(RECOVERY_GATE_MIN_BITS) SYNTH_GATE_EXCEPT=$(REPAIRS_UNGATED)

repairs-synth: $(REPAIRS_DIR)/design.json $(REPAIRS_UNGATED)
	$(MAKE) synth $(REPAIRS_SYNTH_VARS)

# equivalence of a netlist of release 1.6 (NETLIST) with the fourfold patched RTL, by the gating hints
repairs-equivalence: repairs-synth
	$(MAKE) equivalence $(REPAIRS_SYNTH_VARS) NETLIST=$(NETLIST)

REPAIRS_MAKE = $(MAKE) LAYOUT_DIR=$(REPAIRS_LAYOUT) LAYOUT_NETLIST=$(REPAIRS_NETLIST) LAYOUT_SDC=$(GATING_SDC) \
	LAYOUT_SETTINGS=repairs/settings.tcl FLOORPLAN_PINS=$(RECOVERY_PINS) RELEASE_STAGES=recovery \
	ROUTE_FROM=4_1_chains FINISH_FROM=5_5_recover

# CI's part: the flow through the placement stage, which adds the spares
repairs-place: repairs-synth noise-layout
	$(REPAIRS_MAKE) $(REPAIRS_LAYOUT)/3_2_scan.odb $(REPAIRS_LAYOUT)/3_2_scan.def \
		$(REPAIRS_LAYOUT)/3_3_place.odb $(REPAIRS_LAYOUT)/3_3_place.def

repairs-layout: repairs-synth noise-layout
	$(REPAIRS_MAKE) finish

repairs-views: repairs-layout
	$(REPAIRS_MAKE) VIEW_DIR=$(REPAIRS_VIEWS) VIEW_MODEL_SDC=constraints/func.sdc views

# release 1.7: the idle end of an open TRS symbol and the reset notice
# handshake, laid out anew with release 1.6's flow, settings and pins
# eco/mends.patch is applied after release 1.6's four patches to a copy of
# its own with the cases.
MENDS_DIR ?= build/mends
MENDS_SOURCE = $(MENDS_DIR)/source
MENDS_SYNTH = $(MENDS_DIR)/synth
MENDS_NETLIST = $(MENDS_SYNTH)/channel_tracker.v
MENDS_LAYOUT = $(MENDS_DIR)/layout
MENDS_VIEWS = $(MENDS_DIR)/views
MENDS_PATCHES = $(REPAIRS_PATCHES) eco/mends.patch

.PHONY: mends-source mends-synth mends-equivalence mends-place mends-layout mends-views

mends-source: $(MENDS_DIR)/design.json

$(MENDS_DIR)/source.stamp: noise-always
	@mkdir -p $(@D)
	@sha256sum $(MENDS_PATCHES) design.json \
		$$(find rtl tb sim model tools tests/cases -type f -not -name "*.pyc" | sort) > $@.new.$$$$; \
		if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(MENDS_DIR)/design.json: $(MENDS_DIR)/source.stamp scripts/eco_design.py
	rm -rf $(MENDS_SOURCE)
	mkdir -p $(MENDS_SOURCE)/tests
	cp -r rtl tb sim model tools design.json $(MENDS_SOURCE)/
	cp -r tests/cases $(MENDS_SOURCE)/tests/
	for patch in $(MENDS_PATCHES); do \
		patch -d $(MENDS_SOURCE) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(PYTHON) scripts/eco_design.py --copy $(MENDS_SOURCE) --out $@

MENDS_UNGATED = $(MENDS_DIR)/ungated_registers.txt

$(MENDS_UNGATED): $(RECOVERY_UNGATED) repairs/ungated.txt
	@mkdir -p $(@D)
	cat $(RECOVERY_UNGATED) repairs/ungated.txt > $@.new.$$$$; \
		if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

MENDS_SYNTH_VARS = SYNTH_DIR=$(MENDS_SYNTH) SYNTH_RTL="$$(ls $(MENDS_SOURCE)/rtl/*.sv | tr '\n' ' ')" \
	SYNTH_SDC=$(GATING_SDC) SYNTH_DONT_USE='$(RECOVERY_DONT_USE)' SYNTH_GATE_CELL=$(RECOVERY_GATE_CELL) \
	SYNTH_GATE_MIN_BITS=$(RECOVERY_GATE_MIN_BITS) SYNTH_GATE_EXCEPT=$(MENDS_UNGATED)

mends-synth: $(MENDS_DIR)/design.json $(MENDS_UNGATED)
	$(MAKE) synth $(MENDS_SYNTH_VARS)

# equivalence of a netlist of release 1.7 (NETLIST) with the fivefold patched RTL, by the gating hints
mends-equivalence: mends-synth
	$(MAKE) equivalence $(MENDS_SYNTH_VARS) NETLIST=$(NETLIST)

MENDS_SETTINGS ?= mends/settings.tcl

MENDS_MAKE = $(MAKE) LAYOUT_DIR=$(MENDS_LAYOUT) LAYOUT_NETLIST=$(MENDS_NETLIST) LAYOUT_SDC=$(GATING_SDC) \
	LAYOUT_SETTINGS=$(MENDS_SETTINGS) FLOORPLAN_PINS=$(RECOVERY_PINS) RELEASE_STAGES=recovery \
	ROUTE_FROM=4_1_chains FINISH_FROM=5_5_recover

# CI's part: the flow through the placement stage, which adds the spares
mends-place: mends-synth noise-layout
	$(MENDS_MAKE) $(MENDS_LAYOUT)/3_2_scan.odb $(MENDS_LAYOUT)/3_2_scan.def \
		$(MENDS_LAYOUT)/3_3_place.odb $(MENDS_LAYOUT)/3_3_place.def

mends-layout: mends-synth noise-layout
	$(MENDS_MAKE) finish

mends-views: mends-layout
	$(MENDS_MAKE) VIEW_DIR=$(MENDS_VIEWS) VIEW_MODEL_SDC=constraints/func.sdc views

# the spare check of a placed or final DEF
SPARE_PREFIX = spare
SPARE_DEF ?= $(SPARES_LAYOUT)/6_final.def
SPARE_REPORT ?= $(SPARES_LAYOUT)/reports/3_3_place.spares.rpt
SPARE_OUT ?= $(SPARES_DIR)/checks/spare_check.rpt
SPARE_CHANGES ?=
KIT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_*.lef

.PHONY: spare-check
spare-check:
	@mkdir -p $(dir $(SPARE_OUT))
	LAYOUT_SETTINGS=spares/settings.tcl $(PYTHON) scripts/spare_check.py --def $(SPARE_DEF) --lef $(KIT_LEFS) \
		--spare-report $(SPARE_REPORT) --settings flow/settings.tcl --report $(SPARE_OUT) \
		$(if $(SPARE_CHANGES),--changes $(SPARE_CHANGES))

# Setup slack at SS of release 1.4's control endpoints on its final layout
# (flow's extraction), and how far each one under 100 and 60 ps lies from a
# control cluster's spare and from any spare (a measurement, not a check).
SPARE_REACH_DIR = $(SPARES_DIR)/checks/spare_reach
.PHONY: spare-reach
spare-reach:
	@mkdir -p $(SPARE_REACH_DIR)
	DEF=$(SPARES_LAYOUT)/6_final.def SPEF=$(SPARES_VIEWS)/channel_tracker.spef THRESHOLDS_PS="30 50 60 80 100" \
		ENDPOINTS_OUT=$(SPARE_REACH_DIR)/control_endpoints.tsv \
		openroad -no_init -no_splash -exit -threads 2 scripts/control_slack.tcl > $(SPARE_REACH_DIR)/control_slack.log 2>&1 \
		|| { tail -n 20 $(SPARE_REACH_DIR)/control_slack.log; exit 1; }
	for threshold in 100 60; do \
		$(PYTHON) scripts/spare_reach.py --endpoints $(SPARE_REACH_DIR)/control_endpoints.tsv \
			--spare-report $(SPARE_REPORT) --def $(SPARES_LAYOUT)/6_final.def --threshold $$threshold \
			--out $(SPARE_REACH_DIR)/spare_reach_$$threshold.rpt || exit 1; \
	done

# checks of every landing (the README's test command)
.PHONY: ci
ci:
	scripts/ci.sh

# sign-off
# The whole rebuild from the RTL to GDS and the hand-off views, then the
# sign-off command and the project's own checks of the routed layout, for
# release 1.0, the release 1.1 ECO on its final layout, and releases 1.2,
# 1.3, 1.4, 1.6 and 1.7 (scripts/signoff_all.sh: one chain of builds, two
# sign-off lanes side by side). The final DEFs of the releases are then
# checked against runs/release_defs.sha256 (releases 1.0 to 1.2 from their
# release runs, the others from the workspace's build of the commit whose
# layout each release run rebuilt, and releases 1.6 and 1.7 from the
# workspace's). SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=

.PHONY: signoff own-checks own-checks-noise own-checks-recovery own-checks-gating own-checks-spares own-checks-repairs \
	own-checks-mends

own-checks:
	scripts/own_checks.sh

own-checks-noise:
	LAYOUT_DIR=$(NOISE_LAYOUT) VIEW_DIR=$(NOISE_VIEWS) CHECKS_DIR=$(NOISE_DIR)/checks \
	SYNTH_NETLIST=$(NOISE_NETLIST) SYNTH_DIR=$(NOISE_SYNTH) RTL_DIR=$(NOISE_SOURCE)/rtl \
	CLASSES_NETLIST=$(SYNTH_NETLIST) CHECK_DEF=$(NOISE_LAYOUT)/6_final.def BASE_DEF=$(NOISE_START).def \
	CHAINS_REPORT=$(NOISE_LAYOUT)/reports/5_4_noise.chains.rpt scripts/own_checks.sh

# Release 1.2's own targets (doc/plan.rst): placed cells and hold buffers,
# and the mean clock arrival against release 1.1's layout.
RECOVERY_MAX_PLACED = 82000
RECOVERY_MAX_HOLD = 3300

own-checks-recovery:
	LAYOUT_DIR=$(RECOVERY_LAYOUT) VIEW_DIR=$(RECOVERY_VIEWS) CHECKS_DIR=$(RECOVERY_DIR)/checks \
	SYNTH_NETLIST=$(RECOVERY_NETLIST) SYNTH_DIR=$(RECOVERY_SYNTH) RTL_DIR=$(NOISE_SOURCE)/rtl \
	CLASSES_NETLIST=$(RECOVERY_NETLIST) CHECK_DEF=$(RECOVERY_LAYOUT)/3_2_scan.def \
	CHAINS_REPORT=$(RECOVERY_LAYOUT)/reports/4_1_chains.chains.rpt LAYOUT_SETTINGS=recovery/settings.tcl \
	MAX_PLACED=$(RECOVERY_MAX_PLACED) MAX_HOLD=$(RECOVERY_MAX_HOLD) \
	SYNTH_DONT_USE='$(RECOVERY_DONT_USE)' SYNTH_GATE_CELL=$(RECOVERY_GATE_CELL) \
	SYNTH_GATE_MIN_BITS=$(RECOVERY_GATE_MIN_BITS) SYNTH_GATE_EXCEPT=$(RECOVERY_UNGATED) \
	ARRIVAL_BASE_DEF=$(NOISE_LAYOUT)/6_final.def ARRIVAL_BASE_SPEF=$(NOISE_VIEWS)/channel_tracker.spef \
	scripts/own_checks.sh

# Release 1.3's own targets are release 1.2's (doc/plan.rst).
own-checks-gating:
	LAYOUT_DIR=$(GATING_LAYOUT) VIEW_DIR=$(GATING_VIEWS) CHECKS_DIR=$(GATING_DIR)/checks \
	SYNTH_NETLIST=$(GATING_NETLIST) SYNTH_DIR=$(GATING_SYNTH) RTL_DIR=$(GATING_SOURCE)/rtl \
	CLASSES_NETLIST=$(GATING_NETLIST) CHECK_DEF=$(GATING_LAYOUT)/3_2_scan.def \
	CHAINS_REPORT=$(GATING_LAYOUT)/reports/4_1_chains.chains.rpt LAYOUT_SETTINGS=sram_gating/settings.tcl \
	MAX_PLACED=$(RECOVERY_MAX_PLACED) MAX_HOLD=$(RECOVERY_MAX_HOLD) SYNTH_SDC=$(GATING_SDC) \
	SYNTH_DONT_USE='$(RECOVERY_DONT_USE)' SYNTH_GATE_CELL=$(RECOVERY_GATE_CELL) \
	SYNTH_GATE_MIN_BITS=$(RECOVERY_GATE_MIN_BITS) SYNTH_GATE_EXCEPT=$(RECOVERY_UNGATED) \
	ARRIVAL_BASE_DEF=$(NOISE_LAYOUT)/6_final.def ARRIVAL_BASE_SPEF=$(NOISE_VIEWS)/channel_tracker.spef \
	SRAM_GATES=1 scripts/own_checks.sh

# Release 1.4's own targets are release 1.3's, with the spares counted apart
# and checked on their own (doc/plan.rst).
own-checks-spares:
	LAYOUT_DIR=$(SPARES_LAYOUT) VIEW_DIR=$(SPARES_VIEWS) CHECKS_DIR=$(SPARES_DIR)/checks \
	SYNTH_NETLIST=$(GATING_NETLIST) SYNTH_DIR=$(GATING_SYNTH) RTL_DIR=$(GATING_SOURCE)/rtl \
	CLASSES_NETLIST=$(GATING_NETLIST) CHECK_DEF=$(SPARES_LAYOUT)/3_2_scan.def PLACED_DEF=$(SPARES_LAYOUT)/3_3_place.def \
	CHAINS_REPORT=$(SPARES_LAYOUT)/reports/4_1_chains.chains.rpt LAYOUT_SETTINGS=spares/settings.tcl \
	MAX_PLACED=$(RECOVERY_MAX_PLACED) MAX_HOLD=$(RECOVERY_MAX_HOLD) SYNTH_SDC=$(GATING_SDC) \
	SYNTH_DONT_USE='$(RECOVERY_DONT_USE)' SYNTH_GATE_CELL=$(RECOVERY_GATE_CELL) \
	SYNTH_GATE_MIN_BITS=$(RECOVERY_GATE_MIN_BITS) SYNTH_GATE_EXCEPT=$(RECOVERY_UNGATED) \
	ARRIVAL_BASE_DEF=$(NOISE_LAYOUT)/6_final.def ARRIVAL_BASE_SPEF=$(NOISE_VIEWS)/channel_tracker.spef \
	SRAM_GATES=1 SPARE_PREFIX=$(SPARE_PREFIX) SPARE_REPORT=$(SPARE_REPORT) scripts/own_checks.sh

# Release 1.6's own targets are release 1.4's, but for the placed cells:
# release 1.2's 82,000 and the 912 cells that synthesis adds for the
# repairs, at the layout's 1.14 placed cells per synthesized cell
# (doc/plan.rst, "Release 1.6").
REPAIRS_MAX_PLACED = 83000

# The clock arrival is compared with release 1.1's views, so they are made first.
own-checks-repairs: noise-views
	LAYOUT_DIR=$(REPAIRS_LAYOUT) VIEW_DIR=$(REPAIRS_VIEWS) CHECKS_DIR=$(REPAIRS_DIR)/checks \
	SYNTH_NETLIST=$(REPAIRS_NETLIST) SYNTH_DIR=$(REPAIRS_SYNTH) RTL_DIR=$(REPAIRS_SOURCE)/rtl \
	CLASSES_NETLIST=$(REPAIRS_NETLIST) CHECK_DEF=$(REPAIRS_LAYOUT)/3_2_scan.def PLACED_DEF=$(REPAIRS_LAYOUT)/3_3_place.def \
	CHAINS_REPORT=$(REPAIRS_LAYOUT)/reports/4_1_chains.chains.rpt LAYOUT_SETTINGS=repairs/settings.tcl \
	MAX_PLACED=$(REPAIRS_MAX_PLACED) MAX_HOLD=$(RECOVERY_MAX_HOLD) SYNTH_SDC=$(GATING_SDC) \
	SYNTH_DONT_USE='$(RECOVERY_DONT_USE)' SYNTH_GATE_CELL=$(RECOVERY_GATE_CELL) \
	SYNTH_GATE_MIN_BITS=$(RECOVERY_GATE_MIN_BITS) SYNTH_GATE_EXCEPT=$(REPAIRS_UNGATED) \
	ARRIVAL_BASE_DEF=$(NOISE_LAYOUT)/6_final.def ARRIVAL_BASE_SPEF=$(NOISE_VIEWS)/channel_tracker.spef \
	SRAM_GATES=1 SPARE_PREFIX=$(SPARE_PREFIX) SPARE_REPORT=$(REPAIRS_LAYOUT)/reports/3_3_place.spares.rpt \
	scripts/own_checks.sh

# Release 1.7's own targets are release 1.6's.
own-checks-mends: noise-views
	LAYOUT_DIR=$(MENDS_LAYOUT) VIEW_DIR=$(MENDS_VIEWS) CHECKS_DIR=$(MENDS_DIR)/checks \
	SYNTH_NETLIST=$(MENDS_NETLIST) SYNTH_DIR=$(MENDS_SYNTH) RTL_DIR=$(MENDS_SOURCE)/rtl \
	CLASSES_NETLIST=$(MENDS_NETLIST) CHECK_DEF=$(MENDS_LAYOUT)/3_2_scan.def PLACED_DEF=$(MENDS_LAYOUT)/3_3_place.def \
	CHAINS_REPORT=$(MENDS_LAYOUT)/reports/4_1_chains.chains.rpt LAYOUT_SETTINGS=$(MENDS_SETTINGS) \
	MAX_PLACED=$(REPAIRS_MAX_PLACED) MAX_HOLD=$(RECOVERY_MAX_HOLD) SYNTH_SDC=$(GATING_SDC) \
	SYNTH_DONT_USE='$(RECOVERY_DONT_USE)' SYNTH_GATE_CELL=$(RECOVERY_GATE_CELL) \
	SYNTH_GATE_MIN_BITS=$(RECOVERY_GATE_MIN_BITS) SYNTH_GATE_EXCEPT=$(MENDS_UNGATED) \
	ARRIVAL_BASE_DEF=$(NOISE_LAYOUT)/6_final.def ARRIVAL_BASE_SPEF=$(NOISE_VIEWS)/channel_tracker.spef \
	SRAM_GATES=1 SPARE_PREFIX=$(SPARE_PREFIX) SPARE_REPORT=$(MENDS_LAYOUT)/reports/3_3_place.spares.rpt \
	scripts/own_checks.sh

signoff:
	MAKE="$(MAKE)" SIGNOFF_JOBS=$(SIGNOFF_JOBS) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" scripts/signoff_all.sh
