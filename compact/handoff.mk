# Hand-off of release 3.0: its abstract held to release 2.1's by edge role,
# and a GDS view that gives the same bytes on every run

COMPACT_HANDOFF_MAKEFILE := $(lastword $(MAKEFILE_LIST))
COMPACT_HANDOFF_WORK ?= $(COMPACT_DIR)/handoff/work

.PHONY: check-abstract check-abstract-fails check-gds-checksum check-gds-checksum-fails

# Abstract check. The outline is the plan's, and the pins and the M9 grid are
# 2.1's, with each edge found by its role on each file's own L. The
# abstracts are not prerequisites, so that the check never starts a layout
# run. A missing abstract fails the check.
COMPACT_ABSTRACT ?= $(COMPACT_DIR)/handoff/wrp.lef
COMPACT_ABSTRACT_REFERENCE ?= $(LP_DIR)/handoff/wrp.lef
COMPACT_SIDE ?= 235.44
COMPACT_NOTCH ?= 117.72
ABSTRACT_CHECK = python3 scripts/check_abstract.py --reference $(COMPACT_ABSTRACT_REFERENCE) \
  --side $(COMPACT_SIDE) --notch $(COMPACT_NOTCH) --candidate

check-abstract:
	$(ABSTRACT_CHECK) $(COMPACT_ABSTRACT)

# The candidate must pass, and copies of it must fail on the order for
# pix_credit and pix_data[0] swapped, on the edge for pix_credit dropped from
# the notch's lower edge to the bottom edge, and on the grid for every M9
# strap of both nets one track to the right.
check-abstract-fails:
	mkdir -p $(COMPACT_HANDOFF_WORK)
	$(ABSTRACT_CHECK) $(COMPACT_ABSTRACT)

	awk 'FNR == NR {if (/^  PIN /) pin = $$2; if ($$1 == "RECT") rect[pin] = $$0; next} \
	  /^  PIN / {pin = $$2} $$1 == "RECT" && pin == "pix_credit" {$$0 = rect["pix_data[0]"]} \
	  $$1 == "RECT" && pin == "pix_data[0]" {$$0 = rect["pix_credit"]} 1' \
	  $(COMPACT_ABSTRACT) $(COMPACT_ABSTRACT) > $(COMPACT_HANDOFF_WORK)/wrp_swapped.lef
	! $(ABSTRACT_CHECK) $(COMPACT_HANDOFF_WORK)/wrp_swapped.lef > $(COMPACT_HANDOFF_WORK)/check_swapped.log 2>&1
	grep '^FAIL' $(COMPACT_HANDOFF_WORK)/check_swapped.log
	grep -q '^FAIL edge notch lower: position 1 is pix_credit M5 in the reference, pix_data\[0\] M5 in the candidate' \
	  $(COMPACT_HANDOFF_WORK)/check_swapped.log

	awk '/^  PIN / {pin = $$2} pin == "pix_credit" && $$1 == "RECT" && !done { \
	  $$0 = sprintf("        RECT  %s 0 %s %.3f ;", $$2, $$4, $$5 - $$3); done = 1} 1' \
	  $(COMPACT_ABSTRACT) > $(COMPACT_HANDOFF_WORK)/wrp_moved.lef
	! $(ABSTRACT_CHECK) $(COMPACT_HANDOFF_WORK)/wrp_moved.lef > $(COMPACT_HANDOFF_WORK)/check_moved.log 2>&1
	grep '^FAIL' $(COMPACT_HANDOFF_WORK)/check_moved.log
	grep -q '^FAIL pin pix_credit: on the notch lower edge in the reference, on the bottom edge in the candidate' \
	  $(COMPACT_HANDOFF_WORK)/check_moved.log

	awk '/^  PIN / {pin = $$2} /^  (END |OBS)/ {pin = ""} /LAYER / {layer = $$2} \
	  (pin == "VDD" || pin == "VSS") && layer == "M9" && $$1 == "RECT" { \
	  $$0 = sprintf("        RECT  %.3f %s %.3f %s ;", $$2 + 0.08, $$3, $$4 + 0.08, $$5)} 1' \
	  $(COMPACT_ABSTRACT) > $(COMPACT_HANDOFF_WORK)/wrp_straps.lef
	! $(ABSTRACT_CHECK) $(COMPACT_HANDOFF_WORK)/wrp_straps.lef > $(COMPACT_HANDOFF_WORK)/check_straps.log 2>&1
	grep '^FAIL' $(COMPACT_HANDOFF_WORK)/check_straps.log
	grep -q '^FAIL straps VDD: M9 vertical pitch 21.6 first centre x=18.36 in the reference, vertical pitch 21.6 first centre x=18.44 in the candidate' \
	  $(COMPACT_HANDOFF_WORK)/check_straps.log
	grep -q '^FAIL straps VSS: M9 vertical pitch 21.6 first centre x=7.56 in the reference, vertical pitch 21.6 first centre x=7.64 in the candidate' \
	  $(COMPACT_HANDOFF_WORK)/check_straps.log

