# Hand-off views of the routed block for chip integration

HANDOFF_DIR ?= build/handoff
# the constraints by mode, shipped and used for the timing models
HANDOFF_CONSTRAINTS ?= constraints
# the flow results that the views are made from
HANDOFF_STAGES ?= $(STAGES)
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_DB = $(HANDOFF_STAGES)/6_final.odb
HANDOFF_THREADS ?= 4
HANDOFF_RUN = LOG_DIR=$(abspath $(HANDOFF_WORK)) NUM_CORES=$(HANDOFF_THREADS)
TECH_LEF = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef

# modes, corners and the platform's library sets
HANDOFF_MODES = func shift
HANDOFF_CORNERS = ss tt ff
library_set_ss = WC
library_set_tt = TC
library_set_ff = BC
LIBERTY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
reference_library_ss = $(LIBERTY_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
reference_library_tt = $(LIBERTY_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
reference_library_ff = $(LIBERTY_DIR)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib
HANDOFF_MODELS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),wrp_$(mode)_$(corner).lib))

HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/,wrp.gds wrp.lef $(HANDOFF_MODELS) \
  wrp.v wrp_pg.v wrp.spef wrp_func.sdc wrp_shift.sdc)

.PHONY: handoff check-handoff check-handoff-fails handoff-ports

handoff: $(HANDOFF_DIR)/MANIFEST

# Size and SHA-256 of every view, for the run record. A views folder from
# release 1.0 still holds its edited copy of the kit's technology LEF, which
# must not ship, so it goes first.
$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_FILES) scripts/handoff_manifest.py flow/handoff.mk
	rm -f $(HANDOFF_DIR)/asap7_tech_overlap.lef
	python3 scripts/handoff_manifest.py --out $@ $(HANDOFF_FILES)

# Layout and parasitics as the flow wrote them. A level may write its GDS
# view through a script of its own instead of the copy.
HANDOFF_GDS_WRITE ?= cp $< $@
$(HANDOFF_DIR)/wrp.gds: $(HANDOFF_STAGES)/6_final.gds $(HANDOFF_DB)
	mkdir -p $(@D)
	$(HANDOFF_GDS_WRITE)

$(HANDOFF_DIR)/wrp.spef: $(HANDOFF_STAGES)/6_final.spef $(HANDOFF_DB)
	mkdir -p $(@D)
	cp $< $@

# constraints by mode
$(HANDOFF_DIR)/wrp_%.sdc: $(HANDOFF_CONSTRAINTS)/wrp_%.sdc
	mkdir -p $(@D)
	cp $< $@

# Netlists, without and with supply connections. The first line tells the
# integrator how to find the spare cells.
SPARE_NOTE = // Spare cells are the instances named spare_*. Spare flops sit on the scan chains.

$(HANDOFF_DIR)/wrp.v: $(HANDOFF_STAGES)/6_final.v $(HANDOFF_DB)
	mkdir -p $(@D)
	{ printf '%s\n' '$(SPARE_NOTE)'; cat $<; } > $@

$(HANDOFF_DIR)/wrp_pg.v: $(HANDOFF_DB) flow/scripts/handoff_netlist.tcl
	mkdir -p $(HANDOFF_WORK)
	STAGE_DB=$(abspath $<) NETLIST_OUT=$(abspath $(HANDOFF_WORK)/wrp_pg.v) \
	  $(ORFS) run $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_netlist.tcl RUN_LOG_NAME_STEM=netlist
	test -s $(HANDOFF_WORK)/wrp_pg.v
	{ printf '%s\n' '$(SPARE_NOTE)'; cat $(HANDOFF_WORK)/wrp_pg.v; } > $@

# Abstract: the tool writes the bounding square with every layer blocked, and
# handoff_lef.py cuts the notch out of the obstructions, adds the L as OVERLAP
# rectangles and opens Pad, from which the chip's grid lands on the M9 supply
# pins.
HANDOFF_OPEN_LAYERS = Pad

$(HANDOFF_WORK)/wrp_abstract.lef: $(HANDOFF_DB) flow/scripts/handoff_abstract.tcl
	mkdir -p $(@D)
	STAGE_DB=$(abspath $<) ABSTRACT_OUT=$(abspath $@) \
	  $(ORFS) run $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_abstract.tcl RUN_LOG_NAME_STEM=abstract
	test -s $@

$(HANDOFF_DIR)/wrp.lef: $(HANDOFF_WORK)/wrp_abstract.lef $(HANDOFF_STAGES)/6_final.def scripts/handoff_lef.py
	python3 scripts/handoff_lef.py --abstract $< --def $(HANDOFF_STAGES)/6_final.def \
	  $(foreach layer,$(HANDOFF_OPEN_LAYERS),--open-layer $(layer)) --out $@

