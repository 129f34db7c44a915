# Hand-off views of the routed block for chip integration

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_DB = $(STAGES)/6_final.odb
HANDOFF_THREADS ?= 4
HANDOFF_RUN = LOG_DIR=$(abspath $(HANDOFF_WORK)) NUM_CORES=$(HANDOFF_THREADS)
TECH_LEF = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef

# corners and the platform's library sets
HANDOFF_CORNERS = ss tt ff
library_set_ss = WC
library_set_tt = TC
library_set_ff = BC
LIBERTY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
reference_library_ss = $(LIBERTY_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
reference_library_tt = $(LIBERTY_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
reference_library_ff = $(LIBERTY_DIR)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib

HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/,wrp.gds wrp.lef asap7_tech_overlap.lef \
  $(foreach corner,$(HANDOFF_CORNERS),wrp_$(corner).lib) wrp.v wrp_pg.v wrp.spef wrp_func.sdc wrp_shift.sdc)

.PHONY: handoff check-handoff check-handoff-fails

handoff: $(HANDOFF_FILES)

# layout and parasitics as the flow wrote them
$(HANDOFF_DIR)/wrp.gds: $(STAGES)/6_final.gds $(HANDOFF_DB)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/wrp.spef: $(STAGES)/6_final.spef $(HANDOFF_DB)
	mkdir -p $(@D)
	cp $< $@

# constraints by mode
$(HANDOFF_DIR)/wrp_%.sdc: constraints/wrp_%.sdc
	mkdir -p $(@D)
	cp $< $@

# netlists, without and with supply connections
$(HANDOFF_DIR)/wrp.v: $(STAGES)/6_final.v $(HANDOFF_DB)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/wrp_pg.v: $(HANDOFF_DB) flow/scripts/handoff_netlist.tcl
	mkdir -p $(HANDOFF_WORK)
	STAGE_DB=$(abspath $<) NETLIST_OUT=$(abspath $@) \
	  $(ORFS) run $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_netlist.tcl RUN_LOG_NAME_STEM=netlist
	test -s $@

# Abstract: the tool writes the bounding square with every layer blocked, and
# handoff_lef.py cuts the notch out of the obstructions and adds the L as
# OVERLAP rectangles.
$(HANDOFF_WORK)/wrp_abstract.lef: $(HANDOFF_DB) flow/scripts/handoff_abstract.tcl
	mkdir -p $(@D)
	STAGE_DB=$(abspath $<) ABSTRACT_OUT=$(abspath $@) \
	  $(ORFS) run $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_abstract.tcl RUN_LOG_NAME_STEM=abstract
	test -s $@

$(HANDOFF_DIR)/wrp.lef: $(HANDOFF_WORK)/wrp_abstract.lef $(STAGES)/6_final.def scripts/handoff_lef.py
	python3 scripts/handoff_lef.py --abstract $< --def $(STAGES)/6_final.def --out $@

# The platform's technology LEF has its OVERLAP layer commented out, and a
# reader drops the L's rectangles without it.
$(HANDOFF_DIR)/asap7_tech_overlap.lef: $(TECH_LEF)
	mkdir -p $(@D)
	sed -e 's/^#\(LAYER OVERLAP\)/\1/' -e 's/^#\(  TYPE OVERLAP ;\)/\1/' -e 's/^#\(END OVERLAP\)/\1/' $< > $@
	grep -q '^  TYPE OVERLAP ;' $@

# Timing models, one session a corner with only that corner's libraries, from
# the function mode without its input driver, which the chip gives, and with
# the final parasitics.
$(HANDOFF_WORK)/wrp_func_model.sdc: constraints/wrp_func.sdc scripts/handoff_sdc.py
	mkdir -p $(@D)
	python3 scripts/handoff_sdc.py $< $@

$(HANDOFF_DIR)/wrp_%.lib: $(HANDOFF_DB) $(STAGES)/6_final.spef $(HANDOFF_WORK)/wrp_func_model.sdc \
  flow/scripts/handoff_timing.tcl
	mkdir -p $(@D)
	STAGE_DB=$(abspath $<) HANDOFF_CORNER=$(library_set_$*) HANDOFF_LIBRARY=wrp_$* \
	  HANDOFF_SDC=$(abspath $(HANDOFF_WORK)/wrp_func_model.sdc) HANDOFF_SPEF=$(STAGES)/6_final.spef \
	  HANDOFF_LIB_OUT=$(abspath $@) \
	  $(ORFS) run $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_timing.tcl RUN_LOG_NAME_STEM=timing_$*
	test -s $@

# outline, pins and timing models against the layout, and the abstract as
# the place-and-route tool reads it
HANDOFF_LEF ?= $(HANDOFF_DIR)/wrp.lef
check-handoff: $(HANDOFF_FILES)
	status=0; \
	HANDOFF_TECH_LEF=$(abspath $(HANDOFF_DIR)/asap7_tech_overlap.lef) HANDOFF_LEF=$(abspath $(HANDOFF_LEF)) \
	  $(ORFS) run $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_read_lef.tcl RUN_LOG_NAME_STEM=read_lef \
	  || status=1; \
	python3 scripts/check_handoff.py --lef $(HANDOFF_LEF) --def $(STAGES)/6_final.def \
	  --netlist $(HANDOFF_DIR)/wrp.v --netlist $(HANDOFF_DIR)/wrp_pg.v \
	  $(foreach corner,$(HANDOFF_CORNERS),--liberty $(corner) $(HANDOFF_DIR)/wrp_$(corner).lib $(reference_library_$(corner))) \
	  || status=1; \
	exit $$status

# The check must fail, on the notch, for the abstract with one obstruction
# moved into the notch.
check-handoff-fails: $(HANDOFF_FILES)
	awk '/^  OBS/ {obs = 1} obs && /LAYER M4 ;/ {m4 = 1} m4 && /RECT/ && !done {$$0 = "     RECT  140 140 150 150 ;"; done = 1} 1' \
	  $(HANDOFF_DIR)/wrp.lef > $(HANDOFF_WORK)/wrp_notch.lef
	! $(MAKE) --no-print-directory check-handoff HANDOFF_LEF=$(HANDOFF_WORK)/wrp_notch.lef > $(HANDOFF_WORK)/check_notch.log 2>&1
	grep '^FAIL' $(HANDOFF_WORK)/check_notch.log
	grep -q '^FAIL notch:.*OBS M4 140 140 150 150' $(HANDOFF_WORK)/check_notch.log
