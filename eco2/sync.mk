# Release 1.2: the MTBF of the synchronizers at SS and TT from the
# resolution times of its sign-off layout, with release 1.1's beside it, and
# the tau and T0 of run 033. In 1.2 the request and rst_n synchronizers on
# clk have a spare flop as their third stage, which the script finds by its
# connections. 1.1 has two flops throughout.
ECO2_SIGNOFF ?= build/eco2/signoff-full
ECO2_SYNC_DIR ?= build/eco2/sync-report
ECO2_SYNC_THREE_FLOP ?= u_core_reset u_apb.u_request_sync
ECO2_SYNC_ARGS = --config signoff/wrp_eco2.toml --three-flop $(ECO2_SYNC_THREE_FLOP)
ECO_SYNC_ARGS = --config signoff/wrp_eco.toml

.PHONY: eco2-sync-report eco2-sync-fails eco2-first-stage-loads
eco2-sync-report:
	for signoff in $(ECO2_SIGNOFF) $(ECO_SIGNOFF); do \
	  test -f $$signoff/report.json || { echo "$$signoff has no report.json"; exit 1; }; \
	done
	mkdir -p $(ECO2_SYNC_DIR)
	scripts/sync_resolution.py $(ECO2_SIGNOFF) --work $(ECO2_SYNC_DIR)/SS --corners SS --tau $(SYNC_TAU_SS) \
	  --t0 $(SYNC_T0_SS) $(ECO2_SYNC_ARGS) > $(ECO2_SYNC_DIR)/sync-report-SS.rst
	scripts/sync_resolution.py $(ECO2_SIGNOFF) --work $(ECO2_SYNC_DIR)/TT --corners TT --tau $(SYNC_TAU_TT) \
	  --t0 $(SYNC_T0_TT) $(ECO2_SYNC_ARGS) > $(ECO2_SYNC_DIR)/sync-report-TT.rst
	scripts/sync_resolution.py $(ECO_SIGNOFF) --work $(ECO2_SYNC_DIR)/SS --corners SS --tau $(SYNC_TAU_SS) \
	  --t0 $(SYNC_T0_SS) $(ECO_SYNC_ARGS) > $(ECO2_SYNC_DIR)/sync-report-1.1-SS.rst
	scripts/sync_resolution.py $(ECO_SIGNOFF) --work $(ECO2_SYNC_DIR)/TT --corners TT --tau $(SYNC_TAU_TT) \
	  --t0 $(SYNC_T0_TT) $(ECO_SYNC_ARGS) > $(ECO2_SYNC_DIR)/sync-report-1.1-TT.rst
	cat $(ECO2_SYNC_DIR)/sync-report-SS.rst $(ECO2_SYNC_DIR)/sync-report-TT.rst \
	  $(ECO2_SYNC_DIR)/sync-report-1.1-SS.rst $(ECO2_SYNC_DIR)/sync-report-1.1-TT.rst

# Asked for three flops, the script must fail on release 1.1's layout and
# name each synchronizer that has no third stage.
eco2-sync-fails:
	test -f $(ECO_SIGNOFF)/report.json || { echo "$(ECO_SIGNOFF) has no report.json"; exit 1; }
	mkdir -p $(ECO2_SYNC_DIR)
	! scripts/sync_resolution.py $(ECO_SIGNOFF) --work $(ECO2_SYNC_DIR)/fails --corners SS --tau $(SYNC_TAU_SS) \
	  --t0 $(SYNC_T0_SS) $(ECO_SYNC_ARGS) --three-flop $(ECO2_SYNC_THREE_FLOP) > $(ECO2_SYNC_DIR)/fails.log 2>&1
	grep '^sync_resolution:' $(ECO2_SYNC_DIR)/fails.log
	for sync in $(ECO2_SYNC_THREE_FLOP); do \
	  grep -qF "$(ECO_SIGNOFF) SS: $$sync has no third flop:" $(ECO2_SYNC_DIR)/fails.log || exit 1; \
	done

# Loads of every first stage on 1.1 and 1.2 at SS, with their cost in t_r.
# 1.2 keeps 1.1's scan order, so a far scan load is listed, not failed.
eco2-first-stage-loads:
	for signoff in $(ECO2_SIGNOFF) $(ECO_SIGNOFF); do \
	  test -f $$signoff/report.json || { echo "$$signoff has no report.json"; exit 1; }; \
	done
	mkdir -p $(ECO2_SYNC_DIR)
	scripts/sync_resolution.py $(ECO2_SIGNOFF) --work $(ECO2_SYNC_DIR)/loads --corners SS --tau $(SYNC_TAU_SS) \
	  --t0 $(SYNC_T0_SS) $(ECO2_SYNC_ARGS) --first-stage-loads list > $(ECO2_SYNC_DIR)/first-stage-loads.rst
	scripts/sync_resolution.py $(ECO_SIGNOFF) --work $(ECO2_SYNC_DIR)/loads --corners SS --tau $(SYNC_TAU_SS) \
	  --t0 $(SYNC_T0_SS) $(ECO_SYNC_ARGS) --first-stage-loads list > $(ECO2_SYNC_DIR)/first-stage-loads-1.1.rst
	cat $(ECO2_SYNC_DIR)/first-stage-loads.rst $(ECO2_SYNC_DIR)/first-stage-loads-1.1.rst
