# Release 1.2: release 1.1 with a third flop on the request and rst_n
# synchronizers into clk, as patches on release 1.1's patched copy.

ECO2_DIR ?= build/eco2
ECO2_SRC = $(ECO2_DIR)/src
ECO2_PATCHES = eco2/rtl.patch eco2/tests.patch eco2/fixes.patch

.PHONY: eco2-src

# written in a scratch folder and copied over by content, as release 2.1's copy
eco2-src: $(ECO2_SRC)/.patched

$(ECO2_SRC)/.patched: $(ECO_SRC)/.patched $(ECO2_PATCHES) eco2/eco2.mk constraints/wrp_func.sdc \
  constraints/wrp_shift.sdc
	rm -rf $(ECO2_DIR)/src.new
	mkdir -p $(ECO2_DIR)/src.new $(ECO2_SRC)
	cd $(ECO_SRC) && cp -r . $(abspath $(ECO2_DIR))/src.new/
	rm -f $(ECO2_DIR)/src.new/.patched
	mkdir -p $(ECO2_DIR)/src.new/constraints
	cp constraints/wrp_func.sdc constraints/wrp_shift.sdc $(ECO2_DIR)/src.new/constraints/
	for p in $(ECO2_PATCHES); do \
	  patch --quiet --no-backup-if-mismatch -p1 -d $(ECO2_DIR)/src.new < $$p || exit 1; \
	done
	! find $(ECO2_DIR)/src.new -name '*.rej' -o -name '*.orig' | grep .
	rsync -r --checksum --delete --exclude .patched $(ECO2_DIR)/src.new/ $(ECO2_SRC)/
	rm -rf $(ECO2_DIR)/src.new
	touch $@

# synthesis of the patched RTL at 888.8 ps, the reference of the ECO's equivalence
ECO2_RTL = $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(SYNTH_RTL))
ECO2_SYNTH = $(ECO2_DIR)/synth

.PHONY: eco2-synth
eco2-synth: $(ECO2_SRC)/.patched
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO2_SYNTH) SYNTH_RTL="$(ECO2_RTL)"

# unit testbenches of the patched copy, with the repository's SRAM models
ECO2_UNITS = $(ECO2_DIR)/units

.PHONY: eco2-units
eco2-units: $(ECO2_SRC)/.patched
	$(MAKE) --no-print-directory -C $(ECO2_SRC)/tests/unit BUILD=$(abspath $(ECO2_UNITS)) MACROS=$(CURDIR)/macros

# control outputs after both resets, on the patched RTL
ECO2_CHECKS = $(ECO2_DIR)/checks

.PHONY: eco2-check-reset
eco2-check-reset: $(ECO2_SRC)/.patched
	$(MAKE) --no-print-directory check-reset RESET_RTL="$(sort $(wildcard $(ECO2_SRC)/rtl/*.sv))" \
	  RESET_WORK=$(ECO2_CHECKS)/reset

include eco2/layout.mk eco2/sync.mk
