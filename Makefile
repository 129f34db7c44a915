# wrp: synthesis, layout through placement, and their checks

FLOW_HOME ?= /opt/orfs/flow

# synthesis, and the tools that run each step
-include tools/flow.mk
-include tools/checks.mk
-include tools/eco_bench.mk

# layout flow: its settings and scripts, and the constraints of the grade
# (release 2.0 points these at its patched copies)
LAYOUT_FLOW ?= flow
LAYOUT_CONSTRAINTS ?= constraints
SYNTH_NETLIST ?= build/synth/wrp.v
FLOW_SDC ?= $(LAYOUT_CONSTRAINTS)/wrp_func.sdc
FLOW_WORK ?= build/flow
STAGES = $(abspath $(FLOW_WORK))/results/asap7/wrp/base
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS = asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
SRAM_LEFS = fakeram_256x128.lef fakeram_256x64.lef

# The flow would synthesize again on every call, so the netlist and SDC go in
# by hand and make is told to leave them alone (-o). A new netlist or SDC
# drops the database made from the old one.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(LAYOUT_FLOW))/config.mk WORK_HOME=$(abspath $(FLOW_WORK)) \
  OPENROAD_EXE=$(OPENROAD_EXE) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) \
  -o $(STAGES)/1_2_yosys.v -o $(STAGES)/1_2_yosys.sdc

.PHONY: floorplan place place-report ci-flow picture check-floorplan flow-tool cts route finish signoff clock-report picture-routed

flow-tool:
	@test -n "$(OPENROAD_EXE)" && test -x "$(OPENROAD_EXE)" \
	  || { echo "no place-and-route tool: tools/flow.mk must set OPENROAD_EXE"; exit 1; }

# The copies are compared by content, since SYNTH_NETLIST and FLOW_SDC may
# name another file that is older than the copy.
$(STAGES)/1_2_yosys.v: $(SYNTH_NETLIST) stage-inputs
	mkdir -p $(STAGES)
	cmp -s $< $@ || { cp $< $@ && rm -f $(STAGES)/1_synth.odb; }

$(STAGES)/1_2_yosys.sdc: $(FLOW_SDC) stage-inputs
	mkdir -p $(STAGES)
	cmp -s $< $@ || { cp $< $@ && rm -f $(STAGES)/1_synth.odb; }

.PHONY: stage-inputs
stage-inputs:

floorplan: flow-tool $(STAGES)/1_2_yosys.v $(STAGES)/1_2_yosys.sdc
	$(ORFS) floorplan

place: flow-tool $(STAGES)/1_2_yosys.v $(STAGES)/1_2_yosys.sdc
	$(ORFS) place

# CI: through global placement, then the checks that stop a landing
ci-flow: flow-tool $(STAGES)/1_2_yosys.v $(STAGES)/1_2_yosys.sdc
	$(ORFS) $(STAGES)/3_3_place_gp.odb
	STAGE_DB=$(STAGES)/3_3_place_gp.odb FLOW_SDC=$(abspath $(FLOW_SDC)) \
	  $(ORFS) run RUN_SCRIPT=$(abspath $(LAYOUT_FLOW))/scripts/flow_checks.tcl RUN_LOG_NAME_STEM=3_3_flow_checks

# timing at both corners, area and a trial global route of the placed design
place-report: $(STAGES)/3_place.odb
	STAGE_DB=$(STAGES)/3_place.odb STAGE_SDC=$(STAGES)/3_place.sdc \
	  $(ORFS) run RUN_SCRIPT=$(abspath $(LAYOUT_FLOW))/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_place_report

# layout pictures: the placed design, and the routed one for the documents
PICTURE = QT_QPA_PLATFORM=offscreen LEF_FILES="$(addprefix $(PLATFORM_LEF)/,asap7_tech_1x_201209.lef $(CELL_LEFS) $(SRAM_LEFS))" \
  openroad -gui -exit flow/scripts/picture.tcl
picture: $(STAGES)/3_place.def
	DEF_IN=$(STAGES)/3_place.def IMAGE_OUT=$(STAGES)/3_place.png PICTURE_LAYERS="M1" PICTURE_WIRES=0 $(PICTURE)
	convert $(STAGES)/3_place.png -resize 640x640 -colors 32 PNG8:$(STAGES)/placed.png

