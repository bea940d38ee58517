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

# checks of every landing (the README's test command)
.PHONY: ci
ci:
	scripts/ci.sh

# sign-off
# The whole rebuild from the RTL to GDS and the hand-off views, then the
# sign-off command and the project's own checks of the routed layout. Both
# run even if the other fails.
SIGNOFF_JOBS ?= 4

.PHONY: signoff own-checks

own-checks:
	scripts/own_checks.sh

signoff:
	$(MAKE) finish views
	status=0; \
	signoff run signoff/channel_tracker.toml -j $(SIGNOFF_JOBS) || status=1; \
	scripts/own_checks.sh || status=1; \
	exit $$status
