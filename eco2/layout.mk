# Release 1.2 layout: the synchronizer change and then the link valids'
# change, as metal-only ECOs on release 1.1's routed database, which make
# rebuilds exactly.

ECO2_DIR ?= build/eco2
ECO2_WORK = $(ECO2_DIR)/flow
ECO2_STAGES = $(abspath $(ECO2_WORK))/results/asap7/wrp/eco2
ECO2_THREADS ?= 8
ECO2_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(ECO2_WORK)) FLOW_VARIANT=eco2 \
  OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(ECO2_THREADS) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
  SDC_FILE=$(abspath $(FLOW_SDC))

.PHONY: eco2 eco2-route

# The start is release 1.1's final database with its parasitics, which the
# synchronizer change reads to choose each third flop. The link valids'
# change follows on its result.
ECO2_SCRIPTS = $(addprefix flow/scripts/,eco_wiring.tcl eco_sync.tcl eco_link_reset.tcl)
$(ECO2_STAGES)/6_1_fill.odb: $(ECO_STAGES)/6_final.odb $(ECO_STAGES)/6_final.sdc $(ECO2_SCRIPTS)
	mkdir -p $(ECO2_STAGES)
	rm -f $(ECO2_STAGES)/6_*
	cp $(ECO_STAGES)/6_final.odb $(ECO2_STAGES)/6_0_start.odb
	cp $(ECO_STAGES)/6_final.sdc $(ECO2_STAGES)/6_0_start.sdc
	cp $(ECO_STAGES)/6_final.spef $(ECO2_STAGES)/6_0_start.spef
	$(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_sync.tcl RUN_LOG_NAME_STEM=6_0_eco
	mv $(ECO2_STAGES)/6_1_fill.odb $(ECO2_STAGES)/6_0_sync.odb
	ECO_START=6_0_sync.odb ECO_FREE_LAYERS="M1 M2 M3 M4 M5" ECO_ROUTING_LAYERS=M2-M5 \
	  $(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_link_reset.tcl RUN_LOG_NAME_STEM=6_0_link
	test -f $@
	cp $(ECO_STAGES)/6_final.sdc $(ECO2_STAGES)/6_1_fill.sdc
	cp $(ECO_STAGES)/6_final.sdc $(ECO2_STAGES)/6_final.sdc

eco2-route: $(ECO2_STAGES)/6_1_fill.odb

$(ECO2_STAGES)/6_final.odb: $(ECO2_STAGES)/6_1_fill.odb
	$(ECO2_ORFS) do-6_report
	$(ECO2_ORFS) do-gds

eco2: $(ECO2_STAGES)/6_final.odb

# The whole sign-off of release 1.2 and its own checks as on release 1.1, the
# MTBF, first-stage and slack reports (side by side, each in its own
# folder), and the hand-off views. Release 1.1's
# sign-off (make signoff-eco) runs first, since the reports compare the two.
ECO2_SIGNOFF_ARGS ?= --release
ECO2_SIGNOFF = $(ECO2_DIR)/signoff-full
ECO2_HANDOFF = $(ECO2_DIR)/handoff

.PHONY: signoff-eco2 eco2-handoff eco2-endpoints eco2-picture eco2-link-picture

signoff-eco2: eco2-synth
	$(MAKE) --no-print-directory eco2
	status=0; \
	signoff run signoff/wrp_eco2.toml --out $(ECO2_SIGNOFF) $(ECO2_SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(ECO2_STAGES)/6_final.odb CLOCK_SPEF=$(ECO2_STAGES)/6_final.spef \
	  CLOCK_LOG=6_clock_report_eco2 || status=1; \
	$(MAKE) --no-print-directory check-scan SCAN_PLACED=$(ECO2_STAGES)/6_final.odb SCAN_WORK=$(ECO2_CHECKS)/scan || status=1; \
	$(MAKE) --no-print-directory eco2-check-reset || status=1; \
	$(MAKE) --no-print-directory check-slvt SLVT_NETLIST=$(ECO2_SIGNOFF)/layout/final.v || status=1; \
	$(MAKE) --no-print-directory -j4 eco2-sync-report eco2-sync-fails eco2-first-stage-loads eco2-endpoints \
	  || status=1; \
	$(MAKE) --no-print-directory eco2-handoff || status=1; \
	exit $$status

# Slack before and after the change on the paths from both stage 2 flops and
# from the spare flops that became the third stages
ECO2_THIRD_STAGES ?= spare_regs_flop_0 spare_area17_flop_0

eco2-endpoints:
	mkdir -p $(ECO2_DIR)/endpoints
	scripts/eco_endpoints.py $(ECO_SIGNOFF) $(ECO2_SIGNOFF) --work $(ECO2_DIR)/endpoints \
	  --from 'u_apb.u_request_sync.stage2*' 'u_core_reset.stage2*' $(ECO2_THIRD_STAGES) > $(ECO2_DIR)/endpoints.rst
	cat $(ECO2_DIR)/endpoints.rst

# The views of release 1.1, with a GDS that gives the same bytes on every
# run. The abstract must equal release 1.1's byte for byte and pass the
# drop-in check against it.
ECO2_GDS_WRITE = HANDOFF_GDS_WRITE='python3 scripts/gds_time.py $$< $$@'

eco2-handoff:
	status=0; \
	$(MAKE) --no-print-directory handoff check-handoff check-handoff-fails HANDOFF_DIR=$(ECO2_HANDOFF) \
	  HANDOFF_STAGES=$(ECO2_STAGES) $(ECO2_GDS_WRITE) || status=1; \
	if cmp $(HANDOFF_DIR)/wrp.lef $(ECO2_HANDOFF)/wrp.lef; then \
	  echo "PASS abstract: $(ECO2_HANDOFF)/wrp.lef equals $(HANDOFF_DIR)/wrp.lef"; \
	else \
	  echo "FAIL abstract: $(ECO2_HANDOFF)/wrp.lef differs from $(HANDOFF_DIR)/wrp.lef"; status=1; \
	fi; \
	$(MAKE) --no-print-directory check-dropin check-dropin-fails DROPIN_REFERENCE=$(HANDOFF_DIR)/wrp.lef \
	  DROPIN_LEF=$(ECO2_HANDOFF)/wrp.lef DROPIN_WORK=build/dropin-eco2 || status=1; \
	$(MAKE) --no-print-directory check-gds-checksum check-gds-checksum-fails COMPACT_GDS=$(ECO2_HANDOFF)/wrp.gds \
	  COMPACT_GDS_SHA256=eco2/wrp.gds.sha256 COMPACT_HANDOFF_WORK=$(ECO2_HANDOFF)/work || status=1; \
	exit $$status

# close-up of the new nets for the documents
eco2-picture: $(ECO2_STAGES)/6_final.odb
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(addprefix $(PLATFORM_LEF)/,asap7_tech_1x_201209.lef $(CELL_LEFS) $(SRAM_LEFS))" \
	  DEF_IN=$(ECO2_STAGES)/6_final.def IMAGE_OUT=$(ECO2_STAGES)/eco2.png ECO_NETS_FILE=$(ECO2_STAGES)/6_0_eco_nets.txt \
	  openroad -gui -exit flow/scripts/eco_picture.tcl
	convert $(ECO2_STAGES)/eco2.png -resize 640x640 -colors 32 PNG8:doc/images/eco2.png

# the second issue's rst_n branches, gates and the nets that they joined
eco2-link-picture: $(ECO2_STAGES)/6_final.odb
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(addprefix $(PLATFORM_LEF)/,asap7_tech_1x_201209.lef $(CELL_LEFS) $(SRAM_LEFS))" \
	  DEF_IN=$(ECO2_STAGES)/6_final.def IMAGE_OUT=$(ECO2_STAGES)/eco2_link.png ECO_NETS_FILE=$(ECO2_STAGES)/6_0_link_nets.txt \
	  ECO_PICTURE_NETS_ONLY=1 \
	  openroad -gui -exit flow/scripts/eco_picture.tcl
	convert $(ECO2_STAGES)/eco2_link.png -resize 640x640 -colors 32 PNG8:doc/images/eco2_link.png
