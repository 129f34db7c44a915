# Release 2.0 must drop in for release 1.1: the same outline, pins and M9
# grid in its abstract, whatever moved inside.

DROPIN_MAKEFILE := $(lastword $(MAKEFILE_LIST))
DROPIN_REFERENCE ?= build/handoff/wrp.lef
DROPIN_LEF ?= build/grade1200/handoff/wrp.lef
DROPIN_WORK ?= build/dropin

.PHONY: check-dropin check-dropin-fails

# The abstracts are not prerequisites, so that the check never starts a
# layout run. A missing abstract fails the check.
check-dropin:
	python3 scripts/check_dropin.py --reference $(DROPIN_REFERENCE) --candidate $(DROPIN_LEF)

# The reference must pass against itself, and fail on the pin for a copy
# with pix_credit one M5 track to the right, on the order for a copy with
# pix_credit and pix_data[0] swapped, and on the grid for a copy with every
# M9 strap one track to the right. The runs below read this file alone,
# since check-dropin needs nothing else.
DROPIN_CHECK = $(MAKE) --no-print-directory -f $(DROPIN_MAKEFILE) check-dropin \
  DROPIN_REFERENCE=$(DROPIN_REFERENCE)

check-dropin-fails:
	mkdir -p $(DROPIN_WORK)
	$(DROPIN_CHECK) DROPIN_LEF=$(DROPIN_REFERENCE)
	awk '/^  PIN / {pin = $$2} pin == "pix_credit" && $$1 == "RECT" && !done { \
	  $$0 = sprintf("        RECT  %.3f %s %.3f %s ;", $$2 + 0.048, $$3, $$4 + 0.048, $$5); done = 1} 1' \
	  $(DROPIN_REFERENCE) > $(DROPIN_WORK)/wrp_moved.lef
	! $(DROPIN_CHECK) DROPIN_LEF=$(DROPIN_WORK)/wrp_moved.lef > $(DROPIN_WORK)/check_moved.log 2>&1
	grep '^FAIL' $(DROPIN_WORK)/check_moved.log
	grep -q '^FAIL pin pix_credit: M5 130.512 128.32 130.536 128.52 only in the reference, M5 130.56 128.32' \
	  $(DROPIN_WORK)/check_moved.log
	awk 'FNR == NR {if (/^  PIN /) pin = $$2; if ($$1 == "RECT") rect[pin] = $$0; next} \
	  /^  PIN / {pin = $$2} $$1 == "RECT" && pin == "pix_credit" {$$0 = rect["pix_data[0]"]} \
	  $$1 == "RECT" && pin == "pix_data[0]" {$$0 = rect["pix_credit"]} 1' \
	  $(DROPIN_REFERENCE) $(DROPIN_REFERENCE) > $(DROPIN_WORK)/wrp_swapped.lef
	! $(DROPIN_CHECK) DROPIN_LEF=$(DROPIN_WORK)/wrp_swapped.lef > $(DROPIN_WORK)/check_swapped.log 2>&1
	grep '^FAIL' $(DROPIN_WORK)/check_swapped.log
	grep -q '^FAIL order notch edge y=128.52: position 1 is pix_credit in the reference, pix_data\[0\] in' \
	  $(DROPIN_WORK)/check_swapped.log
	awk '/^  PIN / {pin = $$2} /^  (END |OBS)/ {pin = ""} /LAYER / {layer = $$2} \
	  (pin == "VDD" || pin == "VSS") && layer == "M9" && $$1 == "RECT" { \
	  $$0 = sprintf("        RECT  %.3f %s %.3f %s ;", $$2 + 0.08, $$3, $$4 + 0.08, $$5)} 1' \
	  $(DROPIN_REFERENCE) > $(DROPIN_WORK)/wrp_grid.lef
	! $(DROPIN_CHECK) DROPIN_LEF=$(DROPIN_WORK)/wrp_grid.lef > $(DROPIN_WORK)/check_grid.log 2>&1
	grep '^FAIL grid' $(DROPIN_WORK)/check_grid.log
	grep -q '^FAIL grid VDD: M9 .* offset x=18.36 in the reference, .* offset x=18.44 in the candidate' \
	  $(DROPIN_WORK)/check_grid.log
	grep -q '^FAIL grid VSS: M9 .* offset x=7.56 in the reference, .* offset x=7.64 in the candidate' \
	  $(DROPIN_WORK)/check_grid.log
