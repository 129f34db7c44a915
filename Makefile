# wrp: synthesis, layout through placement, and their checks

FLOW_HOME ?= /opt/orfs/flow

# synthesis, and the tools that run each step
-include tools/flow.mk

# layout flow
SYNTH_NETLIST ?= build/synth/wrp.v
FLOW_SDC ?= constraints/wrp_func.sdc
FLOW_WORK ?= build/flow
STAGES = $(abspath $(FLOW_WORK))/results/asap7/wrp/base
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS = asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
SRAM_LEFS = fakeram_256x128.lef fakeram_256x64.lef

# The flow would synthesize again on every call, so the netlist and SDC go in
# by hand and make is told to leave them alone (-o). A new netlist or SDC
# drops the database made from the old one.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(FLOW_WORK)) \
  OPENROAD_EXE=$(OPENROAD_EXE) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) \
  -o $(STAGES)/1_2_yosys.v -o $(STAGES)/1_2_yosys.sdc

.PHONY: floorplan place place-report ci-flow picture check-floorplan flow-tool

flow-tool:
	@test -n "$(OPENROAD_EXE)" && test -x "$(OPENROAD_EXE)" \
	  || { echo "no place-and-route tool: tools/flow.mk must set OPENROAD_EXE"; exit 1; }

$(STAGES)/1_2_yosys.v: $(SYNTH_NETLIST)
	mkdir -p $(STAGES)
	cp $< $@
	rm -f $(STAGES)/1_synth.odb

$(STAGES)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(STAGES)
	cp $< $@
	rm -f $(STAGES)/1_synth.odb

floorplan: flow-tool $(STAGES)/1_2_yosys.v $(STAGES)/1_2_yosys.sdc
	$(ORFS) floorplan

place: flow-tool $(STAGES)/1_2_yosys.v $(STAGES)/1_2_yosys.sdc
	$(ORFS) place

# CI: through global placement, then the checks that stop a landing
ci-flow: flow-tool $(STAGES)/1_2_yosys.v $(STAGES)/1_2_yosys.sdc
	$(ORFS) $(STAGES)/3_3_place_gp.odb
	STAGE_DB=$(STAGES)/3_3_place_gp.odb FLOW_SDC=$(abspath $(FLOW_SDC)) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/flow_checks.tcl RUN_LOG_NAME_STEM=3_3_flow_checks

# timing at both corners, area and a trial global route of the placed design
place-report: $(STAGES)/3_place.odb
	STAGE_DB=$(STAGES)/3_place.odb STAGE_SDC=$(STAGES)/3_place.sdc \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_place_report

# layout picture of the placed design
picture: $(STAGES)/3_place.def
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF_IN=$(STAGES)/3_place.def IMAGE_OUT=$(STAGES)/3_place.png \
	  LEF_FILES="$(addprefix $(PLATFORM_LEF)/,asap7_tech_1x_201209.lef $(CELL_LEFS) $(SRAM_LEFS))" \
	  openroad -gui -exit flow/scripts/picture.tcl
	convert $(STAGES)/3_place.png -resize 640x640 -colors 32 PNG8:doc/images/placed.png

$(STAGES)/3_place.def: $(STAGES)/3_place.odb
	STAGE_DB=$< DEF_OUT=$@ $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_def.tcl RUN_LOG_NAME_STEM=3_place_def

# floorplan and scan targets, on the design after detailed placement
CHECK_DEF ?= $(STAGES)/3_place.def
check-floorplan: $(CHECK_DEF)
	python3 scripts/check_floorplan.py --def $(CHECK_DEF) --config flow/config.mk \
	  --lef $(addprefix $(PLATFORM_LEF)/,$(CELL_LEFS) $(SRAM_LEFS))

# The floorplan check must fail on a placed DEF with one cell moved into the notch.
check-floorplan-fails: $(STAGES)/3_place.def
	awk '/^COMPONENTS/{c=1} c && /PLACED/ && !done {sub(/\( [0-9]+ [0-9]+ \)/, "( 200000 200000 )"); done=1} 1' \
	  $(STAGES)/3_place.def > $(STAGES)/3_place_notch.def
	! $(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(STAGES)/3_place_notch.def

# early sign-off on the placed design
early: $(STAGES)/3_place.def
	signoff run signoff/wrp.toml --early $(STAGES)/3_place.def --out build/signoff-early

# continuous integration
ci:
	scripts/ci_steps.sh

.PHONY: check-floorplan-fails early ci

# netlist of the placed design, and its equivalence with the RTL
$(STAGES)/3_place.v: $(STAGES)/3_place.odb
	STAGE_DB=$< NETLIST_OUT=$@ $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_netlist.tcl RUN_LOG_NAME_STEM=3_place_netlist

equiv-placed: $(STAGES)/3_place.v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(STAGES)/3_place.v

.PHONY: equiv-placed
