# Release 1.1: the falloff range change as patches on a copy of the frozen
# sources, and as a metal-only ECO on release 1.0's routed database.

ECO_DIR ?= build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
# what the patches may touch, copied whole
ECO_COPIED = rtl model tb tests/unit tests/model tests/reset
ECO_COPIED_FILES := $(shell find $(ECO_COPIED) -type f 2>/dev/null)

.PHONY: eco-src

# The copy is made again whenever a patch or a copied file changes, so it
# always equals the committed sources with the patches applied.
eco-src: $(ECO_SRC)/.patched

$(ECO_SRC)/.patched: $(ECO_PATCHES) $(ECO_COPIED_FILES) eco/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_COPIED) $(ECO_SRC)/
	for p in $(ECO_PATCHES); do \
	  patch --quiet --no-backup-if-mismatch -p1 -d $(ECO_SRC) < $$p || exit 1; \
	done
	! find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep .
	touch $@

# synthesis of the patched RTL, the reference of the ECO's equivalence
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(SYNTH_RTL))

.PHONY: eco-synth
eco-synth: $(ECO_SRC)/.patched
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_DIR)/synth SYNTH_RTL="$(ECO_RTL)"

# The ECO stage starts from release 1.0's routed database, which make
# rebuilds exactly, and writes 6_1_fill.odb of its own flow variant. The
# flow's final report and GDS merge then write 6_final.* as for 1.0.
ECO_WORK = $(ECO_DIR)/flow
ECO_STAGES = $(abspath $(ECO_WORK))/results/asap7/wrp/eco
ECO_THREADS ?= 8
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(ECO_WORK)) FLOW_VARIANT=eco \
  OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(ECO_THREADS) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
  SDC_FILE=$(abspath $(FLOW_SDC))

.PHONY: eco eco-route

ECO_BASE = $(abspath $(FLOW_WORK))/results/asap7/wrp/base

$(ECO_STAGES)/6_1_fill.odb: $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.sdc flow/scripts/eco_falloff.tcl
	mkdir -p $(ECO_STAGES)
	rm -f $(ECO_STAGES)/6_*
	cp $(ECO_BASE)/6_final.odb $(ECO_STAGES)/6_0_start.odb
	cp $(ECO_BASE)/6_final.sdc $(ECO_STAGES)/6_0_start.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_falloff.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -f $@
	cp $(ECO_BASE)/6_final.sdc $(ECO_STAGES)/6_1_fill.sdc
	cp $(ECO_BASE)/6_final.sdc $(ECO_STAGES)/6_final.sdc

eco-route: $(ECO_STAGES)/6_1_fill.odb

$(ECO_STAGES)/6_final.odb: $(ECO_STAGES)/6_1_fill.odb
	$(ECO_ORFS) do-6_report
	$(ECO_ORFS) do-gds

eco: $(ECO_STAGES)/6_final.odb

# The whole sign-off of release 1.1, its own checks on the ECO's layout
# (not the floorplan check, which reads the placed design that the ECO keeps),
# the 1.0 bench on the ECO's netlist, and the hand-off views of 1.1. Release
# 1.0's sign-off (make signoff) runs first, since the slack table compares
# the two.
ECO_SIGNOFF_ARGS ?= --release
ECO_SIGNOFF = build/signoff-eco
ECO_CHECKS = build/checks/eco

.PHONY: signoff-eco eco-endpoints

eco-endpoints:
	scripts/eco_endpoints.py build/signoff-full $(ECO_SIGNOFF) --work $(ECO_DIR)/endpoints > $(ECO_DIR)/endpoints.rst
	cat $(ECO_DIR)/endpoints.rst

signoff-eco: eco-synth
	$(MAKE) --no-print-directory eco
	status=0; \
	signoff run signoff/wrp_eco.toml --out $(ECO_SIGNOFF) $(ECO_SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(ECO_STAGES)/6_final.odb CLOCK_SPEF=$(ECO_STAGES)/6_final.spef \
	  CLOCK_LOG=6_clock_report_eco || status=1; \
	$(MAKE) --no-print-directory check-scan SCAN_PLACED=$(ECO_STAGES)/6_final.odb SCAN_WORK=$(ECO_CHECKS)/scan || status=1; \
	$(MAKE) --no-print-directory check-reset RESET_RTL="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))" \
	  RESET_WORK=$(ECO_CHECKS)/reset || status=1; \
	$(MAKE) --no-print-directory check-slvt SLVT_NETLIST=$(ECO_SIGNOFF)/layout/final.v || status=1; \
	$(MAKE) --no-print-directory eco-old-bench ECO_NETLIST=$(ECO_SIGNOFF)/layout/final.v || status=1; \
	$(MAKE) --no-print-directory eco-endpoints || status=1; \
	$(MAKE) --no-print-directory handoff check-handoff check-handoff-fails HANDOFF_STAGES=$(ECO_STAGES) || status=1; \
	exit $$status

# close-up of the ECO's new nets for the documents
.PHONY: eco-picture
eco-picture: $(ECO_STAGES)/6_final.odb
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(addprefix $(PLATFORM_LEF)/,asap7_tech_1x_201209.lef $(CELL_LEFS) $(SRAM_LEFS))" \
	  DEF_IN=$(ECO_STAGES)/6_final.def IMAGE_OUT=$(ECO_STAGES)/eco.png openroad -gui -exit flow/scripts/eco_picture.tcl
	convert $(ECO_STAGES)/eco.png -resize 640x640 -colors 32 PNG8:doc/images/eco.png
