# Synthesis (gatesyn) and equivalence (eqcheck) rules, included by the top Makefile

FLOW_HOME ?= /opt/orfs/flow
SYNTH_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

SYNTH_TOP ?= channel_tracker
SYNTH_DIR ?= build/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/$(SYNTH_TOP).v
SYNTH_SDC ?= constraints/func.sdc
SYNTH_RTL ?= $(filter %_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_THREADS ?= 2
SYNTH_EFFORT ?= medium

# slow-corner libraries
# SLVT is not offered to synthesis, so its share of cells comes from the
# layout's repair alone.
SYNTH_VT ?= RVT LVT
SYNTH_LIBRARY_GROUPS = SEQ_%_SS_nldm_220123.lib INVBUF_%_SS_nldm_220122.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz \
	AO_%_SS_nldm_211120.lib.gz OA_%_SS_nldm_211120.lib.gz
synth_liberty = $(foreach vt,$(1),$(addprefix $(SYNTH_PLATFORM)/lib/NLDM/asap7sc7p5t_,$(subst %,$(vt),$(SYNTH_LIBRARY_GROUPS))))
SYNTH_MACRO_LIBERTY = $(SYNTH_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(SYNTH_PLATFORM)/lib/NLDM/fakeram_256x128.lib
SYNTH_LIBERTY = $(call synth_liberty,$(SYNTH_VT)) $(SYNTH_MACRO_LIBERTY)
SYNTH_LEF = $(SYNTH_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(patsubst %VT,%,$(SYNTH_VT)),$(SYNTH_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(SYNTH_PLATFORM)/lef/fakeram_256x64.lef $(SYNTH_PLATFORM)/lef/fakeram_256x128.lef
SYNTH_WIRE_RC = $(SYNTH_PLATFORM)/setRC.tcl

# DFFHQx4 has no scan twin and DFFASRHQNx1 no scan flop with its resets.
# The rest are the platform's own exclusions for layout.
SYNTH_DONT_USE ?= DFFHQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
# Inferred clock gates: the cell (none if empty), the fewest register bits
# behind a gate, and a file of registers that stay ungated
SYNTH_GATE_CELL ?=
SYNTH_GATE_MIN_BITS ?= 8
SYNTH_GATE_EXCEPT ?=

SYNTH_SDC_DIR = /opt/signoff
SYNTH_STAMP = $(SYNTH_DIR)/synth.stamp
SYNTH_STAGES = $(SYNTH_DIR)/stages
SYNTH_REPORTS = $(SYNTH_DIR)/reports
SYNTH_LOG = $(SYNTH_DIR)/synth.log

# tools/synth.tcl reads its settings from the environment
export SYNTH_TOP SYNTH_RTL SYNTH_SDC SYNTH_SDC_DIR SYNTH_LIBERTY SYNTH_LEF SYNTH_WIRE_RC SYNTH_DONT_USE
export SYNTH_THREADS SYNTH_EFFORT SYNTH_STAGES SYNTH_REPORTS
export SYNTH_GATE_CELL SYNTH_GATE_MIN_BITS SYNTH_GATE_EXCEPT

.PHONY: synth equivalence synth-always

synth: $(SYNTH_NETLIST)

# A stamp holds the hashes of a stage's inputs and settings and is rewritten
# only when they change, so a stage is redone on content, not on dates.
$(SYNTH_STAMP): synth-always
	@mkdir -p $(@D)
	@{ gatesyn --version; \
	   echo "top $(SYNTH_TOP) effort $(SYNTH_EFFORT) netlist $(SYNTH_NETLIST)"; \
	   echo "dont_use $(SYNTH_DONT_USE)"; \
	   if [ -n "$(SYNTH_GATE_CELL)" ]; then echo "clock gates $(SYNTH_GATE_CELL) bits $(SYNTH_GATE_MIN_BITS)"; \
	     sha256sum $(SYNTH_GATE_EXCEPT) < /dev/null; fi; \
	   sha256sum $(SYNTH_RTL) $(SYNTH_SDC) $(SYNTH_LIBERTY) $(SYNTH_LEF) $(SYNTH_WIRE_RC) tools/synth.tcl; } > $@.new.$$$$; \
		if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

# A constraint that synthesis can't run is only a warning there (SDC-002),
# so the rule fails on it.
$(SYNTH_NETLIST): $(SYNTH_STAMP)
	@mkdir -p $(@D)
	@rm -rf $@ $(SYNTH_STAGES) $(SYNTH_REPORTS)
	@echo "synthesis of $(SYNTH_TOP) into $@, log in $(SYNTH_LOG)"
	@SYNTH_NETLIST=$@ gatesyn --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl > $(SYNTH_LOG) 2>&1 \
		|| { grep -E '^(ERROR|Warning)' $(SYNTH_LOG) | head -n 40; rm -f $@; exit 1; }
	@if grep -F '[SDC-002]' $(SYNTH_LOG); then echo "synthesis could not run the constraints above"; rm -f $@; exit 1; fi
	@grep -F '[FLOW-040]' $(SYNTH_LOG)
	@cat $(SYNTH_REPORTS)/summary.txt

# equivalence of a gate netlist, by default the synthesized one
NETLIST ?= $(SYNTH_NETLIST)
EQUIVALENCE_DIR ?= $(SYNTH_DIR)/equivalence/$(basename $(notdir $(NETLIST)))
EQUIVALENCE_SCAN ?= auto
EQUIVALENCE_WALL_S ?= 3600
EQUIVALENCE_THREADS ?= $(SYNTH_THREADS)
EQUIVALENCE_CLOCKS = clk_core clk_cfg
EQUIVALENCE_LIBERTY = $(call synth_liberty,RVT LVT SLVT) $(SYNTH_MACRO_LIBERTY)
EQUIVALENCE_STAMP = $(EQUIVALENCE_DIR)/equivalence.stamp

equivalence: $(EQUIVALENCE_DIR)/equivalent

$(EQUIVALENCE_STAMP): synth-always $(NETLIST) $(SYNTH_NETLIST)
	@mkdir -p $(@D)
	@{ eqcheck --version; gatesyn --version; \
	   echo "scan $(EQUIVALENCE_SCAN) wall $(EQUIVALENCE_WALL_S) clocks $(EQUIVALENCE_CLOCKS)"; \
	   sha256sum $(NETLIST) $(SYNTH_STAMP) $(SYNTH_NETLIST) $(EQUIVALENCE_LIBERTY) tools/eqcheck_job.py tools/synth.mk; } > $@.new.$$$$; \
		if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

# A netlist with scan flops has its chains stitched, so scan_out is taken
# off the reference and off the netlist's copy (EQUIVALENCE_SCAN=yes or no
# overrides the guess). eqcheck refuses a path through a link and inputs in
# its working folder, so it runs in the resolved folder with its inputs in
# in/. Only exit 0 is a proof, because 2 (no answer) can hide a real fault.
$(EQUIVALENCE_DIR)/equivalent: $(EQUIVALENCE_STAMP)
	@rm -rf $@ $(EQUIVALENCE_DIR)/in $(EQUIVALENCE_DIR)/report.json $(EQUIVALENCE_DIR)/eqcheck.log $(EQUIVALENCE_DIR)/eqcheck.out
	@mkdir -p $(EQUIVALENCE_DIR)/in
	@scan='$(EQUIVALENCE_SCAN)'; \
	if [ "$$scan" = auto ]; then \
		if grep -Eq '^\s*SDF[HL]x' $(NETLIST); then scan=yes; else scan=no; fi; \
	fi; \
	if [ "$$scan" = yes ]; then remove='--remove-port scan_out'; else remove=; fi; \
	echo "equivalence of $(NETLIST) with the RTL, in $(EQUIVALENCE_DIR)"; \
	gatesyn ref --top $(SYNTH_TOP) $(addprefix --lib ,$(EQUIVALENCE_LIBERTY)) --threads $(EQUIVALENCE_THREADS) $$remove \
		-o $(EQUIVALENCE_DIR)/in/ref.v --findings $(EQUIVALENCE_DIR)/in/ref.findings $(SYNTH_RTL) \
		> $(EQUIVALENCE_DIR)/ref.log 2>&1 || { cat $(EQUIVALENCE_DIR)/ref.log; exit 1; }; \
	python3 tools/eqcheck_job.py --netlist $(NETLIST) --stages $(SYNTH_STAGES) \
		--top $(SYNTH_TOP) --liberty $(EQUIVALENCE_LIBERTY) --clock $(EQUIVALENCE_CLOCKS) --scan $$scan \
		--threads $(EQUIVALENCE_THREADS) --wall $(EQUIVALENCE_WALL_S) --out $(EQUIVALENCE_DIR)
	@cd $(EQUIVALENCE_DIR) && cd "$$(pwd -P)" && { eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
		grep -F 'Verdict:' eqcheck.out || tail -n 20 eqcheck.out; \
		[ $$status -eq 0 ] || { echo "eqcheck exit $$status for $(NETLIST)"; exit 1; }; }
	@python3 tools/eqcheck_job.py --summary $(EQUIVALENCE_DIR)
	@touch $@