# Timing models, one session for each mode and corner with only that corner's
# libraries, from the mode's constraints without the input driver, which the
# chip gives, and with the final parasitics. The shift models also leave
# scan_en free of its case analysis. The chip times scan_en in shift, where it
# switches between shift and capture at the shift clock, so those models need
# its setup and hold arcs to the scan flops and clock gates. The function
# models keep it at 0.
model_free_ports_shift = scan_en

$(HANDOFF_WORK)/wrp_%_model.sdc: $(HANDOFF_CONSTRAINTS)/wrp_%.sdc scripts/handoff_sdc.py
	mkdir -p $(@D)
	python3 scripts/handoff_sdc.py $(foreach port,$(model_free_ports_$*),--free-port $(port)) $< $@

define timing_model
mkdir -p $(@D)
STAGE_DB=$(abspath $<) HANDOFF_CORNER=$(library_set_$*) HANDOFF_LIBRARY=$(basename $(@F)) \
  HANDOFF_SDC=$(abspath $(filter %_model.sdc,$^)) HANDOFF_SPEF=$(HANDOFF_STAGES)/6_final.spef \
  HANDOFF_LIB_OUT=$(abspath $@) \
  $(ORFS) run $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_timing.tcl \
  RUN_LOG_NAME_STEM=timing_$(patsubst wrp_%,%,$(basename $(@F)))
test -s $@
endef

$(HANDOFF_DIR)/wrp_func_%.lib: $(HANDOFF_DB) $(HANDOFF_STAGES)/6_final.spef $(HANDOFF_WORK)/wrp_func_model.sdc \
  flow/scripts/handoff_timing.tcl
	$(timing_model)

$(HANDOFF_DIR)/wrp_shift_%.lib: $(HANDOFF_DB) $(HANDOFF_STAGES)/6_final.spef $(HANDOFF_WORK)/wrp_shift_model.sdc \
  flow/scripts/handoff_timing.tcl
	$(timing_model)

# Port timing of both modes at SS and FF, by interface, for the integration
# notes
handoff-ports: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/wrp_$(mode)_ss.lib $(HANDOFF_DIR)/wrp_$(mode)_ff.lib)
	mkdir -p $(HANDOFF_WORK)
	python3 scripts/handoff_port_table.py --out $(HANDOFF_WORK)/port_timing.rst \
	  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,ss ff,--model $(mode) $(corner) $(HANDOFF_DIR)/wrp_$(mode)_$(corner).lib))
	cat $(HANDOFF_WORK)/port_timing.rst

# The kit's technology LEF has its OVERLAP layer commented out, and a reader
# drops the L's OVERLAP rectangles without it. The chip's technology LEF must
# define the layer. The check reads the kit's file with the project's own
# definition put in ahead of its first layer, because this reader ignores a
# layer in a later LEF read as a library.
HANDOFF_OVERLAP_LEF = flow/scripts/handoff_overlap.lef
HANDOFF_TECH_LEF ?= $(HANDOFF_WORK)/tech_overlap.lef

$(HANDOFF_WORK)/tech_overlap.lef: $(TECH_LEF) $(HANDOFF_OVERLAP_LEF)
	mkdir -p $(@D)
	awk 'FNR == NR {if (/^LAYER /) layer = 1; if (layer) text = text $$0 "\n"; if (/^END /) layer = 0; next} \
	  /^LAYER / && !done {printf "%s\n", text; done = 1} 1' $(HANDOFF_OVERLAP_LEF) $(TECH_LEF) > $@
	test "$$(grep -c '^ *TYPE OVERLAP *;' $@)" = 1

# Outline, pins, spare cells and timing models against the layout, the
# abstract as the place-and-route tool reads it, and four copies of it, one in
# each orientation, under a chip grid on Pad.
HANDOFF_LEF ?= $(HANDOFF_DIR)/wrp.lef
HANDOFF_NETLISTS ?= $(HANDOFF_DIR)/wrp.v $(HANDOFF_DIR)/wrp_pg.v
handoff_model = $(or $(HANDOFF_MODEL_$(1)_$(2)),$(HANDOFF_DIR)/wrp_$(1)_$(2).lib)
check-handoff: $(HANDOFF_FILES) $(HANDOFF_TECH_LEF)
	status=0; \
	HANDOFF_TECH_LEF=$(abspath $(HANDOFF_TECH_LEF)) HANDOFF_LEF=$(abspath $(HANDOFF_LEF)) \
	  $(ORFS) run $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_read_lef.tcl RUN_LOG_NAME_STEM=read_lef \
	  || status=1; \
	HANDOFF_TECH_LEF=$(abspath $(HANDOFF_TECH_LEF)) HANDOFF_LEF=$(abspath $(HANDOFF_LEF)) \
	  PAIR_NETLIST=$(abspath $(HANDOFF_WORK)/wrp_pair.v) PAIR_GRID_LAYER=$(firstword $(HANDOFF_OPEN_LAYERS)) \
	  $(ORFS) run $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_pair.tcl RUN_LOG_NAME_STEM=pair \
	  || status=1; \
	python3 scripts/check_handoff.py --lef $(HANDOFF_LEF) --def $(HANDOFF_STAGES)/6_final.def \
	  $(foreach layer,$(HANDOFF_OPEN_LAYERS),--open-layer $(layer)) \
	  $(foreach netlist,$(HANDOFF_NETLISTS),--netlist $(netlist)) \
	  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),--liberty $(mode) $(corner) \
	    $(call handoff_model,$(mode),$(corner)) $(reference_library_$(corner)))) \
	  --timed-port shift scan_en clk --static-port func scan_en \
	  || status=1; \
	exit $$status