ROUTED_PICTURE ?= doc/images/routed.png
picture-routed: $(STAGES)/6_final.def
	mkdir -p doc/images
	DEF_IN=$(STAGES)/6_final.def IMAGE_OUT=$(STAGES)/6_final.png PICTURE_LAYERS="M1 M2 M3 M4 M5 M6 M7" PICTURE_WIRES=1 \
	  $(PICTURE)
	convert $(STAGES)/6_final.png -resize 640x640 -colors 32 PNG8:$(ROUTED_PICTURE)

$(STAGES)/3_place.def: $(STAGES)/3_place.odb
	STAGE_DB=$< DEF_OUT=$@ $(ORFS) run RUN_SCRIPT=$(abspath $(LAYOUT_FLOW))/scripts/write_def.tcl RUN_LOG_NAME_STEM=3_place_def

# floorplan and scan targets, on the design after detailed placement
# Each level holds its placed design to its own utilization target, in % of
# the L core: 54 for releases 1.0 to 2.1, whose outline was sized for it.
CHECK_DEF ?= $(STAGES)/3_place.def
UTILIZATION_TARGET ?= 54
check-floorplan: $(CHECK_DEF)
	python3 scripts/check_floorplan.py --def $(CHECK_DEF) --config $(LAYOUT_FLOW)/config.mk \
	  --utilization $(UTILIZATION_TARGET) --lef $(addprefix $(PLATFORM_LEF)/,$(CELL_LEFS) $(SRAM_LEFS))

# The floorplan check must fail on a placed DEF with one cell moved into the notch.
check-floorplan-fails: $(STAGES)/3_place.def
	awk '/^COMPONENTS/{c=1} c && /PLACED/ && !done {sub(/\( [0-9]+ [0-9]+ \)/, "( 200000 200000 )"); done=1} 1' \
	  $(STAGES)/3_place.def > $(STAGES)/3_place_notch.def
	! $(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(STAGES)/3_place_notch.def

# early sign-off on the placed design
EARLY_TOML ?= signoff/wrp.toml
EARLY_OUT ?= build/signoff-early
early: $(STAGES)/3_place.def
	signoff run $(EARLY_TOML) --early $(STAGES)/3_place.def --out $(EARLY_OUT)

# continuous integration
ci:
	scripts/ci_steps.sh

.PHONY: check-floorplan-fails early ci

# netlist of the placed design, and its equivalence with the RTL
$(STAGES)/3_place.v: $(STAGES)/3_place.odb
	STAGE_DB=$< NETLIST_OUT=$@ $(ORFS) run RUN_SCRIPT=$(abspath $(LAYOUT_FLOW))/scripts/write_netlist.tcl RUN_LOG_NAME_STEM=3_place_netlist

equiv-placed: $(STAGES)/3_place.v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(STAGES)/3_place.v

.PHONY: equiv-placed

# Clock tree, routing and finish. Each stage leaves its database in $(STAGES),
# and a call redoes only the stages whose inputs, settings or hooks changed.
# The tree is the project's own step (flow/scripts/cts.tcl) in place of the
# flow's, and the flow goes on from the database that it writes.
$(STAGES)/3_place.odb: flow-tool $(STAGES)/1_2_yosys.v $(STAGES)/1_2_yosys.sdc
	$(ORFS) place

$(STAGES)/4_1_cts.odb: $(STAGES)/3_place.odb $(addprefix $(LAYOUT_FLOW)/,cts.mk scripts/cts.tcl scripts/post_cts.tcl \
  scripts/scan_order.tcl) $(LAYOUT_CONSTRAINTS)/wrp_flow.sdc
	rm -f $@ $(STAGES)/4_cts.sdc
	$(ORFS) run RUN_SCRIPT=$(abspath $(LAYOUT_FLOW))/scripts/cts.tcl RUN_LOG_NAME_STEM=4_1_cts
	test -f $@

cts: $(STAGES)/4_1_cts.odb
	$(ORFS) $(STAGES)/4_cts.odb

route: cts
	$(ORFS) route

finish: route
	$(ORFS) finish

# clock skew, insertion delay and clock-pin slew at every corner
# (CLOCK_SPEF empty: placement estimates, for a database before routing)
CLOCK_DB ?= $(STAGES)/6_final.odb
CLOCK_SPEF ?= $(STAGES)/6_final.spef
CLOCK_SLEW_LIMIT ?= 60
CLOCK_SKEW_LIMIT ?= 100
CLOCK_INSERTION_LIMIT ?= 400
CLOCK_LOG ?= 6_clock_report
clock-report: $(CLOCK_DB)
	STAGE_DB=$(abspath $(CLOCK_DB)) CLOCK_SPEF=$(if $(CLOCK_SPEF),$(abspath $(CLOCK_SPEF))) \
	  CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	  CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) FLOW_CONSTRAINTS=$(abspath $(LAYOUT_CONSTRAINTS)/wrp_func.sdc) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=$(CLOCK_LOG)

