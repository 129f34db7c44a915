# Releases 2.1 and 3.0 as mended: the AXI and pixel valids held low while
# rst_n is low, the RTL's checks off in scan shift until the next core reset,
# and the SRAM setup and hold derate. One patch serves both copies, since 3.0
# has 2.1's RTL and constraints, and each routed block takes the valids'
# change in spare cells and new wiring (flow/scripts/eco_link_reset.tcl).

FIXES_PATCH = fixes/grade.patch
FIXES_SCRIPTS = $(addprefix flow/scripts/,eco_wiring.tcl eco_link_reset.tcl)

# variable prefix, target prefix, the level's source copy, flow folder and
# stages, its synthesis netlist and its sign-off configuration
define fixed_level
$(1)_FIX_DIR ?= build/fixes/$(2)
$(1)_FIX_SRC = $$($(1)_FIX_DIR)/src
$(1)_FIX_SYNTH = $$($(1)_FIX_DIR)/synth
$(1)_FIX_RTL = $$(patsubst rtl/%,$$($(1)_FIX_SRC)/rtl/%,$$(SYNTH_RTL))
$(1)_FIX_STAGES = $$(abspath $(4))/results/asap7/wrp/fixes
$(1)_FIX_ORFS = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$$(abspath $(3))/flow/config.mk WORK_HOME=$$(abspath $(4)) FLOW_VARIANT=fixes \
  OPENROAD_EXE=$$(OPENROAD_EXE) SYNTH_NETLIST_FILES=$$(abspath $(6)) \
  SDC_FILE=$$(abspath $(3))/constraints/wrp_func.sdc

.PHONY: $(2)fix-src $(2)fix-synth $(2)fix $(2)fix-early
$(2)fix-src: $$($(1)_FIX_SRC)/.patched

$$($(1)_FIX_SRC)/.patched: $(3)/.patched $$(FIXES_PATCH) fixes/fixes.mk
	rm -rf $$($(1)_FIX_DIR)/src.new
	mkdir -p $$($(1)_FIX_DIR)/src.new $$($(1)_FIX_SRC)
	cd $(3) && cp -r . $$(abspath $$($(1)_FIX_DIR))/src.new/
	rm -f $$($(1)_FIX_DIR)/src.new/.patched
	patch --quiet --no-backup-if-mismatch -p1 -d $$($(1)_FIX_DIR)/src.new < $$(FIXES_PATCH)
	! find $$($(1)_FIX_DIR)/src.new -name '*.rej' -o -name '*.orig' | grep .
	rsync -r --checksum --delete --exclude .patched $$($(1)_FIX_DIR)/src.new/ $$($(1)_FIX_SRC)/
	rm -rf $$($(1)_FIX_DIR)/src.new
	touch $$@

$(2)fix-synth: $$($(1)_FIX_SRC)/.patched
	$$(MAKE) --no-print-directory synth SYNTH_DIR=$$($(1)_FIX_SYNTH) SYNTH_RTL="$$($(1)_FIX_RTL)" \
	  SYNTH_SDC=$$($(1)_FIX_SRC)/constraints/wrp_func.sdc

# The start is the release's own final database, built from the unmended copy.
$$($(1)_FIX_STAGES)/6_1_fill.odb: $(5)/6_final.odb $(5)/6_final.sdc $$(FIXES_SCRIPTS)
	mkdir -p $$(@D)
	rm -f $$(@D)/6_*
	cp $(5)/6_final.odb $$(@D)/6_0_start.odb
	cp $(5)/6_final.sdc $$(@D)/6_0_start.sdc
	ECO_START=6_0_start.odb ECO_FREE_LAYERS="M1 M2 M3 M4 M5 M6 M7" ECO_ROUTING_LAYERS=M2-M7 \
	  $$($(1)_FIX_ORFS) run RUN_SCRIPT=$$(CURDIR)/flow/scripts/eco_link_reset.tcl RUN_LOG_NAME_STEM=6_0_link
	test -f $$@
	cp $(5)/6_final.sdc $$(@D)/6_1_fill.sdc
	cp $(5)/6_final.sdc $$(@D)/6_final.sdc

$$($(1)_FIX_STAGES)/6_final.odb: $$($(1)_FIX_STAGES)/6_1_fill.odb
	$$($(1)_FIX_ORFS) do-6_report
	$$($(1)_FIX_ORFS) do-gds

$(2)fix: $$($(1)_FIX_STAGES)/6_final.odb

# Early sign-off on the mended synthesis. The placed design is the first
# issue's and has no path from rst_n to the ports, which the constraints
# now bound.
$(2)fix-early: $(2)fix-synth
	signoff run $(7) --early $$($(1)_FIX_SYNTH)/wrp.v --out $$($(1)_FIX_DIR)/signoff-early
endef

$(eval $(call fixed_level,LP,lp,$(LP_SRC),$(LP_WORK),$(LP_STAGES),$(LP_SYNTH)/wrp.v,signoff/wrp_1200_lp.toml))
$(eval $(call fixed_level,COMPACT,compact,$(COMPACT_SRC),$(COMPACT_WORK),$(COMPACT_STAGES),$(COMPACT_SYNTH)/wrp.v,\
  signoff/wrp_1200_compact.toml))

# unit testbenches of the mended 2.1 copy, with the repository's SRAM models
LP_FIX_UNITS = $(LP_FIX_DIR)/units

.PHONY: lpfix-units
lpfix-units: $(LP_FIX_SRC)/.patched
	$(MAKE) --no-print-directory -C $(LP_FIX_SRC)/tests/unit BUILD=$(abspath $(LP_FIX_UNITS)) MACROS=$(CURDIR)/macros

# The link and shift checks on the RTL of releases 1.2, 2.1 and 3.0, and on
# copies without the mend, release 1.1 and 2.1 as first issued, where both
# must fail.
FIXES_CHECKS = build/checks/fixes

.PHONY: fixes-checks fixes-checks-fails
fixes-checks: $(ECO2_SRC)/.patched $(LP_FIX_SRC)/.patched $(COMPACT_FIX_SRC)/.patched
	status=0; \
	for release in 1.2:$(ECO2_SRC) 2.1:$(LP_FIX_SRC) 3.0:$(COMPACT_FIX_SRC); do \
	  name=$${release%%:*}; source=$${release#*:}; \
	  rtl="$$(ls $$source/rtl/*.sv | sort)"; \
	  echo "== release $$name"; \
	  $(MAKE) --no-print-directory check-link-reset LINK_RTL="$$rtl" LINK_WORK=$(FIXES_CHECKS)/link-$$name \
	    || status=1; \
	  $(MAKE) --no-print-directory check-shift-checks SHIFT_RTL="$$rtl" SHIFT_WORK=$(FIXES_CHECKS)/shift-$$name \
	    || status=1; \
	done; \
	exit $$status

fixes-checks-fails: $(ECO_SRC)/.patched $(LP_SRC)/.patched
	status=0; \
	for release in 1.1:$(ECO_SRC) 2.1-unmended:$(LP_SRC); do \
	  name=$${release%%:*}; source=$${release#*:}; \
	  rtl="$$(ls $$source/rtl/*.sv | sort)"; \
	  echo "== release $$name, expected to fail"; \
	  ! $(MAKE) --no-print-directory check-link-reset LINK_RTL="$$rtl" LINK_WORK=$(FIXES_CHECKS)/link-$$name \
	    || status=1; \
	  ! $(MAKE) --no-print-directory check-shift-checks SHIFT_RTL="$$rtl" SHIFT_WORK=$(FIXES_CHECKS)/shift-$$name \
	    || status=1; \
	done; \
	exit $$status