# The check must fail on the notch for the abstract with one obstruction
# moved into the notch, on the chip grid for the abstract with Pad blocked,
# on the spare cells for a netlist in which one cell was renamed to a spare,
# on scan_en for a slow shift model without its scan_en arcs, and on the L
# outline for a technology LEF without the OVERLAP layer.
check-handoff-fails: $(HANDOFF_FILES) $(HANDOFF_TECH_LEF)
	awk '/^  OBS/ {obs = 1} obs && /LAYER M4 ;/ {m4 = 1} m4 && /RECT/ && !done {$$0 = "     RECT  140 140 150 150 ;"; done = 1} 1' \
	  $(HANDOFF_DIR)/wrp.lef > $(HANDOFF_WORK)/wrp_notch.lef
	! $(MAKE) --no-print-directory check-handoff HANDOFF_LEF=$(HANDOFF_WORK)/wrp_notch.lef > $(HANDOFF_WORK)/check_notch.log 2>&1
	grep '^FAIL' $(HANDOFF_WORK)/check_notch.log
	grep -q '^FAIL notch:.*OBS M4 140 140 150 150' $(HANDOFF_WORK)/check_notch.log
	awk '/^  OBS/ {obs = 1} obs && /^  END/ && !done {print "    LAYER Pad ;"; print "     RECT  0 0 257.04 128.52 ;"; done = 1} 1' \
	  $(HANDOFF_DIR)/wrp.lef > $(HANDOFF_WORK)/wrp_pad.lef
	! $(MAKE) --no-print-directory check-handoff HANDOFF_LEF=$(HANDOFF_WORK)/wrp_pad.lef > $(HANDOFF_WORK)/check_pad.log 2>&1
	grep -E '^FAIL|FLW-0906' $(HANDOFF_WORK)/check_pad.log
	grep -q 'FLW-0906.*no via from Pad' $(HANDOFF_WORK)/check_pad.log
	sed '0,/^ \(\S*_ASAP7_75t_\S*\) /s// \1 spare_/' $(HANDOFF_DIR)/wrp_pg.v > $(HANDOFF_WORK)/wrp_pg_spare.v
	! $(MAKE) --no-print-directory check-handoff HANDOFF_NETLISTS="$(HANDOFF_DIR)/wrp.v $(HANDOFF_WORK)/wrp_pg_spare.v" \
	  > $(HANDOFF_WORK)/check_spare.log 2>&1
	grep '^FAIL' $(HANDOFF_WORK)/check_spare.log
	grep -q '^FAIL spare cells:' $(HANDOFF_WORK)/check_spare.log
	awk '/^    pin\("scan_en"\)/ {pin = 1} pin && /^      timing\(\)/ {skip = 1} !skip {print} \
	  skip && /^      }/ {skip = 0} pin && /^    }/ {pin = 0}' \
	  $(HANDOFF_DIR)/wrp_shift_ss.lib > $(HANDOFF_WORK)/wrp_shift_ss_static.lib
	! $(MAKE) --no-print-directory check-handoff HANDOFF_MODEL_shift_ss=$(HANDOFF_WORK)/wrp_shift_ss_static.lib \
	  > $(HANDOFF_WORK)/check_scan_en.log 2>&1
	grep '^FAIL' $(HANDOFF_WORK)/check_scan_en.log
	grep -q '^FAIL liberty shift ss scan_en: no arc' $(HANDOFF_WORK)/check_scan_en.log
	sed '/^LAYER OVERLAP/,/^END OVERLAP/d' $(HANDOFF_TECH_LEF) > $(HANDOFF_WORK)/tech_no_overlap.lef
	! $(MAKE) --no-print-directory check-handoff HANDOFF_TECH_LEF=$(HANDOFF_WORK)/tech_no_overlap.lef \
	  > $(HANDOFF_WORK)/check_overlap.log 2>&1
	grep -E '^FAIL|FLW-090[36]' $(HANDOFF_WORK)/check_overlap.log
	grep -q 'FLW-0903.*lost its OVERLAP' $(HANDOFF_WORK)/check_overlap.log
	grep -q 'FLW-0906.*u_r180 has no OVERLAP rectangles' $(HANDOFF_WORK)/check_overlap.log