# GDS view. The flow writes the time of the run into the library and every
# structure, so the view is written with the fixed date of scripts/gds_time.py
# (2000-01-01 00:00:00), and its SHA-256 can be held to the committed one.
COMPACT_GDS ?= $(COMPACT_DIR)/handoff/wrp.gds
COMPACT_GDS_SHA256 ?= compact/wrp.gds.sha256
COMPACT_GDS_WRITE = HANDOFF_GDS_WRITE='python3 scripts/gds_time.py $$< $$@'

# Like the abstract, the view is not a prerequisite. A missing view or
# checksum file fails the check.
check-gds-checksum:
	test -s $(COMPACT_GDS_SHA256) || { echo "FAIL gds checksum: no $(COMPACT_GDS_SHA256)"; exit 1; }
	test -s $(COMPACT_GDS) || { echo "FAIL gds checksum: no $(COMPACT_GDS)"; exit 1; }
	expected=$$(awk 'NR == 1 {print $$1}' $(COMPACT_GDS_SHA256)); \
	actual=$$(sha256sum < $(COMPACT_GDS) | cut -d ' ' -f 1); \
	if echo "$$expected" | grep -qx '[0-9a-f]\{64\}' && [ "$$actual" = "$$expected" ]; then \
	  echo "PASS gds checksum: $(COMPACT_GDS) $$actual as in $(COMPACT_GDS_SHA256)"; \
	else \
	  echo "FAIL gds checksum: $(COMPACT_GDS) $$actual, $(COMPACT_GDS_SHA256) $$expected"; exit 1; \
	fi

# The view must pass, and a copy with the first structure dated one year
# later must fail. The runs below read this file alone, since the check
# needs nothing else.
GDS_CHECK = $(MAKE) --no-print-directory -f $(COMPACT_HANDOFF_MAKEFILE) check-gds-checksum \
  COMPACT_GDS_SHA256=$(COMPACT_GDS_SHA256)
RESTAMP_FIRST_STRUCTURE = import sys; sys.path[:0] = ["scripts"]; import gds_time; \
  data = bytearray(open(sys.argv[1], "rb").read()); \
  offset = next(offset for offset, _, kind in gds_time.records(data) if kind == gds_time.BGNSTR); \
  year = int.from_bytes(data[offset + 4:offset + 6], "big") + 1; \
  data[offset + 4:offset + 6] = year.to_bytes(2, "big"); \
  open(sys.argv[2], "wb").write(data)

check-gds-checksum-fails:
	$(GDS_CHECK) COMPACT_GDS=$(COMPACT_GDS)
	mkdir -p $(COMPACT_HANDOFF_WORK)
	python3 -c '$(RESTAMP_FIRST_STRUCTURE)' $(COMPACT_GDS) $(COMPACT_HANDOFF_WORK)/wrp_restamped.gds
	! $(GDS_CHECK) COMPACT_GDS=$(COMPACT_HANDOFF_WORK)/wrp_restamped.gds > $(COMPACT_HANDOFF_WORK)/check_gds.log 2>&1
	grep '^FAIL' $(COMPACT_HANDOFF_WORK)/check_gds.log
	grep -q '^FAIL gds checksum: $(COMPACT_HANDOFF_WORK)/wrp_restamped.gds [0-9a-f]\{64\},' $(COMPACT_HANDOFF_WORK)/check_gds.log
	rm -f $(COMPACT_HANDOFF_WORK)/wrp_restamped.gds
