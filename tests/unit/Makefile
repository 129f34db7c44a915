# Unit testbenches of the register file, APB bridge, filters, output stage and tile fetch.
# Each bench is built by the simulator into BUILD and run once; make fails on any failure.

ROOT  := $(abspath ../..)
BUILD ?= $(ROOT)/build/units
RTL   := $(ROOT)/rtl
CELLS := $(ROOT)/tests/unit/ICGx1_ASAP7_75t_R.sv
COMMON := $(RTL)/wrp_pkg.sv $(CELLS) $(RTL)/wrp_clock_gate.sv $(RTL)/wrp_sync.sv $(RTL)/wrp_reset_sync.sv
FETCH := $(RTL)/wrp_tile_fetch.sv $(RTL)/wrp_bank_read.sv $(RTL)/wrp_bank_queue.sv $(RTL)/wrp_sram_256x128.sv \
         $(ROOT)/macros/fakeram_256x128.v
SIM   := verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style -O2 \
         --x-assign unique --x-initial unique
SEED  ?= 1
RUN   := +verilator+seed+$(SEED) +verilator+rand+reset+2

FETCH_RUNS := compare_use no_lookup last_reference
UNITS := bilinear composite falloff_32 falloff_64 falloff_128 pix_out regs_32 regs_64 regs_128 apb_bridge_clocks \
         $(addprefix tile_fetch_,$(FETCH_RUNS))

.PHONY: all lint apb_bridge tile_fetch $(UNITS)
all: lint $(UNITS)

define bench
$(BUILD)/$(1)/V$(2): $(COMMON) $(3) $(ROOT)/tests/unit/$(2).sv
	mkdir -p $(BUILD)/$(1)
	$(SIM) --Mdir $(BUILD)/$(1) --top-module $(2) $(4) $(COMMON) $(3) $(ROOT)/tests/unit/$(2).sv > $(BUILD)/$(1)/build.log 2>&1 || (tail -40 $(BUILD)/$(1)/build.log; false)
$(1): $(BUILD)/$(1)/V$(2)
	$(BUILD)/$(1)/V$(2) $(RUN) $(5)
endef

$(eval $(call bench,bilinear,tb_bilinear,$(RTL)/wrp_bilinear.sv,,))
$(eval $(call bench,composite,tb_composite,$(RTL)/wrp_composite.sv,,))
$(eval $(call bench,falloff_32,tb_falloff,$(RTL)/wrp_falloff.sv,-GDEPTH=32,))
$(eval $(call bench,falloff_64,tb_falloff,$(RTL)/wrp_falloff.sv,-GDEPTH=64,))
$(eval $(call bench,falloff_128,tb_falloff,$(RTL)/wrp_falloff.sv,-GDEPTH=128,))
$(eval $(call bench,pix_out,tb_pix_out,$(RTL)/wrp_pix_out.sv,,))
$(eval $(call bench,regs_32,tb_regs,$(RTL)/wrp_regs.sv,-GDEPTH=32,))
$(eval $(call bench,regs_64,tb_regs,$(RTL)/wrp_regs.sv,-GDEPTH=64,))
$(eval $(call bench,regs_128,tb_regs,$(RTL)/wrp_regs.sv,-GDEPTH=128,))
$(eval $(call bench,apb_bridge,tb_apb_bridge,$(RTL)/wrp_apb_bridge.sv $(RTL)/wrp_regs.sv,,))
$(eval $(call bench,tile_fetch,tile_fetch_tb,$(FETCH),,))

# directed runs of the tag array, each over all 64 slots
$(addprefix tile_fetch_,$(FETCH_RUNS)): tile_fetch_%: $(BUILD)/tile_fetch/Vtile_fetch_tb
	$< $(RUN) +directed=$*

# the bridge on unrelated clock pairs: function clocks, a slower core, the shift clocks
BRIDGE_CLOCKS := 889:5000 883:5011 889:4127 1777:3001 10000:10000
apb_bridge_clocks: $(BUILD)/apb_bridge/Vtb_apb_bridge
	for pair in $(BRIDGE_CLOCKS); do \
	  $(BUILD)/apb_bridge/Vtb_apb_bridge $(RUN) +clk_period=$${pair%:*} +pclk_period=$${pair#*:} || exit 1; \
	done

# Each unit alone; the package's unused sizes are left to the lint of the whole design.
LINT_UNITS := wrp_regs wrp_apb_bridge wrp_falloff wrp_bilinear wrp_composite wrp_pix_out
lint:
	for unit in $(LINT_UNITS); do \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module $$unit $(COMMON) $(RTL)/$$unit.sv || exit 1; \
	done
	for depth in 32 128; do \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM -GDEPTH=$$depth --top-module wrp_regs $(COMMON) $(RTL)/wrp_regs.sv || exit 1; \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM -GDEPTH=$$depth --top-module wrp_falloff $(COMMON) $(RTL)/wrp_falloff.sv || exit 1; \
	done