# hold buffers by kind of path, and the clock arrival difference and distance
# between scan chain neighbours, at the fast corner
HOLD_DB ?= $(STAGES)/6_final.odb
HOLD_SPEF ?= $(STAGES)/6_final.spef
hold-report: $(HOLD_DB)
	STAGE_DB=$(abspath $(HOLD_DB)) HOLD_SPEF=$(if $(HOLD_SPEF),$(abspath $(HOLD_SPEF))) \
	  FLOW_CONSTRAINTS=$(abspath $(LAYOUT_CONSTRAINTS)/wrp_flow.sdc) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/hold_report.tcl RUN_LOG_NAME_STEM=6_hold_report

.PHONY: hold-report

# worst paths, the advance net and the broadcast nets of the last whole
# sign-off, for its run record
PATH_REPORT_FROM ?= build/signoff-full
path-report:
	scripts/path_report.py $(PATH_REPORT_FROM) --work build/path-report

.PHONY: path-report

# Release 1.0: the whole sign-off on the final layout and the project's own
# checks, with the link and scan-shift checks of the second issues. Release 1.1 then follows from it (eco/eco.mk): the ECO, its
# sign-off with the release bars, its own checks and the hand-off views.
# Release 1.2 (eco2/eco2.mk) is the next ECO, on release 1.1's layout, and
# its abstract must equal release 1.1's. Release 2.0, the 1.2 GHz grade, follows (grade1200/grade.mk), since its
# abstract is held to release 1.1's, then release 2.1 (grade1200lp/lp.mk),
# held to release 2.0's, and release 3.0 (compact/compact.mk) comes last,
# its abstract held to release 2.1's by edge role.
# Each sign-off run takes about 36 GB, so they run one after the other, and
# nothing else large should run beside them.
# SIGNOFF_ARGS=--record and ECO_SIGNOFF_ARGS=--record (or the other
# levels' *_SIGNOFF_ARGS; a run without the release bars, which compare with
# the record) renew
# runs/signoff.csv after a change that moves the figures.
SIGNOFF_ARGS ?=
signoff: finish
	status=0; \
	signoff run signoff/wrp.toml --out build/signoff-full $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(STAGES)/3_place.def || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory check-scan SCAN_PLACED=$(STAGES)/6_final.odb SCAN_WORK=build/checks/scan-final || status=1; \
	$(MAKE) --no-print-directory check-reset || status=1; \
	$(MAKE) --no-print-directory check-slvt SLVT_NETLIST=build/signoff-full/layout/final.v || status=1; \
	scripts/check_fails.sh final || status=1; \
	$(MAKE) --no-print-directory fixes-checks fixes-checks-fails || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	$(MAKE) --no-print-directory signoff-eco2 || status=1; \
	$(MAKE) --no-print-directory signoff-grade || status=1; \
	$(MAKE) --no-print-directory signoff-lp || status=1; \
	$(MAKE) --no-print-directory signoff-compact || status=1; \
	exit $$status

# each own check on a bad input, expected to fail
check-fails:
	scripts/check_fails.sh final

.PHONY: check-fails

include flow/handoff.mk
include eco/eco.mk
include grade1200/grade.mk grade1200/dropin.mk grade1200lp/lp.mk compact/compact.mk
include eco2/eco2.mk fixes/fixes.mk
