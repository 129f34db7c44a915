# Release 2.1: the 1.2 GHz grade with its power recovered (level
# wrp_1200_lp). Its sources are release 2.0's patched copy with the patches
# of grade1200lp/ on top, so that a reader sees in grade1200lp/*.patch
# exactly what changed for power.

LP_DIR ?= build/grade1200lp
LP_SRC = $(LP_DIR)/src
LP_PATCHES = $(sort $(wildcard grade1200lp/*.patch))

.PHONY: lp-src

# written in a scratch folder and copied over by content, as the grade's copy
lp-src: $(LP_SRC)/.patched

$(LP_SRC)/.patched: $(GRADE_SRC)/.patched $(LP_PATCHES) grade1200lp/lp.mk
	rm -rf $(LP_DIR)/src.new
	mkdir -p $(LP_DIR)/src.new $(LP_SRC)
	cd $(GRADE_SRC) && cp -r . $(abspath $(LP_DIR))/src.new/
	rm -f $(LP_DIR)/src.new/.patched
	for p in $(LP_PATCHES); do \
	  patch --quiet --no-backup-if-mismatch -p1 -d $(LP_DIR)/src.new < $$p || exit 1; \
	done
	! find $(LP_DIR)/src.new -name '*.rej' -o -name '*.orig' | grep .
	rsync -r --checksum --delete --exclude .patched $(LP_DIR)/src.new/ $(LP_SRC)/
	rm -rf $(LP_DIR)/src.new
	touch $@

# unit testbenches and the unit runs against the top bench's survivors
LP_UNITS = $(LP_DIR)/units
LP_UNIT_MUTANTS = $(LP_DIR)/unit-mutants

.PHONY: lp-units lp-unit-mutants
lp-units: $(LP_SRC)/.patched
	$(MAKE) --no-print-directory -C $(LP_SRC)/tests/unit BUILD=$(abspath $(LP_UNITS)) MACROS=$(CURDIR)/macros

lp-unit-mutants: $(LP_SRC)/.patched
	BUILD=$(abspath $(LP_UNIT_MUTANTS)) MACROS=$(CURDIR)/macros python3 $(LP_SRC)/tests/unit/run_mutants.py

# synthesis at the grade's period
LP_RTL = $(patsubst rtl/%,$(LP_SRC)/rtl/%,$(SYNTH_RTL))
LP_SYNTH = $(LP_DIR)/synth

.PHONY: lp-synth
lp-synth: $(LP_SRC)/.patched
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(LP_SYNTH) SYNTH_RTL="$(LP_RTL)" \
	  SYNTH_SDC=$(LP_SRC)/constraints/wrp_func.sdc

# The layout flow, with release 1.0's pins as the grade's, for example
# make lp-place, lp-finish or lp-check-floorplan.
LP_WORK = $(LP_DIR)/flow
LP_STAGES = $(abspath $(LP_WORK))/results/asap7/wrp/base
LP_VARS = LAYOUT_FLOW=$(LP_SRC)/flow LAYOUT_CONSTRAINTS=$(LP_SRC)/constraints \
  SYNTH_NETLIST=$(LP_SYNTH)/wrp.v SYNTH_DIR=$(LP_SYNTH) SYNTH_RTL="$(LP_RTL)" \
  SYNTH_SDC=$(LP_SRC)/constraints/wrp_func.sdc FLOW_WORK=$(LP_WORK) \
  EARLY_TOML=signoff/wrp_1200_lp.toml EARLY_OUT=$(LP_DIR)/signoff-early \
  GRADE_PINS=$(GRADE_PINS) FOOTPRINT_TCL=$(GRADE_PINS) EQUIV_DIR=$(LP_DIR)/equiv \
  ROUTED_PICTURE=doc/images/routed_1200_lp.png

.PHONY: $(addprefix lp-,$(GRADE_TARGETS))
$(addprefix lp-,$(GRADE_TARGETS)): lp-%: lp-synth $(GRADE_PINS)
	$(MAKE) --no-print-directory $* $(LP_VARS)

# The whole sign-off of release 2.1, its own checks as on release 2.0, the
# hand-off views, and the drop-in check of its abstract against release
# 2.0's (make signoff builds that one first). LP_SIGNOFF_ARGS=--record renews
# the record in runs/signoff.csv.
LP_SIGNOFF_ARGS ?= --release
LP_SIGNOFF = $(LP_DIR)/signoff-full
LP_CHECKS = build/checks/grade1200lp
LP_HANDOFF = HANDOFF_DIR=$(LP_DIR)/handoff HANDOFF_STAGES=$(LP_FIX_STAGES) \
  HANDOFF_CONSTRAINTS=$(LP_FIX_SRC)/constraints

.PHONY: signoff-lp lp-handoff
signoff-lp: lp-finish
	$(MAKE) --no-print-directory lpfix lpfix-synth
	status=0; \
	signoff run signoff/wrp_1200_lp.toml --out $(LP_SIGNOFF) $(LP_SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory lp-check-floorplan CHECK_DEF=$(LP_STAGES)/3_place.def || status=1; \
	$(MAKE) --no-print-directory lp-clock-report CLOCK_DB=$(LP_FIX_STAGES)/6_final.odb \
	  CLOCK_SPEF=$(LP_FIX_STAGES)/6_final.spef || status=1; \
	$(MAKE) --no-print-directory check-scan SCAN_PLACED=$(LP_FIX_STAGES)/6_final.odb SCAN_WORK=$(LP_CHECKS)/scan \
	  || status=1; \
	$(MAKE) --no-print-directory check-reset RESET_RTL="$(sort $(wildcard $(LP_FIX_SRC)/rtl/*.sv))" \
	  RESET_WORK=$(LP_CHECKS)/reset || status=1; \
	$(MAKE) --no-print-directory check-slvt SLVT_NETLIST=$(LP_SIGNOFF)/layout/final.v || status=1; \
	$(MAKE) --no-print-directory lp-handoff || status=1; \
	exit $$status

lp-handoff:
	status=0; \
	$(MAKE) --no-print-directory handoff check-handoff check-handoff-fails $(LP_HANDOFF) || status=1; \
	$(MAKE) --no-print-directory check-dropin check-dropin-fails DROPIN_REFERENCE=$(GRADE_DIR)/handoff/wrp.lef \
	  DROPIN_LEF=$(LP_DIR)/handoff/wrp.lef DROPIN_WORK=build/dropin-lp || status=1; \
	exit $$status

# The ten worst setup paths at SS and hold paths at FF of a sign-off, with
# their clock paths and cell make-up, for a run record. Release 2.0's by
# default.
WORST_FROM ?= $(GRADE_DIR)/signoff-full
WORST_OUT ?= build/worst-paths/worst_paths.rst

.PHONY: worst-paths
worst-paths:
	scripts/worst_paths.py $(WORST_FROM) --out $(WORST_OUT) --work build/worst-paths/work

# Power of a sign-off by part of the design (release 2.0's by default), and
# the SRAM reads and writes per clock of an RTL copy on the reference
# workload, counted in the locked testbench.
POWER_FROM ?= $(GRADE_DIR)/signoff-full
POWER_OUT ?= build/power-breakdown/power_breakdown.rst
ACCESS_SRC ?= $(GRADE_SRC)
ACCESS_WORK ?= build/sram-access/$(notdir $(patsubst %/src,%,$(ACCESS_SRC)))

.PHONY: power-breakdown sram-access
power-breakdown:
	mkdir -p $(dir $(POWER_OUT))
	scripts/power_breakdown.py $(POWER_FROM) --out $(POWER_OUT)

sram-access: $(ACCESS_SRC)/.patched $(ECO_SRC)/.patched
	mkdir -p $(ACCESS_WORK)
	scripts/sram_access.py --src $(ACCESS_SRC) --bench $(ECO_SRC)/tb --out $(ACCESS_WORK) \
	  --report $(ACCESS_WORK)/sram_access.rst

# The sign-off's power check on a second workload, the bench run with the
# largest share of inset pixels, for release 2.0 and release 2.1 from their
# final layouts, and the inset share of each bench case.
INSET_CASES = reference random1 random2 backtoback gradient small capacity

.PHONY: lp-power-inset inset-share
lp-power-inset:
	status=0; \
	signoff run signoff/wrp_1200_inset.toml --only power --out $(GRADE_DIR)/signoff-inset || status=1; \
	signoff run signoff/wrp_1200_lp_inset.toml --only power --out $(LP_DIR)/signoff-inset || status=1; \
	exit $$status

inset-share: $(ECO_SRC)/.patched
	scripts/inset_share.py --model $(ECO_SRC)/model/wrp_model.py $(addprefix tests/cases/,$(INSET_CASES))

# tau and T0 of the synchronizer flop from transistor-level simulation, and
# the MTBF of both grades from them and the resolution times of the
# sign-off layouts
SYNC_TAU_DIR ?= build/sync-tau

.PHONY: sync-tau
sync-tau:
	mkdir -p $(SYNC_TAU_DIR)
	scripts/sync_tau.py --work $(SYNC_TAU_DIR) --layouts $(SYNC_REPORT_FROM) > $(SYNC_TAU_DIR)/sync-tau.rst
	cat $(SYNC_TAU_DIR)/sync-tau.rst

# MTBF of release 2.1's synchronizers at SS and TT from the resolution times
# of its sign-off layout, with the tau and T0 measured in run 033. The
# request and rst_n synchronizers on clk have three flops.
LP_SYNC_FROM ?= $(LP_SIGNOFF)
LP_SYNC_DIR ?= $(LP_DIR)/sync-report
LP_SYNC_CONFIG ?= signoff/wrp_1200_lp.toml
LP_SYNC_THREE_FLOP ?= u_core_reset u_apb.u_request_sync
SYNC_TAU_SS ?= 21.205
SYNC_T0_SS ?= 6.754
SYNC_TAU_TT ?= 12.926
SYNC_T0_TT ?= 3.281
LP_SYNC_ARGS = --config $(LP_SYNC_CONFIG) $(if $(strip $(LP_SYNC_THREE_FLOP)),--three-flop $(LP_SYNC_THREE_FLOP))

.PHONY: lp-sync-report
lp-sync-report:
	for signoff in $(LP_SYNC_FROM); do \
	  test -f $$signoff/report.json || { echo "$$signoff has no report.json"; exit 1; }; \
	done
	mkdir -p $(LP_SYNC_DIR)
	scripts/sync_resolution.py $(LP_SYNC_FROM) --work $(LP_SYNC_DIR)/SS --corners SS --tau $(SYNC_TAU_SS) \
	  --t0 $(SYNC_T0_SS) $(LP_SYNC_ARGS) > $(LP_SYNC_DIR)/sync-report-SS.rst
	scripts/sync_resolution.py $(LP_SYNC_FROM) --work $(LP_SYNC_DIR)/TT --corners TT --tau $(SYNC_TAU_TT) \
	  --t0 $(SYNC_T0_TT) $(LP_SYNC_ARGS) > $(LP_SYNC_DIR)/sync-report-TT.rst
	cat $(LP_SYNC_DIR)/sync-report-SS.rst $(LP_SYNC_DIR)/sync-report-TT.rst
