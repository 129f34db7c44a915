# Release 3.0: the 1.2 GHz grade on the next chip's compact outline (level
# wrp_1200_compact). Its sources are release 2.1's patched copy with the
# patches of compact/ on top, so that a reader sees in compact/*.patch
# exactly what changed for the outline.

COMPACT_DIR ?= build/compact
COMPACT_SRC = $(COMPACT_DIR)/src
COMPACT_PATCHES = $(sort $(wildcard compact/*.patch))

.PHONY: compact-src

# written in a scratch folder and copied over by content, as 2.1's copy
compact-src: $(COMPACT_SRC)/.patched

$(COMPACT_SRC)/.patched: $(LP_SRC)/.patched $(COMPACT_PATCHES) compact/compact.mk
	rm -rf $(COMPACT_DIR)/src.new
	mkdir -p $(COMPACT_DIR)/src.new $(COMPACT_SRC)
	cd $(LP_SRC) && cp -r . $(abspath $(COMPACT_DIR))/src.new/
	rm -f $(COMPACT_DIR)/src.new/.patched
	for p in $(COMPACT_PATCHES); do \
	  patch --quiet --no-backup-if-mismatch -p1 -d $(COMPACT_DIR)/src.new < $$p || exit 1; \
	done
	! find $(COMPACT_DIR)/src.new -name '*.rej' -o -name '*.orig' | grep .
	rsync -r --checksum --delete --exclude .patched $(COMPACT_DIR)/src.new/ $(COMPACT_SRC)/
	rm -rf $(COMPACT_DIR)/src.new
	touch $@

# synthesis at the grade's period, of 2.1's RTL
COMPACT_RTL = $(patsubst rtl/%,$(COMPACT_SRC)/rtl/%,$(SYNTH_RTL))
COMPACT_SYNTH = $(COMPACT_DIR)/synth

.PHONY: compact-synth
compact-synth: $(COMPACT_SRC)/.patched
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(COMPACT_SYNTH) SYNTH_RTL="$(COMPACT_RTL)" \
	  SYNTH_SDC=$(COMPACT_SRC)/constraints/wrp_func.sdc

# The layout flow on the compact outline, with release 2.1's pin order on
# each edge (release 1.0's pin placement, which 2.1 keeps), for example make
# compact-place, compact-finish or compact-check-floorplan. The level's
# utilization target is 66% of the L core: the outline is the next chip's and
# the function is 2.1's.
COMPACT_WORK = $(COMPACT_DIR)/flow
COMPACT_STAGES = $(abspath $(COMPACT_WORK))/results/asap7/wrp/base
COMPACT_UTILIZATION = 66
COMPACT_VARS = LAYOUT_FLOW=$(COMPACT_SRC)/flow LAYOUT_CONSTRAINTS=$(COMPACT_SRC)/constraints \
  SYNTH_NETLIST=$(COMPACT_SYNTH)/wrp.v SYNTH_DIR=$(COMPACT_SYNTH) SYNTH_RTL="$(COMPACT_RTL)" \
  SYNTH_SDC=$(COMPACT_SRC)/constraints/wrp_func.sdc FLOW_WORK=$(COMPACT_WORK) \
  EARLY_TOML=signoff/wrp_1200_compact.toml EARLY_OUT=$(COMPACT_DIR)/signoff-early \
  GRADE_PINS=$(GRADE_PINS) FOOTPRINT_TCL=$(GRADE_PINS) PIN_ORDER_TCL=$(GRADE_PINS) \
  UTILIZATION_TARGET=$(COMPACT_UTILIZATION) EQUIV_DIR=$(COMPACT_DIR)/equiv \
  ROUTED_PICTURE=doc/images/routed_1200_compact.png

.PHONY: $(addprefix compact-,$(GRADE_TARGETS))
$(addprefix compact-,$(GRADE_TARGETS)): compact-%: compact-synth $(GRADE_PINS)
	$(MAKE) --no-print-directory $* $(COMPACT_VARS)

# The floorplan check must fail on 3.0's placed DEF held to the 54% of
# releases 1.0 to 2.1, and on release 2.1's placed DEF (2.1's core side) held
# to 3.0's target.
.PHONY: compact-check-floorplan-targets
compact-check-floorplan-targets:
	! $(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(COMPACT_STAGES)/3_place.def \
	  LAYOUT_FLOW=$(COMPACT_SRC)/flow UTILIZATION_TARGET=54 > $(COMPACT_DIR)/check_floorplan_54.log 2>&1
	grep '^FAIL utilization' $(COMPACT_DIR)/check_floorplan_54.log
	! $(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(LP_STAGES)/3_place.def \
	  LAYOUT_FLOW=$(COMPACT_SRC)/flow UTILIZATION_TARGET=$(COMPACT_UTILIZATION) \
	  > $(COMPACT_DIR)/check_floorplan_2.1.log 2>&1
	grep '^FAIL utilization' $(COMPACT_DIR)/check_floorplan_2.1.log

# The whole sign-off of release 3.0 with the release bars, its own checks as
# on release 2.1 with the level's own utilization target, the hand-off views
# and the abstract's check by edge role against release 2.1's (make signoff
# builds that one first). COMPACT_SIGNOFF_ARGS=--record renews the record in
# runs/signoff.csv.
COMPACT_SIGNOFF_ARGS ?= --release
COMPACT_SIGNOFF = $(COMPACT_DIR)/signoff-full
COMPACT_CHECKS = build/checks/compact
COMPACT_HANDOFF = HANDOFF_DIR=$(COMPACT_DIR)/handoff HANDOFF_STAGES=$(COMPACT_FIX_STAGES) \
  HANDOFF_CONSTRAINTS=$(COMPACT_FIX_SRC)/constraints

.PHONY: signoff-compact compact-handoff
signoff-compact: compact-finish
	$(MAKE) --no-print-directory compactfix compactfix-synth
	status=0; \
	signoff run signoff/wrp_1200_compact.toml --out $(COMPACT_SIGNOFF) $(COMPACT_SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory compact-check-floorplan CHECK_DEF=$(COMPACT_STAGES)/3_place.def || status=1; \
	$(MAKE) --no-print-directory compact-check-floorplan-targets || status=1; \
	$(MAKE) --no-print-directory compact-clock-report CLOCK_DB=$(COMPACT_FIX_STAGES)/6_final.odb \
	  CLOCK_SPEF=$(COMPACT_FIX_STAGES)/6_final.spef || status=1; \
	$(MAKE) --no-print-directory check-scan SCAN_PLACED=$(COMPACT_FIX_STAGES)/6_final.odb \
	  SCAN_WORK=$(COMPACT_CHECKS)/scan || status=1; \
	$(MAKE) --no-print-directory check-reset RESET_RTL="$(sort $(wildcard $(COMPACT_FIX_SRC)/rtl/*.sv))" \
	  RESET_WORK=$(COMPACT_CHECKS)/reset || status=1; \
	$(MAKE) --no-print-directory check-slvt SLVT_NETLIST=$(COMPACT_SIGNOFF)/layout/final.v || status=1; \
	$(MAKE) --no-print-directory compact-handoff || status=1; \
	exit $$status

# Hand-off views as for release 2.1, the GDS view with a fixed date, and the
# abstract held to release 2.1's by edge role, since the drop-in check does
# not apply to a new outline.
compact-handoff:
	status=0; \
	$(MAKE) --no-print-directory handoff check-handoff check-handoff-fails $(COMPACT_HANDOFF) $(COMPACT_GDS_WRITE) \
	  || status=1; \
	$(MAKE) --no-print-directory check-abstract check-abstract-fails || status=1; \
	$(MAKE) --no-print-directory check-gds-checksum check-gds-checksum-fails || status=1; \
	exit $$status

# Reports for the run records: hold at the SRAM inputs against the SRAM clock
# arrival, the clock tree's cells beside release 2.0's and 2.1's, and each
# synchronizer's first-stage load, t_r and MTBF at SS and TT (failing when a
# first stage drives anything but its own second stage).
SRAM_HOLD_FROM ?= $(COMPACT_SIGNOFF)
SRAM_HOLD_DIR ?= $(COMPACT_DIR)/sram-hold
COMPACT_SYNC_FROM ?= $(COMPACT_SIGNOFF)
COMPACT_SYNC_DIR ?= $(COMPACT_DIR)/sync-report
COMPACT_SYNC_ARGS = --config signoff/wrp_1200_compact.toml --three-flop $(LP_SYNC_THREE_FLOP) --first-stage-loads

.PHONY: sram-hold compact-tree-count compact-sync-report
sram-hold:
	mkdir -p $(SRAM_HOLD_DIR)
	scripts/sram_hold.py $(SRAM_HOLD_FROM) --work $(SRAM_HOLD_DIR)/work > $(SRAM_HOLD_DIR)/sram_hold.rst
	cat $(SRAM_HOLD_DIR)/sram_hold.rst

compact-tree-count:
	scripts/clock_tree_count.py 2.0=$(GRADE_STAGES)/6_final.v 2.1=$(LP_STAGES)/6_final.v 3.0=$(COMPACT_STAGES)/6_final.v

compact-sync-report:
	test -f $(COMPACT_SYNC_FROM)/report.json || { echo "$(COMPACT_SYNC_FROM) has no report.json"; exit 1; }
	mkdir -p $(COMPACT_SYNC_DIR)
	scripts/sync_resolution.py $(COMPACT_SYNC_FROM) --work $(COMPACT_SYNC_DIR)/SS --corners SS --tau $(SYNC_TAU_SS) \
	  --t0 $(SYNC_T0_SS) $(COMPACT_SYNC_ARGS) > $(COMPACT_SYNC_DIR)/sync-report-SS.rst
	scripts/sync_resolution.py $(COMPACT_SYNC_FROM) --work $(COMPACT_SYNC_DIR)/TT --corners TT --tau $(SYNC_TAU_TT) \
	  --t0 $(SYNC_T0_TT) $(COMPACT_SYNC_ARGS) > $(COMPACT_SYNC_DIR)/sync-report-TT.rst
	cat $(COMPACT_SYNC_DIR)/sync-report-SS.rst $(COMPACT_SYNC_DIR)/sync-report-TT.rst

include compact/handoff.mk
