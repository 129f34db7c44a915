# Release 2.0: the 1.2 GHz speed grade (level wrp_1200). Its sources are
# release 1.1's patched copy (eco/) with the grade's own patches on top, so
# that a reader sees in grade1200/*.patch exactly what changed for timing.

GRADE_DIR ?= build/grade1200
GRADE_SRC = $(GRADE_DIR)/src
GRADE_PATCHES = $(sort $(wildcard grade1200/*.patch))
# what the grade's patches may touch: release 1.1's RTL and unit tests, and
# the constraints and flow of release 1.0
GRADE_FROM_ECO = rtl tests/unit
GRADE_COPIED = constraints flow
GRADE_COPIED_FILES := $(shell find $(GRADE_COPIED) -type f 2>/dev/null)

.PHONY: grade-src

# The copy is made again whenever a patch, 1.1's copy or a copied file
# changes, so it always equals the committed sources with the patches applied.
grade-src: $(GRADE_SRC)/.patched

# It is written in a scratch folder and then copied over by content, so
# that a file whose content stays keeps its date and the layout stages that
# read it are not run again.
$(GRADE_SRC)/.patched: $(ECO_SRC)/.patched $(GRADE_PATCHES) $(GRADE_COPIED_FILES) grade1200/grade.mk
	rm -rf $(GRADE_DIR)/src.new
	mkdir -p $(GRADE_DIR)/src.new $(GRADE_SRC)
	cd $(ECO_SRC) && cp -r --parents $(GRADE_FROM_ECO) $(abspath $(GRADE_DIR))/src.new/
	cp -r --parents $(GRADE_COPIED) $(GRADE_DIR)/src.new/
	for p in $(GRADE_PATCHES); do \
	  patch --quiet --no-backup-if-mismatch -p1 -d $(GRADE_DIR)/src.new < $$p || exit 1; \
	done
	! find $(GRADE_DIR)/src.new -name '*.rej' -o -name '*.orig' | grep .
	rsync -r --checksum --delete --exclude .patched $(GRADE_DIR)/src.new/ $(GRADE_SRC)/
	rm -rf $(GRADE_DIR)/src.new
	touch $@

# The grade's unit testbenches. The copy holds no SRAM models, so the
# repository's own are used.
GRADE_UNITS = $(GRADE_DIR)/units

.PHONY: grade-units
grade-units: $(GRADE_SRC)/.patched
	$(MAKE) --no-print-directory -C $(GRADE_SRC)/tests/unit BUILD=$(abspath $(GRADE_UNITS)) MACROS=$(CURDIR)/macros

# the unit runs against the mutants that the top-level bench lets through
GRADE_UNIT_MUTANTS = $(GRADE_DIR)/unit-mutants

.PHONY: grade-unit-mutants
grade-unit-mutants: $(GRADE_SRC)/.patched
	BUILD=$(abspath $(GRADE_UNIT_MUTANTS)) MACROS=$(CURDIR)/macros python3 $(GRADE_SRC)/tests/unit/run_mutants.py

# synthesis of the grade's RTL at its period
GRADE_RTL = $(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(SYNTH_RTL))
GRADE_SYNTH = $(GRADE_DIR)/synth

.PHONY: grade-synth
grade-synth: $(GRADE_SRC)/.patched
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(GRADE_SYNTH) SYNTH_RTL="$(GRADE_RTL)" \
	  SYNTH_SDC=$(GRADE_SRC)/constraints/wrp_func.sdc

# The grade keeps release 1.1's pins, which are those that release 1.0's
# pin placement wrote.
GRADE_PINS := $(STAGES)/3_2_place_iop.tcl

$(GRADE_PINS): flow-tool $(STAGES)/1_2_yosys.v $(STAGES)/1_2_yosys.sdc
	$(ORFS) $(STAGES)/3_2_place_iop.odb

# The layout flow of the grade: the targets of the main Makefile on the
# grade's netlist, flow copy, constraints and work folder, for example
# make grade-place, grade-finish or grade-check-floorplan.
GRADE_WORK = $(GRADE_DIR)/flow
GRADE_STAGES = $(abspath $(GRADE_WORK))/results/asap7/wrp/base
GRADE_VARS = LAYOUT_FLOW=$(GRADE_SRC)/flow LAYOUT_CONSTRAINTS=$(GRADE_SRC)/constraints \
  SYNTH_NETLIST=$(GRADE_SYNTH)/wrp.v SYNTH_DIR=$(GRADE_SYNTH) SYNTH_RTL="$(GRADE_RTL)" \
  SYNTH_SDC=$(GRADE_SRC)/constraints/wrp_func.sdc FLOW_WORK=$(GRADE_WORK) \
  EARLY_TOML=signoff/wrp_1200.toml EARLY_OUT=$(GRADE_DIR)/signoff-early \
  GRADE_PINS=$(GRADE_PINS) FOOTPRINT_TCL=$(GRADE_PINS) EQUIV_DIR=$(GRADE_DIR)/equiv \
  ROUTED_PICTURE=doc/images/routed_1200.png

GRADE_TARGETS = floorplan place ci-flow place-report picture check-floorplan check-floorplan-fails early \
  equiv-placed cts route finish clock-report hold-report picture-routed
.PHONY: $(addprefix grade-,$(GRADE_TARGETS))
$(addprefix grade-,$(GRADE_TARGETS)): grade-%: grade-synth $(GRADE_PINS)
	$(MAKE) --no-print-directory $* $(GRADE_VARS)

# The whole sign-off of release 2.0 on its final layout, its own checks as
# on release 1.0, the hand-off views, and the drop-in check of its abstract
# against release 1.1's (make signoff builds that one first). The grade's
# record in runs/signoff.csv is renewed with GRADE_SIGNOFF_ARGS=--record.
GRADE_SIGNOFF_ARGS ?= --release
GRADE_SIGNOFF = $(GRADE_DIR)/signoff-full
GRADE_CHECKS = build/checks/grade1200
GRADE_HANDOFF = HANDOFF_DIR=$(GRADE_DIR)/handoff HANDOFF_STAGES=$(GRADE_STAGES) \
  HANDOFF_CONSTRAINTS=$(GRADE_SRC)/constraints

.PHONY: signoff-grade grade-handoff
signoff-grade: grade-finish
	status=0; \
	signoff run signoff/wrp_1200.toml --out $(GRADE_SIGNOFF) $(GRADE_SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory grade-check-floorplan CHECK_DEF=$(GRADE_STAGES)/3_place.def || status=1; \
	$(MAKE) --no-print-directory grade-clock-report || status=1; \
	$(MAKE) --no-print-directory check-scan SCAN_PLACED=$(GRADE_STAGES)/6_final.odb SCAN_WORK=$(GRADE_CHECKS)/scan \
	  || status=1; \
	$(MAKE) --no-print-directory check-reset RESET_RTL="$(sort $(wildcard $(GRADE_SRC)/rtl/*.sv))" \
	  RESET_WORK=$(GRADE_CHECKS)/reset || status=1; \
	$(MAKE) --no-print-directory check-slvt SLVT_NETLIST=$(GRADE_SIGNOFF)/layout/final.v || status=1; \
	$(MAKE) --no-print-directory grade-handoff || status=1; \
	exit $$status

# hand-off views of release 2.0, checked as release 1.1's, and held to them
grade-handoff:
	status=0; \
	$(MAKE) --no-print-directory handoff check-handoff check-handoff-fails $(GRADE_HANDOFF) || status=1; \
	$(MAKE) --no-print-directory check-dropin check-dropin-fails DROPIN_LEF=$(GRADE_DIR)/handoff/wrp.lef || status=1; \
	exit $$status

# Release 1.1's routed block timed with the grade's constraints, failing
# endpoints by path class and by unit (the baseline of the grade)
GRADE_BASELINE_FROM ?= $(ECO_SIGNOFF)
.PHONY: grade-baseline
grade-baseline: $(GRADE_SRC)/.patched
	scripts/timing_classes.py $(GRADE_BASELINE_FROM) --sdc $(GRADE_SRC)/constraints/wrp_func.sdc \
	  --work $(GRADE_DIR)/baseline > $(GRADE_DIR)/baseline.rst
	cat $(GRADE_DIR)/baseline.rst

# resolution time and MTBF of the synchronizers on the layouts of release
# 1.1 and the 1.2 GHz grade, for the integration notes
SYNC_REPORT_FROM ?= $(ECO_SIGNOFF) $(GRADE_SIGNOFF)
.PHONY: sync-report
sync-report:
	scripts/sync_resolution.py $(SYNC_REPORT_FROM) --work $(GRADE_DIR)/sync-report > $(GRADE_DIR)/sync-report.rst
	cat $(GRADE_DIR)/sync-report.rst
